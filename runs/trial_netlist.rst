Trial netlist: first synthesis and placement at 943 ps
======================================================

We synthesized the full RTL (every unit and all 13 SRAMs) at the slow
corner and placed it on the plan's floorplan with ``make place``, then
held the result to the floorplan targets with ``make check-floorplan``.
These are the runs that the targets table of the README quotes.

Synthesis
---------

The netlist has 108,159 cells and 13,893 flops against the planned
50,000 cells (runs/place/synth_cells.rpt). The locked setting allows
150,000 at synthesis, so the size check passes, but the plan's estimate
was about half the real figure. Single-module mappings put each
``fft_engine`` at about 21,700 cells, the equalizer at 19,200 and the
estimator at 15,000, because the 28 16-bit-class multipliers cost about
1,000 cells each. We corrected the planned size rather than the design.
Synthesis maps to LVT and RVT only and leaves SLVT to timing repair, so
the share of SLVT cells stays far below the 28% limit.

Floorplan and placement
-----------------------

The die is 160.38 by 240.57 um (1.5:1, long edge west), and the core
holds the synthesized cells and the macros at 51.9%. Placement ends at
55% utilization. The macro strip, ``ref_ram`` 20.15 um west of it, the pin
order on the west edge and the south pins all pass the floorplan check,
and 18 of 105,646 cells are SLVT.

Setup at SS with the SDC's derates and uncertainty, ideal clocks and
placement wire estimates::

  worst slack max 10.1
  tns max 0.0

The first placement of this RTL, before the capture and estimator fixes
for the Yosys reading, ended at +0.4 ps, and the run before the last one
at -15.3 ps (TNS -25.7 ps) with slew misses on a high-fanout net. The
last run repaired those and ends with no slew or capacitance miss.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Slew misses
   * - placement before the Yosys-reading fixes
     - +0.4
     - 0
     - 117
   * - placement after them
     - -15.3
     - -25.7
     - 8
   * - placement with the slew repair settings
     - +10.1
     - 0
     - 0
   * - the same with the grant-loop margin (committed here)
     - +10.1
     - 0
     - 0

The worst path (runs/place/worst_paths.rpt) runs through the inverse
butterfly's twiddle multiply into its result register.

Grant loop margin
-----------------

Without a margin, the worst grant-loop path ended at ``p0f_order_ready``
in ``sched`` with 22.4 ps of slack, against the 80 ps that the plan keeps
for the change order. A fence that pulled ``sched`` to mid-height failed
(run record "Scheduler fence trial"). The placement stage now repairs the
registers that end the loop, ``sched``'s own and the SRAM wrappers' input
registers, against 80 ps more setup uncertainty, and takes the extra off
before its reports. Total setup is unchanged at +10.1 ps, 100 of 105,665
cells are SLVT, and the loop's endpoints now have:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack before (ps)
     - Worst slack after (ps)
   * - ``sched`` registers
     - 22.4
     - 90.5
   * - ``fe0`` to ``fe3`` input registers
     - not reported
     - 102.4
   * - ``est0``, ``est1`` input registers
     - not reported
     - 97.2
   * - ``ref_ram`` input registers
     - not reported
     - 129.9
   * - ``ie0`` to ``ie3`` input registers
     - not reported
     - 282.6
   * - ``cap0``, ``cap1`` input registers
     - not reported
     - 418.7

The wrapper figures come from a separate OpenSTA session on the placed
database with the same SDC and placement wire estimates. The density
around ``sched`` is 53.8%, below 60%.

Floorplan check on a bad input
------------------------------

To see the check fail, we fed it a copy of an earlier placed database
with ``s_axis_tdata[0]`` and ``[1]`` swapped and ``cap1`` mirrored
(``CHECK_DB=... make check-floorplan``). It stops with exit status 1::

  FAIL orientation            cap1 MY FIRM
  FAIL outer_column           cap1, fe1, fe3, est1, ie1, ie3 from the north at x = 124.544 um
  FAIL channel                -10.54 um between the columns (6), outer column 16.96 um from the core's east edge
  FAIL west_pins              136 stream pins in order from the north, 1 out of place {s_axis_tdata[1]}
  floorplan check: 4 failed

On the placed database of this run every item passes, and the scan
chains are reported as not checked because they are not stitched yet.

Not checked
-----------

These figures use ideal clocks and estimated wires. Hold, the clock
tree, routing, congestion and scan chains were not run. The SRAMs have a
typical view only, so every SRAM path here is an estimate.

Power and area recovery
=======================

Release 1.0 closed timing with power and area to spare nowhere in particular, so before changing
anything we measured where both go. The report generator is flow/report/recovery.tcl (one table
set per stage database) with flow/report/recovery.py, run by ``make recovery-report``;
runs/power_recovery/release_1_0.txt is its report on the release 1.0 build, and
runs/power_recovery/scan_links_release_1_0.txt is flow/report/scan_links.tcl on that build's
base views. Power is sign-off's own per-instance table at TT with the ``workload`` activity.

What the report shows
---------------------

The 78.0 mW that sign-off counts besides the SRAMs' fixed 31 mW is not all standard-cell power.
Half of it is the SRAMs' own Liberty power (report section 1):

.. list-table::
   :header-rows: 1

   * - Group (release 1.0 base)
     - Cells
     - Area µm²
     - Power mW
   * - SRAM macros, Liberty (37.1 internal, 1.7 leakage)
     - 13
     - 4,684.9
     - 39.03
   * - flops (11.8 of the 14.5 mW internal on the clock pins, fitted)
     - 13,948
     - 5,084.0
     - 16.32
   * - synthesis logic
     - 89,292
     - 10,140.7
     - 11.90
   * - clock tree buffers (leaves 4.87)
     - 816
     - 151.9
     - 6.33
   * - repair and port buffers (``place*`` 4,173 cells, 3.47 mW)
     - 4,614
     - 460.0
     - 3.64
   * - hold cells
     - 5,642
     - 411.3
     - 0.80

The lines that decided the changes below:

- Section 5: "Every SRAM clock toggles at 2,121 M/s", and ``ce_in`` is high in 14.9% (``ref_ram``)
  to 68.5% (``fe*``) of the cycles. The macro's Liberty charges 1.345 pJ on every clock edge with no
  ``when``, so clocking each macro only in enabled cycles removes 19.7 of its 37.1 mW.
- Section 5: 4,464 flops are ungated. The 1,246 with an enable load a new value in 3.1% of the
  cycles, but 682 of them are in ``sched`` and the capture unit, which stay ungated for the change
  order, and the 359 top-level ones include the capture-head registers and registers of ``sched``
  named after top-level nets. All 359 draw 0.47 mW on their clock pins (fit). The 3,218 without an enable are
  mostly the SRAM wrappers' request and read-data registers, which load a new value in 6 to 33% of
  the cycles. No register gate was added, since the macro gates give many times more.
- Section 4 and the scan-link report: 3,371 of 13,932 scan links have buffers in front of their SI
  pin, yet the capture clock lies within 5 ps of the launch clock on 13,589 links. The links
  without buffers read +15.2 ps of hold at their tenth percentile. The hold cells there came from
  the hold margin (10 ps at the tree, 15 ps at global route), not from skew, so reordering the
  chains by clock arrival would not remove them.
- Section 3: timing-driven global placement kept 4,941 buffers from its first iteration, 4,173 of
  them in the final database (402.6 µm², 3.47 mW).
- Section 1: leakage is 1.83 mW in all, so a threshold-voltage or downsizing stage could recover
  at most a fraction of a milliwatt. None was written.

Changes
-------

- SRAM macro clock gates (RTL). Each SRAM wrapper gates its macro's clock with its registered
  chip enable, through the ``clock_gate`` wrapper, with ``ce_q && !scan_en`` as the enable and
  ``scan_en`` as the test enable. The enable is low in scan shift, so the shift check sees the
  test enable alone run these 13 gates. No gate went into ``sched``, the capture unit or the
  capture-head registers. The tree stage hangs each gate beside its macro's clock pin.
- Scan links get their own hold margin. The tree and global-route stages repair hold first with
  the SI pins left out, at the old margins, and then the SI pins alone to 4 ps.
- The capture unit's registers and the top-level capture-head registers join the 80-ps setup
  reserve of placement, the tree and global route.
- The netlist patch no longer depends on how synthesis maps the grant terms. ``sched`` drives
  ``p0f_grant`` from a kit buffer and keeps ``p0f_bank`` as a net, and the patch moves the
  buffer's output to a new net and puts an AND gate of the raw grant and the free bank on the old
  one (21 cells, one moved output pin, which the physical ECO script now supports). The ECO RTL
  patch is the same change, rebased on the new lines.
- eco/register_cones.py reads merged copies of a register (same D net and clock) and registers
  with a tied D as one value, and draws its random words from a hash of their names, so that the
  pairing no longer depends on the order of a set. With the first RTL change it had left 33
  registers unpaired, and three runs of the same input gave two different results.

Trials that failed
------------------

runs/power_recovery/trials.txt has the tool's lines.

- Virtual timing-driven placement (``-keep_resize_below_overflow 0``). The repair after
  placement then inserted 6,889 buffers instead of the 4,941 kept before, and the first setup
  repair started from -1,920.9 ps on 14,706 endpoints, against -206.4 ps on 7,271. The run was
  stopped and the setting dropped.
- The first resynthesis with the SRAM gates broke the netlist patch: "compute_patch: 0 base nets
  carry !(p0f_completion && fwd_completion_q), expected one". A second synthesis with the gate
  logic as kit cells, meant to leave the rest of the mapping alone, merged three registers
  differently (13,945 flops) and failed the same way. Both led to the grant buffer above.
- The first tap of the SRAM gates, two trunk levels above the input registers' leaf as the
  buffers had been, put 666 hold cells at the macro inputs in the tree stage, against 84. The tap
  moved one level up.

Trial of the first SRAM gate version, at global route (placement estimates of the release 1.0
flow for comparison): hold cells 4,303 against 5,642, setup +8.4 ps against +9.0 ps, hold
+4.0 ps against +8.9 ps, design area 20,915 µm² against 21,054 µm².

Candidate build
---------------

A clean checkout of ``bbd9804`` with an empty build folder ran ``THREADS=8 make signoff
SIGNOFF_FLAGS=--record``. It stopped in the tree stage with signal 11 in ``makeNewInstName``:
the chain-end hold mend (``mend_scan_end_hold``) now found a relinked SI pin under its margin,
which it never had before, and ``insert_buffer`` without names crashed. The buffers are named
now. A clean checkout of ``6c2202a`` then ran ``make signoff`` on the same build folder, whose
stages through scan had the same inputs and were kept.

At global route the grant buffer was gone: repair had removed it, and its input net
``u_sched.p0f_grant_raw`` fed the loads. The patch now also names the driver of the buffer's
input, and the physical ECO moves that driver's output when the buffer is missing. The checkout was
moved to ``e1e639a`` for this while the base routed; no base stage input changed.

.. list-table::
   :header-rows: 1

   * - Figure (estimates of the flow, release 1.0 / candidate)
     - Release 1.0
     - Candidate
   * - hold cells after the tree, at SRAM inputs
     - 3,026, 84
     - 2,332, 71
   * - hold cells after global route
     - 5,642
     - 3,076
   * - cell area after global route, without macros, taps and fill
     - 16,249.9 µm²
     - 15,997.4 µm² (-1.6%)
   * - setup / hold after global route
     - +9.0 / +8.9 ps
     - +5.8 / +4.0 ps
   * - setup / hold after routing and the timing ECO
     - +18.2 / +3.8 ps
     - +30.4 / -13.4 ps

The ECO revision's netlist patch was computed and proven in that checkout (ABC cec: "Networks are
equivalent", the ungated and the wrong-bank patches refuted), and the physical ECO placed its 21
cells and 4 scan hold buffers on the routed base, moving ``_166835_/Y`` in place of the removed
buffer (FLW-0066).

The routed base missed hold by 13.4 ps at FF on one path, from ``scan_in[10]`` to the chain head
``fe1.rdata[34]``. The SI margin of 4 ps had been given to every SI pin, the 16 chain heads too,
and their paths run from the south pins across the rows, where the estimates before routing are
the least exact; release 1.0 repaired them to 10 and 15 ps and its timing ECO only swaps flavors.
The run was stopped in the ECO's routing session. The chain heads now keep the common margins, and
only the 13,932 links from a QN take the 4 ps. A clean checkout of ``acc3a7f`` restarted
``make signoff`` on the same build folder from the scan stage.

In the run from ``acc3a7f``, the tree stage added 2,337 hold cells (71 at SRAM inputs) and global
route 747, 3,084 in all. Detailed routing ended with 0 violations, and after the timing ECO the
flow's own timing read +25.1 ps of setup and +3.2 ps of hold (release 1.0: +18.2 and +3.8 ps),
with no slew or capacitance violation. The views, the ECO revision's layout, the sign-off runs and
the project's checks had not run when this record was written, so the power, area, hold-cell and
slack figures of release 1.1 are not yet measured by sign-off, and neither revision of it is
signed off.

Not done yet
------------

- ``make signoff`` to its end, with ``--record``, and ``signoff run --release`` on both
  revisions, for release 1.1.
- The recovery report, the scan-link report and the grant-loop report on the release 1.1 build,
  and the before-and-after table of the targets from them.
- The integration notes' boundary, Liberty, power and scan figures on the release 1.1 views
  (flow/report/boundary.tcl writes the boundary rows).
- A design change for the 2% area target, which the trials miss (-1.6% at global route). The rest
  of the flow's additions are the placement buffers (4,173 cells, 402.6 µm² in release 1.0) and
  the hold cells off the scan links.

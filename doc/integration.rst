Integration
===========

albite_fde is the receive equalizer of one stream, and the chip carries
four of them. Each is a flat hard block in ASAP7 with a die of 160.38 by
240.57 µm. Both AXI4-Stream interfaces leave on the long west edge,
which faces the receive spine. Clock, reset and scan pins are on the
south edge, and the supply is on M9 straps. Signals are routed on M2 to
M7 inside the block, and M8 and M9 carry its power grid.

Unless a figure names another run, it comes from the release 1.3 build
(run record "Room around sched"), which built both revisions, and from
its sign-off runs, which gave SIGNOFF PASS on both. Its routed
base database after the timing ECO is ``build/albite_fde/eco/final.odb``,
and the base's views on this page are written from it; the ECO
revision's are written from ``build/albite_fde_eco/layout/final.odb``.

Pins
----

The block has 173 signal pins and two supply pins. The west edge holds
the 136 stream pins as one group in the receive spine's order. Ingress
comes first, from the north end, and egress follows. Each pin is an M4
rectangle of 0.192 by 0.024 µm at x = 0, on the M4 track grid, at an
average pitch of 1.735 µm.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - West pins, north to south
     - First pin (y of its centre)
     - Last pin (y of its centre)
   * - ``s_axis_tdata[0]`` to ``[63]``, ``s_axis_tvalid``,
       ``s_axis_tlast``, ``s_axis_tuser[0]``, ``s_axis_tuser[1]``
     - ``s_axis_tdata[0]``, 237.42 µm
     - ``s_axis_tuser[1]``, 121.16 µm
   * - ``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser[0]``, ``m_axis_tuser[1]``
     - ``m_axis_tdata[0]``, 119.44 µm
     - ``m_axis_tuser[1]``, 3.18 µm

The south edge holds 37 pins, each an M5 rectangle of 0.024 by 0.192 µm
at y = 0. The clock, reset and mode pins stand together at the centre of
the edge, beside the clock mux. Each chain's ``scan_in`` and ``scan_out``
stand side by side (positions under Scan), chains 0 to 7 west of the
centre and chains 8 to 15 east of it, all west of the SRAM strip.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pin
     - x (left edge)
     - Use
   * - ``rst_n``
     - 77.664 µm
     - synchronous reset, active low
   * - ``scan_mode``
     - 78.672 µm
     - static mode select, 1 selects ``scan_clk``
   * - ``clk``
     - 79.680 µm
     - core clock, 943 ps
   * - ``scan_clk``
     - 80.688 µm
     - scan clock, 10 ns
   * - ``scan_en``
     - 81.696 µm
     - shift enable

The floorplan check holds the placed and routed block to this order and
these edges (``west_pins``, ``south_pins``, ``clock_pin`` and
``frozen_pins``), and these items pass on the routed base database. The ports themselves, their
behaviour and the beat format are in Interface.

Clocks and modes
----------------

There is one functional clock domain. ``clk`` and ``scan_clk`` meet in
a clock mux at the south centre (``u_clock_mux``, an AO22 cell selected
by ``scan_mode``), and one clock tree is built from its output. The two
clocks are never timed together, because each mode holds the mux on one
input.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Mode
     - Clock
     - ``scan_mode``
     - ``scan_en``
     - Constraints
   * - ``func``
     - ``clk``, 943 ps
     - 0
     - 0
     - ``constraints/func.sdc``
   * - ``shift``
     - ``scan_clk``, 10 ns
     - 1
     - 1 to shift, 0 to capture
     - ``constraints/shift.sdc``

Both modes use 28 ps of setup and 8 ps of hold uncertainty. The AO22 is
not a glitch-free mux, so the chip must change ``scan_mode`` only while
both clocks are stopped. ``scan_en`` also drives the test enable of the
29 clock gates, so it must stay low in functional operation.

Port timing budgets
-------------------

Every ``s_axis`` bit goes straight to a flop at the west edge, and every
``m_axis`` bit comes from a flop there. The budgets below are the
specification's, and the constraints set them for both corners.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Ports
     - Mode
     - Input delay, max / min
     - Output delay, max / min
     - Block's own driver and load
   * - ``s_axis_*`` (68)
     - ``func``
     - 380 / 0 ps
     -
     - BUFx2 driver
   * - ``m_axis_*`` (68)
     - ``func``
     -
     - 470 / 0 ps
     - 10 fF
   * - ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in`` (19)
     - ``func``
     - 377.2 / 0 ps (40%)
     -
     - BUFx2 driver
   * - ``scan_out`` (16)
     - ``func``
     -
     - 377.2 / 0 ps (40%)
     - 10 fF
   * - every data and scan port
     - ``shift``
     - 4,000 / 0 ps (40%)
     - 4,000 / 0 ps (40%)
     - as in ``func``

Every delay counts from the mean clock arrival at the block's flops, not
from the ``clk`` pin. In ``func``, ``scan_mode`` and ``scan_en`` are
held at 0 by case analysis, so their delays do not matter there. The
constraints find the flop whose clock arrives
nearest that mean and name its clock pin as the delay's reference pin.
In the hand-off SDC that is
``u_est.fetch_queue[3]$_DFF_P_/CLK`` in the base revision and
``u_inv.u_butterfly.wr_two[3][1]$_DFF_P_/CLK`` in the ECO revision, for both modes. The chip should
therefore balance its tree so that the block's flops and the front end's
and demapper's flops see the same edge. The front end then has 380 ps
from that edge to valid data at the west pins, and the demapper gets
470 ps from the pins to its own edge for the wire and its setup.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Clock at the boundary (``func``, extracted, 5% derates)
     - SS
     - FF
   * - mean arrival at the 15,318 flops (ECO 15,322) after the ``clk`` pin
     - 431.0 ps (ECO 431.3 ps)
     - 253.7 ps (ECO 253.9 ps)
   * - arrival at the reference pin, midway between early and late
     - 431.0 ps (ECO 431.3 ps)
     - 251.9 ps (ECO 254.5 ps)
   * - Liberty ``min_clock_tree_path``, rise / fall
     - 390.8 / 404.5 ps (ECO 391.0 / 404.7 ps)
     - 222.8 / 225.3 ps (ECO 222.9 / 225.4 ps)
   * - Liberty ``max_clock_tree_path``, rise / fall
     - 466.6 / 508.3 ps (ECO 466.9 / 508.7 ps)
     - 282.7 / 296.1 ps (ECO 282.9 / 296.3 ps)
   * - Liberty ``clk`` to ``m_axis_tdata[0]``, rise at 1.44 fF
     - 577.3 ps (ECO 577.5 ps)
     - 335.5 ps (ECO 335.6 ps)

flow/report/boundary.tcl measured the first two rows in OpenSTA on the
hand-off netlist, SPEF and SDC of each revision and corner, and read the
Liberty rows from the hand-off Liberty files. The reference pin was
chosen with the slow corner loaded, and at FF it lies 1.8 ps before that
corner's mean in the base and 0.6 ps after it in the ECO revision. Sign-off's port skew, the spread of the
clock at the flops on port paths, is 31.1 ps at SS in both revisions, against
the specification's window of 5% of the period (47.2 ps).

The clock arrives 63.4 ps later at the flops than in the frozen outline
pass (367.6 ps at SS), and ``clk`` to ``m_axis_tdata[0]`` is 64.5 ps
longer (512.8 ps). Release 1.1's tree added a clock gate in front of
each SRAM macro, and release 1.2's netlist has 1,370 more flops. Which
part of the tree adds the delay was not analysed. The chip's tree must
allow for the later arrival.

Reset
-----

``rst_n`` is synchronous, active low, and timed like data, so the chip
must drive it from a flop on ``clk`` (or through a synchronizer of its
own) within the 377.2-ps budget above. Inside the block, one register at
the south edge (``rst_sync_n``) samples it, and every unit registers it
once more. Every unit therefore enters and leaves reset in the same
cycle, two cycles after ``rst_n`` changes. ``rst_n`` must be low for at
least two consecutive cycles of ``clk``. Interface, Reset gives the
behaviour at the ports cycle by cycle.

Scan shift leaves random values in every flop and in the SRAMs. After
``shift`` the chip must hold ``rst_n`` low for at least two cycles with
``scan_mode`` at 0, and then send a mask, a noise value, a reference
and a training sequence before ``m_axis_tuser[0]`` is set again.

Scan
----

Every flop (15,318 of them) is a scan flop on one of 16 chains, and the
SRAMs are not scanned. The chains are stitched by location after
placement, so the RTL ties ``scan_out`` low and the chains exist only in
the layout netlist. The lengths below come from the chain file of the
release 1.3 build (``build/albite_fde/cts/chains.txt``), and the scan
shift simulation passed on all 16 chains of its final netlist and on the
ECO revision's, with its own chain file.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - ``scan_in`` x
     - ``scan_out`` x
     - Flops
   * - 0
     - 4.128 µm
     - 8.880 µm
     - 958
   * - 1
     - 13.632 µm
     - 18.336 µm
     - 958
   * - 2
     - 23.088 µm
     - 27.840 µm
     - 958
   * - 3
     - 32.544 µm
     - 37.296 µm
     - 958
   * - 4
     - 42.048 µm
     - 46.752 µm
     - 958
   * - 5
     - 51.504 µm
     - 56.256 µm
     - 958
   * - 6
     - 60.960 µm
     - 65.712 µm
     - 957
   * - 7
     - 70.464 µm
     - 75.168 µm
     - 957
   * - 8
     - 85.200 µm
     - 87.264 µm
     - 957
   * - 9
     - 89.328 µm
     - 91.392 µm
     - 957
   * - 10
     - 93.504 µm
     - 95.568 µm
     - 957
   * - 11
     - 97.632 µm
     - 99.744 µm
     - 957
   * - 12
     - 101.808 µm
     - 103.872 µm
     - 957
   * - 13
     - 105.984 µm
     - 108.048 µm
     - 957
   * - 14
     - 110.112 µm
     - 112.176 µm
     - 957
   * - 15
     - 114.288 µm
     - 116.352 µm
     - 957

The kit's scan flop (SDFH) has only an inverted output, so a chain
inverts at every flop. A bit shifted into a chain of L flops appears at
its ``scan_out`` after L edges, unchanged when L is even (chains 0 to
5) and inverted when L is odd (chains 6 to 15). Pattern generation
must take that parity into account for every position. In the ECO
revision chains 8, 9, 10 and 12 have one flop more (958), so chains 6,
7, 11 and 13 to 15 invert end to end. The first stage of the reset
register (``cap0.rst_sync_n``, the name that synthesis kept for it) is
the first flop of chain 8, right after ``scan_in[8]``, in both
revisions, so a capture cycle also tests ``rst_n``.

Power
-----

VDD and VSS are each eight straps on M9, 1.6 µm wide, that run north to
south from y = 2.15 to 238.42 µm at a pitch of 21.6 µm. The VDD straps
start at x = 5.36 µm and the VSS straps at x = 3.36 µm, so a 0.4-µm gap
separates each VSS strap from the VDD strap east of it. The chip's
grid must join every strap.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Rail
     - Current
     - Static drop (limit 2%)
     - Fed over
   * - VDD
     - 89.9 mW (ECO 90.5 mW), about 128 mA at 0.7 V
     - 1.37%, 9.6 mV (ECO 1.37%, 9.6 mV)
     - its 8 M9 straps
   * - VSS
     - the same current returns
     - 1.19%, 8.3 mV (ECO 1.18%, 8.3 mV)
     - its 8 M9 straps

Power is that of the sign-off runs of the release 1.3 build, at the
typical corner (TT, 0.7 V, 25 °C) with the activity of the testbench's
``workload`` run on the final netlist at 943 ps. It includes the
specification's analysis figures for the SRAMs, 2.5 mW for each of the
twelve 128x64 macros and 1 mW for the 256x32 macro (31 mW in all), and
the macros' own Liberty power on top. The drop was computed with ideal supplies on all eight straps of each rail,
so whatever the chip's grid drops on the way to the straps comes on top
of these figures and must fit in the chip's own share of the drop.

SRAM models and estimates
-------------------------

The fakeram7 macros have a typical timing view only. The constraints
derate them by 10%, early and late (``set_timing_derate -early 0.90``
and ``-late 1.10`` on ``*/fakeram7_*`` in ``constraints/func.sdc`` and
``constraints/shift.sdc``), twice the 5% that every other cell gets.
The block's internal slack (base +35.4 ps setup at SS and +3.0 ps hold
at FF, ECO revision +35.4 and +3.0 ps), the power and the IR drop rest on that model or on the fixed SRAM power
figures, so they are estimates. No port path passes through an SRAM,
because every stream bit is registered at the edge. The boundary arcs
of the Liberty views therefore do not depend on the SRAM model, except
that the smallest fall insertion delay (``min_clock_tree_path``) is that
of an SRAM clock pin (``fe0``).

Views
-----

``make views`` writes the views of both revisions: the base's into ``build/albite_fde/views/``
from the routed database after the timing ECO, and the ECO revision's into
``build/albite_fde_eco/views/`` from its routed database, with the same script. ``make gds`` and
``make eco-gds`` stream each GDS beside its database. Every step is an OpenROAD session of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``build/albite_fde/eco/final.gds``
     - layout, streamed by ``make gds``
   * - ``albite_fde.lef``
     - abstract, every port a pin with its shape, M1 to M9 obstructed
   * - ``albite_fde.v``, ``albite_fde_power.v``
     - netlist, and the same with supply connections
   * - ``albite_fde_slow.lib``, ``albite_fde_fast.lib``
     - timing models at SS (0.63 V, 100 °C) and FF (0.77 V, 0 °C),
       ``func`` mode
   * - ``albite_fde_slow.spef``, ``albite_fde_fast.spef``
     - extracted parasitics (the kit has one set of rules, so both are
       the same)
   * - ``albite_fde_func.sdc``, ``albite_fde_shift.sdc``
     - mode constraints as the block was closed
   * - ``albite_fde_slow_model.sdc``, ``albite_fde_fast_model.sdc``
     - the constraints under which each Liberty view was written

Each Liberty view is written in a session that has only its own corner
loaded. With both corners loaded, the fast view would take the slow
clock-to-output, which hides hold misses at the chip. In the views of
the release 1.3 build, ``clk`` to ``m_axis_tdata[0]`` reads 577.3 ps in
the base's slow view and 335.5 ps in its fast one.

The Liberty views are written from the functional constraints with
``set_driving_cell`` removed. ``write_timing_model`` counts the driving
cell of the clock port into every arc, which would make hold at the chip
look better than flat timing. We wrote two slow models in OpenSTA from
the base's hand-off netlist, SPEF and ``albite_fde_slow_model.sdc``, one
of them with the BUFx2 put back on ``clk``. With the driver, every
clock-to-output arc came out 3.8 ps later, every hold constraint 3.8 ps
larger and every setup constraint 3.6 ps smaller. The chip's timing
supplies its own drivers. The arcs carry no derate, so the chip
applies its own OCV derate to the block.

The mode SDCs are written by the timer (``write_sdc``) after the
constraints have run, so they do not need the sign-off installation's
port-budget helper that ``constraints/*.sdc`` source. They give every
reference pin and delay as plain values in ps, without a ``set_units``
line, and they keep the block's BUFx2 drivers and 10-fF loads. We read
``albite_fde_func.sdc`` and ``albite_fde_shift.sdc`` into fresh OpenSTA
sessions with only the kit's Liberty, the hand-off netlist and the SPEF.
``report_checks`` worked at both corners, and ``check_setup`` listed
only the clock pin of the other mode (``scan_clk`` in ``func``, ``clk``
in ``shift``) without an input delay. In the base's views at SS, every
data and scan port has a timed path at both max and min in each mode,
except the ports that the mode holds constant by case analysis
(``scan_en`` and ``scan_mode`` in ``func``, ``scan_mode`` in
``shift``). ``make check-views`` repeats the reading on both revisions'
views. The table gives its worst slacks, which equal those of sign-off
(+35.4 ps and +3.0 ps in both revisions).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fresh session on the hand-off views
     - SS
     - FF
   * - base ``func``, setup / hold
     - +35.38 / +15.78 ps
     - +342.52 / +3.01 ps
   * - base ``shift``, setup / hold
     - +1,932.94 / +15.78 ps
     - +3,658.17 / +3.01 ps
   * - ECO ``func``, setup / hold
     - +35.37 / +15.78 ps
     - +345.25 / +2.98 ps
   * - ECO ``shift``, setup / hold
     - +1,932.49 / +15.78 ps
     - +3,655.39 / +2.98 ps

Setup in ``shift`` leaves 1.9 ns at SS. Placement repair buffers ``scan_en`` as a chain of 35
buffers across the die (its setup paths at the core period are left out of repair), and after the
4-ns input delay the chain takes another 3.9 ns to reach the farthest scan enable.

The netlists keep the fill, decap and tap cells. They have no Liberty, so
a timer reads them as black boxes (22 cell types), which changes no
path. The ``area`` of the base's Liberty views is 21,308.2 µm², not the
footprint (38,583 µm²), which must be taken from the LEF.

Revisions
---------

Two revisions are handed over, built by the same ``make`` from one checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``albite_fde`` (base)
     - ``albite_fde_eco`` (change order)
   * - final database
     - ``build/albite_fde/eco/final.odb``
     - ``build/albite_fde_eco/layout/final.odb``
   * - GDS
     - ``build/albite_fde/eco/final.gds`` (``make gds``)
     - ``build/albite_fde_eco/layout/final.gds`` (``make eco-gds``)
   * - views
     - ``build/albite_fde/views/``
     - ``build/albite_fde_eco/views/``
   * - chain file
     - ``build/albite_fde/cts/chains.txt``
     - ``build/albite_fde_eco/layout/chains.txt``
   * - scan chains
     - 6 of 958 flops, 10 of 957
     - 10 of 958 flops, 6 of 957
   * - behaviour at the ports
     - Interface
     - Interface, with the rule and the input rule of its Change order section

The ECO revision is the base database with 33 cells added and one output pin moved: the change
order's 21 (four of them the wait-count flops, all on the existing clock leaf
``clknet_leaf_96_cap0.clk_regs``), one hold buffer on the link after each new scan flop, two ahead
of each new flop's scan input, and the output of ``_177031_``, the driver of the pass-0 grant,
moved to the grant gate's input. Pins, outline, macros, clock tree and power grid
are those of the base, and sign-off's [frozen] check and ``flow/check/eco_frozen.tcl`` hold them
to it.
The views of both revisions carry the same file names (the top module is ``albite_fde`` in
both), so the chip takes one set or the other, never both.

Two things differ for the chip's test. Each of chains 8, 9, 10 and 12 has one more flop (958), so
in the ECO revision those four chains no longer invert end to end, and patterns made for the base
revision shift one position short on them. And the ECO revision asks the front end for the input
rule in Interface, Change order, which awaits the front end's approval. At the ports the two
revisions behave alike, because the change order's rule never acts (Interface, Change order).

Open
----

- The Liberty views model the ``func`` mode only, with ``scan_mode``
  and ``scan_en`` held at 0, and ``scan_clk`` has no arcs in them. Chip
  timing of the ``shift`` mode needs the netlist, the SPEF and
  ``albite_fde_shift.sdc``.
- The LEF obstructs M1 to M9 over 158.22 by 238.43 µm, and the
  obstruction covers the signal pins at the edges and the M9 supply
  straps. A parent route to the pins through this abstract has not been
  tried.
- The clock reaches the flops 63.4 ps later than in the frozen outline
  pass (Port timing budgets); which part of the tree adds the delay was
  not analysed.
- A slow model that OpenSTA writes from the hand-off netlist, SPEF and
  ``albite_fde_slow_model.sdc`` has the same constraint and clock-tree
  arcs as ``albite_fde_slow.lib``, but clock-to-output arcs 22 to 31 ps
  earlier. The cause was not found.
- ``albite_fde_fast_model.sdc`` names a different reference pin from the
  slow model SDC and the mode SDCs (so since release 1.2).
- The ECO revision's input rule awaits the front end's approval.

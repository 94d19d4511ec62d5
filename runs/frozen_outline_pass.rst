Frozen outline pass
===================

The closure pass ended with two sign-off misses (clock-pin slew at TT on one register, and the
static drop on VSS), and the floorplan check failed because the die had followed the larger
netlist to 162.00 x 243.00 um. This pass puts the block back on the outline fixed at RTL freeze
and rebuilds it from synthesis in a clean checkout of commit ``4e3bb77`` at eight threads. The
sign-off run used commit ``86d9091``, which only removes the two pending rows and edits the
specification, so no stage was rebuilt for it.

Causes and fixes
----------------

**Outline.** The floorplan script sized the die from the synthesized cell area. It now takes
the frozen die (160.38 x 240.57 um) and core (156.06 x 236.25 um) as given. On that core the
closure pass's netlist would have started at 53.1%, outside the 52% target by more than the
check's one point.

**Synthesis buffers.** ABC's ``buffer -c`` had built 8,906 fanout buffers, most of them in
trees of ``BUFx2`` cells sized without any placement. The ABC script no longer runs it, and
``repair_design`` buffers those nets at placement with real wire loads. The netlist has 103,263
cells (9,044 fewer) and 664 um2 less cell area, and it starts at 51.2% of the frozen core.
Placement ended at +12.2 ps, against +11.2 ps with the buffers on the larger core.

**Clock-pin slew.** In the closure pass the tree builder had hung the reset synchronizer's first
stage (``cap0.rst_sync_n``, beside the reset pin on the south edge) straight on a level-4 trunk
net, 86 um from its ``BUFx12`` driver. Its clock pin saw 88.7 ps at TT. The clock tree stage now
gives any register more than 40 um from the driver of a trunk net a ``BUFx4`` of its own, halfway
along. On the closure pass's tree this found only that register. In this run's tree no register
is that far out, so the step inserted nothing, and the worst clock pin reads 54.8 ps.

**VSS drop.** The worst points were the SRAMs' ground pins, reached through the M5 straps over
each macro. Those straps now stand at 2.7 um instead of 5.4 um, which doubles the vias to the
macros' M4 bars. An own probe on the closure pass's database, with uniform cell power, showed
about 12% less drop at the macros. Sign-off now reads 1.43% on VSS and 1.66% on VDD.

Results
-------

The sign-off run (``signoff run`` with ``--record``, every check, excerpt in
runs/signoff/frozen_outline.txt) ends with SIGNOFF PASS, 28 checks passed. A first sign-off run
on ``4e3bb77`` had failed only on the two pending rows, whose checks then passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure pass (``0dd1c1a``)
     - This run
   * - die
     - 162.00 x 243.00 um
     - 160.38 x 240.57 um
   * - cells at synthesis, flip-flops
     - 112,307, 13,948
     - 103,263, 13,948
   * - setup, SS
     - +8.3 ps
     - +21.1 ps
   * - hold, worst corner
     - +1.9 ps
     - +3.0 ps (FF)
   * - clock-pin slew at TT (60 ps)
     - 88.7 ps (missed)
     - 54.8 ps
   * - static drop, VDD and VSS (2%)
     - VSS 2.31% (missed)
     - 1.66%, 1.43%
   * - port register clock window (47.2 ps)
     - pass
     - 28.1 ps at SS
   * - hold cells after the tree (at SRAM inputs)
     - 4,069 (210)
     - 4,261 (459)
   * - hold buffers at global route
     - 2,510
     - 2,414
   * - cells in the final database
     - 117,894
     - 115,392
   * - routed wire, DRC
     - 698,957 um, 0
     - 650,976 um, 0
   * - power
     - 108.8 mW
     - 109.2 mW
   * - grant loop at SS (80 ps kept)
     - not read
     - 105.0 ps at ``sched``, 135.0 ps at the wrapper registers

Global route had no overflow. Detailed route took 54 minutes at eight threads and peaked at
36.1 GB. The ECO swapped 126 cells by flavor for hold. The scan shift simulation passed on all
16 chains of the final netlist (871 or 872 flops each), and the four-state check passed. The
grant-loop figures come from OpenSTA on the final database with the ECO's extracted parasitics,
slow corner, functional mode, not from a sign-off report.

What was not run or did not pass
--------------------------------

- The project's check on the routed database fails ``sched_density``: 60.1% of the row area in
  the 30 x 30 um window around ``sched`` against the plan's limit of below 60%. At placement it
  is 57.4%. In the window, 212 hold buffers and 38 clock buffers add 22 um2 after placement.
  Extra padding for ``sched``'s cells (two or three sites a side) only moved the placed figure
  to 56.8%, and the placer already raises its target density to 0.67 because the padded cells
  fill 66.6% of the free area, so a lower ``-density`` does nothing. No fix is in this run.
- The ECO's own report at its end read -653.4 ps of setup over both corners, while its report
  of the slow corner just after and a fresh OpenSTA session on the same database and parasitics
  read +21.1 ps, as sign-off does. The cause has not been read. The ECO's hold decisions use the
  same session.
- The lone-register step did not act in this run, so its effect on the routed slew was not seen
  here.
- The comparison with the RTL rests on random cycles for 24 of its 43,476 points (the
  command's note).

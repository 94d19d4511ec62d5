Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
     - Record
   * - reference model at ``L_FWD`` 12, ``L_INV`` 16
     - model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Pipeline constants for line-rate training
   * - synthesis and placement at 943 ps, with the grant-loop margin
     - placement
     - +10.1 ps
     - 0
     - not run
     - not run
     - not run
     - 20,210 um2 of cells and macros, 55% of the core
     - Trial netlist: first synthesis and placement at 943 ps
   * - scheduler fence at mid-height
     - global placement (stopped)
     - n/a
     - n/a
     - not run
     - not run
     - not run
     - n/a
     - Scheduler fence trial
   * - clock tree, SRAMs on the parent of their wrapper's busiest leaf (trial)
     - clock tree
     - +5.7 ps
     - 0
     - +9.2 ps (4,814 hold cells)
     - not run
     - not run
     - n/a
     - Clock tree and scan order
   * - clock tree, SRAM buffer beside that leaf, chains by location
     - clock tree
     - -25.4 ps
     - -1,506 ps
     - +9.7 ps (9,752 hold cells)
     - not run
     - not run
     - n/a
     - Clock tree and scan order
   * - clock tree, SRAMs ahead of their input registers, chains by domain
     - clock tree
     - +5.2 ps
     - 0
     - +7.7 ps (3,973 hold cells)
     - not run
     - not run
     - 20,668 um2, 56% of the core
     - Clock tree and scan order
   * - global route and repair
     - global route
     - +3.6 ps
     - 0
     - +10.0 ps
     - 0
     - not run
     - 20,691 um2, 56% of the core
     - First full pass
   * - detailed route, fill, GDS, full sign-off
     - sign-off (FAIL)
     - -8.1 ps (SS)
     - -28.6 ps
     - -1.1 ps (FF)
     - 0
     - 0
     - 15,888 um2 of cells, die 38,583 um2
     - First full pass
   * - timing ECO, incremental route of the changed nets
     - ECO (stopped, DRT-0206)
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,699 broken nets
     - n/a
     - Timing ECO
   * - timing ECO, full reroute
     - ECO (not used)
     - -15.4 ps
     - -125.4 ps
     - -7.2 ps
     - 0
     - 0
     - n/a
     - Timing ECO
   * - timing ECO, flavor swaps only, second full sign-off
     - sign-off (FAIL)
     - +5.3 ps (SS)
     - 0
     - -1.1 ps (SS, FF)
     - 0
     - 0
     - 15,888 um2 of cells, die 38,583 um2
     - Timing ECO
   * - ``make signoff`` from a clean checkout of commit ``f21e065``
     - sign-off (OPEN, the four pending rows)
     - +5.3 ps (SS)
     - 0
     - -1.1 ps (SS, FF)
     - 0
     - 0
     - 15,888 um2 of cells, die 38,583 um2
     - Closure pass
   * - closure pass, clean checkout of commit ``0dd1c1a``
     - sign-off (FAIL: clock-pin slew on one pin, VSS drop)
     - +8.3 ps (SS)
     - 0
     - +1.9 ps
     - 0
     - 0
     - 16,560 um2 of cells, die 39,366 um2
     - Closure pass
   * - frozen outline, clean checkout of commit ``4e3bb77`` (sign-off on ``86d9091``)
     - sign-off (PASS)
     - +21.1 ps (SS)
     - 0
     - +3.0 ps
     - 0
     - 0
     - 16,334 um2 of cells, die 38,583 um2
     - Frozen outline pass
   * - clock closure, ``make signoff`` from a clean checkout of commit ``eaeceaf``
     - sign-off (PASS)
     - +18.2 ps (SS)
     - 0
     - +3.8 ps (FF)
     - 0
     - 0
     - 16,250 um2 of cells, die 38,583 um2
     - Clock closure
   * - ECO revision on the clock closure database, routing round, attempt 1
     - ECO (stopped, DRT-1231)
     - n/a
     - n/a
     - n/a
     - n/a
     - 129 at 70% of the first iteration
     - 19 cells added
     - ECO routing round
   * - ECO revision on the clock closure database, attempt 2 (routing sessions)
     - ECO routed, partial sign-off
     - +10.0 ps (SS)
     - 0
     - -0.4 ps (FF), new scan link
     - 0
     - 0
     - 19 cells added, 95 nets rerouted
     - ECO routing round
   * - release build, base revision
     - sign-off (PASS)
     - +18.2 ps (SS)
     - 0
     - +3.8 ps (FF)
     - 0
     - 0
     - 16,250 um2 of cells, die 38,583 um2
     - Release 1.0 build
   * - release build, ECO revision
     - sign-off (PASS)
     - +10.8 ps (SS)
     - 0
     - +4.0 ps (FF)
     - 0
     - 0
     - 23 cells added, 103 nets rerouted, 16,254 um2 of cells
     - Release 1.0 build
   * - virtual timing-driven placement (``-keep_resize_below_overflow 0``), trial
     - placement, stopped
     - -1,920.9 ps at the first repair (estimate)
     - -37,449 ps
     - n/a
     - n/a
     - n/a
     - 6,889 buffers after placement against 4,941 kept before
     - Power and area recovery
   * - SRAM macro gates, first tap, scan-link hold margin, trial
     - global route
     - +8.4 ps (SS, estimate)
     - 0
     - +4.0 ps (FF, estimate)
     - 0
     - n/a
     - 4,303 hold cells (5,642 in release 1.0), 666 at SRAM inputs after the tree
     - Power and area recovery
   * - power recovery at global route (``-recover_power 100``), area trial
     - global route
     - +1.6 ps (SS, estimate), from +5.3 ps
     - 0
     - +3.2 ps (estimate)
     - n/a
     - n/a
     - 23 um2 of 20,802 um2 design area recovered, 8,880 slew and capacitance violations
     - Power and area recovery
   * - release 1.1 candidate, ECO trial (``187e8e8``)
     - sign-off (base PASS, ECO FAIL)
     - base +25.1 ps, ECO -71.1 ps (SS)
     - ECO -3,866 ps
     - base +3.2 ps, ECO -43.2 ps
     - 0
     - 0
     - base 15,998.1 um2 of cells; ECO 25 cells added, equivalence failed
     - Power and area recovery
   * - release 1.1 build, base revision (``2215bc8``)
     - sign-off (PASS)
     - +25.1 ps (SS)
     - 0
     - +3.2 ps (FF)
     - 0
     - 0
     - 15,998.1 um2 of cells, 3,085 hold cells, 88.7 mW
     - Power and area recovery
   * - release 1.1 build, ECO revision (``2215bc8``)
     - sign-off (PASS)
     - +18.4 ps (SS)
     - 0
     - +3.2 ps (FF)
     - 0
     - 0
     - 25 cells added, 16,001.8 um2 of cells, 3,089 hold cells, 89.1 mW
     - Power and area recovery
   * - line-rate change, first version (four-step fetch queue), trial layout
     - global route (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,142 um2 design area at placement (57%)
     - Line rate with training and references close together
   * - line-rate change, base layout (``8b9549a`` RTL)
     - detailed route and timing ECO
     - +37.6 ps (SS, flow estimate)
     - 0
     - +3.1 ps after 16 flavor swaps (-2.3 ps before)
     - 0
     - 0
     - 107,028 cells at synthesis, 21,670 um2 design area at global route (59%), 3,109 hold cells
     - Line rate with training and references close together
   * - line-rate change, ECO revision on the new base (``0a23eed`` script)
     - ECO layout, two routing sessions
     - +37.6 ps (SS, sign-off)
     - 0
     - -7.0 ps (FF, one scan link)
     - 0
     - 0
     - 25 cells added, 38 nets rerouted
     - Line rate with training and references close together
   * - release 1.2 build, sign-off of both revisions (``7ec7901``)
     - sign-off (FAIL on both)
     - base +37.6 ps, ECO +37.6 ps (SS)
     - 0
     - base +3.1 ps, ECO -7.0 ps (FF)
     - 0
     - 0
     - 53 pins over the data slew limit on one net in both
     - Line rate with training and references close together
   * - line-rate change, base timing ECO with the slew split (``b1ad7d6``)
     - timing ECO: swaps, 8 split buffers, incremental route in two sessions
     - +37.6 ps (SS, flow extraction)
     - 0
     - +3.0 ps (FF)
     - 0
     - 0
     - 0 pins over 290 ps of slew (117 before), 10 nets routed again
     - Line rate with training and references close together
   * - line-rate change, ECO revision on the split base (``4f06e95`` script)
     - ECO layout, one routing session
     - +37.5 ps (SS, sign-off)
     - 0
     - +3.0 ps (FF, sign-off)
     - 0
     - 0
     - 33 cells added (21 of the patch, 12 scan hold buffers), 46 nets rerouted
     - Line rate with training and references close together
   * - release 1.2 build after the split, sign-off of both revisions (``90af3c3``)
     - sign-off (PASS on both)
     - base +37.6 ps, ECO +37.5 ps (SS)
     - 0
     - base +3.0 ps, ECO +3.0 ps (FF)
     - 0
     - 0
     - 16,867.5 / 16,871.8 um2 of cells, 90.0 / 90.5 mW
     - Line rate with training and references close together
   * - room around sched, blockage with 80% of the sites (trial, release 1.2 grid)
     - placement
     - +42.0 ps
     - 0
     - not run
     - not run
     - not run
     - ``sched_density`` 48.8%, 57.3% of the core placed
     - Room around sched
   * - room around sched, blockage with 70% of the sites (trial, release 1.2 grid)
     - placement
     - +68.5 ps
     - 0
     - not run
     - not run
     - not run
     - ``sched_density`` 43.7%, 57.4% of the core placed
     - Room around sched
   * - release 1.3 base, room with 80% of the sites (``5663b8b``)
     - detailed route and timing ECO
     - +35.4 ps (SS, flow extraction)
     - 0
     - +3.0 ps after 51 flavor swaps (-1.8 ps before)
     - 0
     - 0
     - ``sched_density`` 50.1% routed, no net to split
     - Room around sched
   * - release 1.3 ECO revision on that base (``4e7831c`` script)
     - ECO layout, one routing session
     - +35.4 ps (SS, sign-off)
     - 0
     - +3.0 ps (FF, sign-off)
     - 0
     - 0
     - 33 cells added (21 of the patch, 12 scan hold buffers), 47 nets rerouted
     - Room around sched
   * - release 1.3 build, sign-off of both revisions (``5663b8b`` to ``64e41dc``)
     - sign-off (PASS on both, project's checks pass)
     - base +35.4 ps, ECO +35.4 ps (SS)
     - 0
     - base +3.0 ps, ECO +3.0 ps (FF)
     - 0
     - 0
     - ``sched_density`` 50.1% / 50.1%, 16,828.9 / 16,833.2 um2 of cells, 89.9 / 90.5 mW
     - Room around sched

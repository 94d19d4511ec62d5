Room around sched
=================

The specification's change order readiness keeps the placement density around ``sched`` below
60%, so that the change order's cells find room in its grant loop. The floorplan check
measures it as ``sched_density``: cell area over row area in a 30 x 30 µm window centred on the
median of ``sched``'s registers. The release 1.2 build missed it in both layouts, with 61.9% at
(50.2, 166.9) µm and 1,383 registers in the window, 60.5% at placement. Release 1.1 had met it
(57.8% on both routed databases, 1,269 registers); the line-rate change added 114 registers to
``sched``.

Cause
-----

The flow asks global placement for a density of 0.60, with one site of padding on each side of
every cell. The placer finds that too low for the free area that the macros and the padding
leave in this floorplan and raises it to a uniform 0.70 (GPL-0302), and its
timing-driven rounds to 0.72. ``sched``'s registers gather at that density like the rest of the
logic. The one site of padding that legalization gives every cell in the window
(``pad_sched_window``, in placement, the tree and global route) keeps gaps between cells but
does not spread them: at 60% of the row area the rows are not full, so the padding does not
bind. The window's density is what global placement leaves there, and the registers that the
line-rate change added raised it past the limit.

Fix
---

The block's placement room file (flow/albite_fde/place_room.tcl) puts a partial placement
blockage over ``sched``'s area before global placement: 40 x 40 µm centred at (50.0, 167.0) µm,
where the release 1.2 placement had put the registers' median, with 80% of its sites left to
the placer (``create_blockage -max_density 80``). Global placement fills a fifth of the sites
there with fixed dummies, so the cells spread out over the box's edge. The blockage comes out
of the database after global placement, before the SRAM input band, repair and legalization,
so the detailed placer and every later stage see the cells alone. The box is larger than the
window, so the window stays inside it when the registers' median moves.

Two trials ran side by side at placement, from the release 1.2 build's power-grid database
(stage inputs unchanged), at seven threads each:

.. list-table::
   :header-rows: 1

   * - Placement
     - ``sched_density`` at placement
     - Window centre
     - Setup (SS, placement estimate)
     - Worst path into ``sched``
   * - release 1.2 (no blockage)
     - 60.5%
     - (50.2, 166.9) µm at route
     - +49.4 ps
     - +90.8 ps
   * - blockage with 80% of the sites
     - 48.8%
     - (46.4, 167.4) µm
     - +42.0 ps
     - +94.9 ps
   * - blockage with 70% of the sites
     - 43.7%
     - (48.4, 164.4) µm
     - +68.5 ps
     - +95.1 ps

Both trials placed every cell (57.3% and 57.4% of the core) and passed the rest of the
floorplan check. The worst paths of both are in the equalizer's multipliers, far from the
blockage, so the setup difference between them is the placer's spread, not the room. The build
takes 80%, the smaller change that still leaves eleven points below the limit for the cells
that the tree, hold repair and the timing ECO add later (1.4 points in release 1.2).

Build
-----

``make signoff SIGNOFF_FLAGS=--record`` ran at 14 threads from commit ``5663b8b``. It kept
synthesis, the floorplan and the power grid of the release 1.2 build, whose inputs are
unchanged, and the placement of the 80% trial, whose inputs are those of the commit. Every later
stage of both revisions ran anew: scan to the base's views took 59 minutes (37 of them in
the route stage), and the ECO revision's synthesis, netlist patch, layout and views 31 minutes.
Two commits landed while it ran and were read by the stages after them: ``4e7831c`` took the
release 1.2 base's pin-access unroute out of the ECO script (it stays in the tree as
flow/albite_fde/release_1_2/access_unroute.tcl), and ``64e41dc`` emptied signoff/pending.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Room around sched
   * - ``sched_density``, placed / global route / routed
     - 60.5% / n/a / 61.9%
     - 48.8% / 50.1% / 50.1%
   * - setup / hold after global route (SS / FF, flow)
     - +6.2 / +3.8 ps
     - +9.6 / +4.0 ps
   * - global route overflow, wire length
     - 0, 849,553 µm
     - 0, 846,362 µm
   * - detailed route violations, final
     - 0
     - 0
   * - setup / hold before the timing ECO (flow extraction)
     - +37.6 / -2.3 ps
     - +1.5 / -1.8 ps
   * - timing ECO
     - 16 swaps, 8 split buffers on 2 nets, two routing sessions
     - 51 swaps, no net to split, no routing
   * - setup / hold after the timing ECO (flow extraction)
     - +37.6 / +3.0 ps
     - +35.4 / +3.0 ps
   * - ECO revision's layout
     - 33 cells, 46 nets, one routing session (1,777 s)
     - 33 cells, 47 nets, one routing session (1,078 s)

The routed base's worst path before the timing ECO ran from ``u_inv.u_butterfly.in_shift[1]``
through two BUFx10 that drive about 210 loads, with 111 and 147 ps of wire delay to the far ones
(+1.5 ps). The timing ECO swapped the register, both buffers and the first gate to SLVT, and the
worst path after it is an equalizer multiplier path at +35.4 ps. No load saw an edge over the
stage's 290 ps, so the slew split that the release 1.2 base needed found nothing to do.

The ECO script placed its 21 cells and 12 scan hold buffers and routed the 47 changed nets in
one session. No pin lost its access point (DRT-1231), so no net was unrouted beyond those the
round changed.

Sign-off
--------

Both sign-off runs passed, and so did the project's checks on both layouts
(runs/signoff/release_1_3.txt). The make target exited 0 after 2 h 38 min.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2, base / ECO
     - Release 1.3, base / ECO
   * - sign-off
     - SIGNOFF PASS / SIGNOFF PASS
     - SIGNOFF PASS (28 checks) / SIGNOFF PASS (29, [frozen] included)
   * - ``sched_density``, routed
     - 61.9% / 61.9% (fail)
     - 50.1% / 50.1%
   * - setup at SS / hold at FF
     - +37.6 / +3.0 ps, ECO +37.5 / +3.0 ps
     - +35.4 / +3.0 ps, ECO +35.4 / +3.0 ps
   * - worst data slew, SS
     - 281.0 ps
     - 284.9 ps (limit 320)
   * - grant loop at ``sched``, wrapper registers, capture unit (extracted, SS)
     - 109.5, 134.5, 123.9 ps; ECO 78.3, 134.3, 98.8 ps
     - 96.2, 137.9, 136.7 ps; ECO 96.2, 122.0, 119.3 ps
   * - power on the workload (estimate)
     - 90.0 / 90.5 mW
     - 89.9 / 90.5 mW
   * - cell area
     - 16,867.5 / 16,871.8 µm²
     - 16,828.9 / 16,833.2 µm²
   * - wire length
     - 654,847 / 655,145 µm
     - 651,937 / 652,231 µm
   * - IR drop VDD / VSS
     - 1.37% / 1.19%, ECO 1.37% / 1.18%
     - 1.37% / 1.19%, ECO 1.37% / 1.18%

The spread registers cost ``sched``'s own paths 13.3 ps of the grant-loop slack in the base,
96.2 ps against 109.5, still 16 ps above the 80 ps that the change order needs. In the ECO
revision the tightest path into ``sched`` is the same register path as in the base, and the
patched grant paths keep more than that. The wrapper and capture-unit paths gained slack.

What was not checked: the build kept release 1.2's synthesis, floorplan and grid instead of
starting from an empty build folder, and a rebuild at a thread count other than 14 was run only
through placement (CI's, at four threads, placed the same, 48.8%).

ECO routing round
=================

The change order's ECO runs on the routed base database after its timing ECO
(``build/albite_fde/eco/final.odb``). The script ``flow/albite_fde/functional_eco.tcl`` creates the
19 cells of the proven netlist patch, legalizes them with every base cell locked, reconnects the
6 pins, hangs the four wait-count flops on ``clknet_leaf_88_cap0.clk_regs``, splices one of them
into each of chains 12 to 15, and hands the changed nets to one incremental routing round
(``flow/lib/eco_round.tcl``): fill out, ``global_route -start_incremental``, the edits,
``odb::dbWire_destroy`` on the changed nets only, ``global_route -end_incremental``. Detailed
routing then runs in sessions of its own (``flow/lib/eco_route.sh`` and ``eco_route.tcl``).

Attempt 1: one session, stopped by DRT-1231
-------------------------------------------

On the clock closure base at four threads. Only the 38 changed nets lost their wires, but
``detailed_route`` works over the whole block, at 31 to 34 GB. Thirteen minutes in, at 70% of
the first iteration with 129 violations, it stopped::

    [ERROR DRT-1231] Pin u_egress.late_word\[10\]$_DFF_P_/SE does not have access point

The record of that attempt blamed the new flops' scan-enable connection. That was wrong: the
pin's net ``net13959`` is not one of the 38 changed nets. It is a local scan-enable branch of
35 pins at the egress registers (x 100.8 to 106.5 µm, y 42.5 to 52.3 µm), about 145 µm from the
new cells, and all 405,851 connected pins of the base database still had a preferred access
point from the base route. The router raises DRT-1231 when none of a pin's access points lies in
the routing window that takes the pin up; in the first iteration of a route on a wired block it
takes up every net of each window, changed or not, so an untouched pin can meet it.

Attempt 2: sessions that resume from the edited database
--------------------------------------------------------

The round now writes the edited database (``edited.odb``) once. A routing session that stops
on DRT-1231 reads the pin's net from its log, adds it to ``access_nets.txt`` and exits with
status 3; the next session starts again from ``edited.odb`` with that net unrouted as well,
keeping its guides, as ``signoff help closing`` advises for this trap. Any other stop fails
the stage. Run on the clock closure base in a scratch build at seven threads
(``make eco-layout``, 2,900 s in all)::

    [INFO FLW-0060] 38 nets unrouted for the round, 5 s since it began
    [WARNING FLW-0065] session 1 stopped after 807 s: u_egress.late_word\[10\]$_DFF_P_/SE has no access point, its net net13959 is unrouted for the next session
    [INFO FLW-0064] routing session 2: 38 changed nets and 1 nets unrouted for pin access
    [INFO DRT-0199]   Number of violations = 241.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 101.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 94.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 3)
    [INFO FLW-0061] detailed route done in session 2, 1735 s

Memory stood at 30 to 34 GB in both sessions. The result was judged in part by the sign-off
command (``--only frozen,placement,macros,routing,parasitics,corners,slack,clocks,electrical,goals``)
and by the project's checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (clock closure run)
     - ECO, attempt 2
   * - cells added / moved / removed / resized ([frozen])
     - n/a
     - 19 / 0 / 0 / 0
   * - nets rerouted ([frozen])
     - n/a
     - 95 (38 changed, 1 for pin access, 56 moved by the router's repair)
   * - setup, SS
     - +18.2 ps
     - +10.0 ps, ``cap_head_valid[1]`` through the new gates to ``u_capture.g_queue[0].tail_data[35]``
   * - hold, FF
     - +3.8 ps
     - -0.4 ps, new scan link ``capture_wait[0][1]`` to ``u_est...partial_in[6]/SI``
   * - routing violations, routing check
     - 0, pass
     - 0, pass
   * - clock skew / clock-pin slew (clocks check)
     - 38.4 ps / 44.1 ps
     - 38.4 ps / 44.1 ps
   * - wire length
     - 642,265 µm
     - 642,594 µm
   * - layout check, ECO frozen check, scan shift simulation
     - pass
     - pass (16 chains of 872, macros and 95,925 supply shapes unchanged)

Two findings went into the script:

- The new flops sit on cap0's leaf, which the tree clocks about 37 ps before the leaf of the
  estimator's lanes. The new link into ``u_est.u_weight.u_reciprocal.g_stage[13].partial_in[6]``
  missed hold at FF by 0.4 ps, and the other three new links kept 12.0, 20.6 and 26.2 ps. Each
  link from a new flop to the flop after it now gets one ``BUFx2_ASAP7_75t_R``, the base hold
  repair's cell, beside the following flop's SI (23 cells added in all).
- [frozen] ``except`` named the fill as well, and sign-off failed the entry because no fill
  cell changed. Only the new flops are listed now.

The setup path of +10.0 ps is case E5 of the review: the change's three gates in front of the
pass-0 grant take 134 ps on the path from ``cap_head_valid[1]`` to the capture unit's queue
registers, which had 85.3 ps on the base. It is met, and it is what the grant loop's reserve was
kept for.

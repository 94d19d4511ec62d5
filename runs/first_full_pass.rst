First full pass
===============

This pass took the placed netlist through scan stitching, the clock tree, global and detailed
routing, fill and GDS, and then through the whole ``signoff run`` in the ``func`` and ``shift``
modes. It used the RTL and synthesis of the trial netlist unchanged (108,146 cells at
synthesis, 13,893 flops). The clock tree runs that decided how the SRAMs and the chains are
clocked are in the run record "Clock tree and scan order".

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
   * - place (ideal clock)
     - +10.1 ps
     - not run
     - 55% of the core
   * - scan (16 chains of 868 or 869)
     - -133.2 ps before the tree
     - not run
     - 39.7 mm of chain wire
   * - cts, after repair
     - +5.2 ps
     - +7.7 ps
     - 3,973 hold cells, 295 at SRAM inputs
   * - grt, before repair
     - -67.1 ps (TNS -3,110 ps)
     - +1.3 ps
     - no overflow
   * - grt, after repair
     - +3.6 ps
     - +10.0 ps
     - 0 antenna violations
   * - route
     - see sign-off
     - see sign-off
     - 0 DRC violations, 654,944 µm of wire

The flow's timing above is estimated from placement or from the global routes, with both
corners loaded in one session. The route stage's own timing report read no parasitics, because
extraction annotated none of the two corners, so it is not used here. Sign-off's figures are
from its own extraction, one corner at a time.

Global routing used 21.9% of the M2 to M7 resources, with no overflow on any layer::

    M2   39.06%   M3   41.91%   M4   17.30%
    M5    9.87%   M6    5.57%   M7    1.60%

The congestion map (runs/grt/congestion_map.png and congestion_map_M6.png, text in
congestion_map.txt) was drawn from a fresh global route of the stage's database. It shows M6
over the inner column at 26.2% and the channel between the columns at 17.8% to 24.3% on M3 to
M6. Its only hot spots are the macros' pin faces on M2, M3 and M5, where every input register
lands in the band beside the macro. The map charges each net to every gcell that its guide
covers, so it counts 7,180 gcell layers over capacity where the router reports none. It is for
finding hot spots, and the router's table is the overflow figure.

Detailed routing took 32 minutes at 12 threads, with a peak of 36 GB. A first attempt lost
its routes, because fill placement stopped on rows of RVT cells (DPL-0050, no fillers for
RVTN) before the database was written. The stage now writes the routed database before fill
and lists fillers of all three threshold voltages.

Sign-off
--------

``signoff run`` with every check, on the routed database and its GDS, took 21 minutes at
eight jobs and ended with FAIL. Lines from runs/signoff/first_pass.txt::

    FAIL  slack        31 of 36 items passed, 335 s
            fail setup/func/SS: -0.008085 ns (at least 0), u_eq.g_lane[1].u_cmul.b_re_neg[4]$_DFF_P_/QN
              to u_eq.g_lane[1].u_cmul.im_carry[16]$_DFF_P_/D; 5 of 28703 endpoints miss
            fail hold/func/FF: -0.001084 ns (at least 0), scan_in[10] to est1.rdata[11]$_DFF_P_/SI
    FAIL  clocks       8 of 10 items passed, 632 s
            fail port_skew/func/SS/clk: 0.062352 ns (at most 0.04715), ie1.rdata[11]$_DFF_P_/CLK
              at 0.44, mean 0.3776; 2 of 166 port registers over
    FAIL  electrical   7 of 13 items passed, 330 s
            fail slew/func/SS: 57 pins over; worst _120331_/A 0.3573 ns (at most 0.32)
    FAIL  rtl          4 of 6 items passed, 1287 s
            fail outputs: 2 of 68 outputs differ from the RTL: m_axis_tuser[0], m_axis_tuser[1]
            fail registers: 5548 of 13294 registers' next states differ from the RTL

Everything else passed: gatesim on both netlists from four starts, equiv (final netlist
against the synthesized one), structure, crossings, LVS, DRC, routing, grid, IR drop (1.96% on
VDD and 1.78% on VSS, against 2%), power (107.6 mW on the ``workload`` run), clock slew at
the typical corner (55.9 ps against 60), coverage and mutants. DRC ran on 85 of the die's 425
windows, as the command samples a die of this size, and the SRAMs are black boxes there because
the kit has no layout for them. The grant loop keeps 115 ps at ``sched`` and 100 ps at the
wrapper registers in sign-off's routed timing at SS.

Diagnosis
---------

The setup misses are five equalizer multiplier paths, 8 ps short, which the global-route
estimates had passed by a few ps. The hold misses are an ``ie1`` write-data register feeding
``ie3``'s (the two wrappers share registers after synthesis merged them) and two scan inputs,
each about 1 ps short. The slew misses are 57 pins on a few wide nets, up to 357 ps against
Liberty's 320 ps, which the flow's estimates had left just under the limit.

The port-skew misses are scan chain heads. The first flop of a chain counts as a port register,
and two of them (``est1.rdata[11]`` and ``ie1.rdata[11]``) sit on late leaves of the tree,
60 ps after the mean of the port registers, against 47 ps allowed.

The rtl check could not pair 976 of the RTL's registers and 850 of the netlist's. Flattening
names a register after the top-level net that it drives (``acc_exp`` for ``u_sched``'s
``acc_exp``), and synthesis merged registers that are equal only from reset (``est0`` and
``est1`` share address registers). The differing outputs and registers lie behind such
registers. The final netlist is proved equal to the synthesized netlist, and the testbench
passes on both netlists, so the open question is synthesis against the RTL, not the layout. A
trial that renamed the registers before flattening lost the names altogether, so the fix is
still open.

Fix
---

The timing ECO (run record "Timing ECO") swaps threshold-voltage flavors on the routed
database, which fixes the setup and slew misses without moving a wire. The chain heads and the
hold misses need rewired or new cells and a route of only the changed nets, which is still open.

Not run or not checked: the scan shift simulation ran on this routed netlist and passed on all
16 chains, but only at zero delay. The clock report at the routed database reads the flow's own
extraction.

Closure pass
============

The second full sign-off run, repeated from a clean checkout of commit ``f21e065`` with the same
figures, ended with four misses: hold by 1.1 ps, slew on 35 pins at SS, the clock window at two
scan chain heads, and the comparison with the RTL. This pass removes their causes and rebuilds
the block from synthesis, in a clean checkout at six threads. The stages up to global route ran
on commit ``902304f`` and the rest on ``0dd1c1a``, which differs from it only in the ECO scripts.

Causes and fixes
----------------

**Comparison with the RTL.** Synthesis read the RTL as one flattened unit and named each
flip-flop after the alias of its output that survived optimization, often a port of another
unit (``acc_exp`` for ``u_sched.est_out_q2``). It also merged the per-unit reset registers into
one, and removed registers whose input became constant only after bit-level optimization, which
left RTL registers without a partner. Synthesis now reads the RTL unit by unit and flattens it
first. Each flip-flop is tagged with the first RTL alias of its output in alphabetical order and
renamed after it once generic synthesis is done, because ``opt_dff`` rebuilds flip-flops under
generated names. Every ``opt`` runs with ``-keepdc``. The netlist grew from 108,146 to 112,307
cells and from 13,893 to 13,948 flip-flops.

**Chain heads.** The heads of chains 10 and 15 were wrapper registers on late leaves, 62.4 ps
after the mean clock arrival against the 47.2 ps window. Once the tree is built, the clock tree
stage now trades every chain end further than 30 ps from the mean with the nearest flop of the
same chain within 5 ps of it (three ends in this run).

**Slew.** The pins over 320 ps were loads of wide nets, such as a ``BUFx6f`` with 51 loads,
that the global-route estimate had kept just inside the limit. Global route now repairs slew
with a 20% margin. The ECO picks the drivers to make SLVT against 290 ps, because sign-off read
up to 6 ps more slew than the flow on the scan enable tree.

**Hold.** Two causes were found. The ECO's setup swaps made cells faster on paths that also had
short branches, and the ECO read the SDC before the extracted parasitics. The port budgets count
from the register nearest the mean clock arrival, which is picked when the SDC is read, so the
scan input paths looked at least 16 ps better to the flow than to sign-off. A setup swap now needs
10 ps of hold slack at the cell, the ECO slows cells on short paths by one flavor where 20 ps of
setup slack allows, the SDC is read after the SPEF, and the buffers from each scan input to its
chain head are repaired to 12 ps. Global route repairs hold to 15 ps instead of 10.

Two crashes of the timer inside the ECO had one cause. A timing update, or a second path search,
frees the paths of the search before, and reading a point of such a path stops OpenSTA with a
segmentation fault. The ECO now takes the cells from all paths before it asks for any slack.

Results
-------

The sign-off run (``signoff run`` with ``--record``, every check, excerpt in
runs/signoff/closure_pass.txt) ends with SIGNOFF FAIL. All four earlier misses now pass, and the
command asks for their pending rows to be removed. Two new misses came up, and 23 checks pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (``5f08d28``)
     - This run (``0dd1c1a``)
   * - comparison with the RTL
     - 4,703 of 12,105 registers unproved, 2 outputs differ
     - pass (7 of 7 items)
   * - setup, SS
     - +5.3 ps
     - +8.3 ps
   * - hold, worst corner
     - -1.1 ps
     - +1.9 ps
   * - pins over the 320 ps slew limit (SS, FF)
     - 35, 93
     - 0, 0
   * - port register clock window (47.2 ps)
     - 62.4 ps
     - pass
   * - clock-pin slew at TT (60 ps)
     - 55.9 ps
     - 88.7 ps on one pin (missed)
   * - static drop on VSS (2%)
     - 1.78%
     - 2.31% (missed)
   * - cells at synthesis, flip-flops
     - 108,146, 13,893
     - 112,307, 13,948
   * - die
     - 160.38 x 240.57 um
     - 162.00 x 243.00 um
   * - hold cells after the tree (at SRAM inputs)
     - 3,973 (295)
     - 4,069 (210)
   * - routed wire, DRC
     - 654,944 um, 0
     - 698,957 um, 0
   * - power
     - 107.6 mW
     - 108.8 mW

The timing ECO swapped 93 cells. Detailed route took 56 minutes at six threads and peaked at
36.0 GB. The scan shift simulation passed on all 16 chains of the final netlist (871 or 872
flops each), and the four-state check passed.

What was not run or did not pass
--------------------------------

- The floorplan sizes the die from the synthesized cell area, so the larger netlist moved the
  outline that the RTL freeze fixed. The floorplan check reports it (``frozen_outline``: die
  162.00 x 243.00 um against 160.38 x 240.57 um). The floorplan must take the frozen outline as
  given, and the block must be run again. This also bears on the VSS drop.
- The clock pin of the reset synchronizer's first stage (``cap0.rst_sync_n``) sees 88.7 ps at TT
  against 60 ps. Its cause has not been read yet.
- VSS drops 2.31% at ``cap1.u_macro`` against 2%. VDD passes.
- The same ECO was also run on the second run's netlist with the moved chain ends. There the
  sign-off timing checks passed, but six scan enable pins stayed up to 326 ps at FF, because
  their drivers are SLVT already. In this run no pin is over.
- The comparison with the RTL rests on random cycles for 24 of its 43,474 points (the command's
  note). A recipe without the final ``opt_merge`` gave a full proof at 228 more flip-flops.

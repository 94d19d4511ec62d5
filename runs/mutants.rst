Mutant survivors
================

The sign-off mutation check draws 30 mutants over all modules and 20 more in control logic, and
both revisions draw the same ones. On the RTL after the estimator change the testbench caught 26
of 30 and 17 of 20 (86.7% and 85.0%), with three and two of the draw proved equivalent. Seven
mutants survived. We found inputs that show three of them at the ports (4, 23 and 90), and three
cases of both revisions now carry those inputs. The other four are the ones we had looked at
before, numbered 6, 13, 100 and 101 in the earlier draw, and they survive for the reasons given
in the table.

The testbench gained one check in the earlier round. While ``m_axis_tvalid`` is low, the data,
last and user outputs must be zero (Interface, "Output blocks"). Until then only valid beats were
compared. In a scratch copy where the egress drove ``m_axis_tdata`` from its staging register,
every run failed with
``cycle 3: m_axis_tvalid is low but data ba822cf1473d9952 last 0 user 00 are not zero``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survived, and what shows it now
     - Covered by
   * - 4 (all)
     - bit 1 of the write decode of ``inv_passes_written`` stuck at 1, so an inverse pass-0
       start in slot 0 clears slot 1's pass count as well
     - It shows only if the start comes while the block in slot 1 waits at a met pass barrier.
       That block then never starts its pass and the outputs stop. The 111-cycle pause in the
       pairs extension met that wait before the estimator change, but no longer does.
     - ``pairs``, now three data blocks and a 72-cycle pause
   * - 6 (all)
     - test enable of the forward engine's clock gate inverted, so its clock always runs in
       functional mode and follows the engine's activity in scan mode with ``scan_en`` high
     - Every forward-engine register that holds a value between loads has its own enable. The
       rest are pipelines that are read only in cycles that the gate's enable already covers.
       The check's own proof reports a difference, but on a combinational cut at the gate,
       which leaves out those enables.
     - the scan shift simulation, which fails on a netlist with this fault, see "Mutant 6 in
       scan mode"
   * - 14 (all)
     - the equalizer's coarse shift for ``near_im`` taken from ``shift_line[0]``, one cycle early
     - The shift changes only at the first weight step after a training sequence. The mutant
       would show only if that step came in the cycle after a data block's last equalizer step,
       and the shift fell to 15 or less, and out-of-band bins 126, 127, 254 and 255 had
       weights.
     - no input found, see "Mutant 14 timing search"
   * - 23 (all)
     - the copy's retirement read from stage 4 of the copy reservation line instead of stage 6,
       so reference-valid is set and the reference retires two cycles early
     - An earlier retirement is seen only if the block after the reference waits for it. In
       every case the block after a reference finished its forward transform after the copy.
     - ``config``, a reference and a data block back to back at one beat a cycle
   * - 90 (control)
     - ``acc_first_step`` held at 1 at the estimator, so every accumulate step reloads the
       exponent alignment and clears the magnitude register used for F
     - The alignment after the first step is zero when the first block of a sequence has the
       largest exponent, which held in every case. The cleared magnitude changed no output in
       them either.
     - ``numeric``, a sequence of two with the weak block first
   * - 102 (control)
     - ``u_fwd.flow[0]`` stuck at 1 where ``butterfly_legs`` reloads
     - ``flow[0]`` is ``start_unit`` one cycle late, so the second operand always loads in the
       cycle after the first. After that, ``butterfly_legs`` already equals ``unit_b``. Results
       from before the first unit are never taken.
     - equivalent at the ports by this argument
   * - 104 (control)
     - reset of ``u_inv.slot_exponent`` lost
     - The exponent is read only at the last unit of pass 3. After a reset, the scheduler
       restarts inverse pass 0, and its first write sets the slot before any read. Blocks in
       flight at the reset are dropped.
     - equivalent at the ports by this argument

Inputs for mutants 4, 23 and 90
-------------------------------

``model/mutant_search.py`` runs the RTL and one mutant side by side in Verilator and reports the
first cycle in which the ports differ. It now takes the mutants of 23 (``copy_early``) and 90
(``first_step``) beside the three forms of mutant 4, runs the base RTL with ``--base``, and replays
given stimulus files with ``--stimulus``.

For mutant 4 we ran the stimulus families of the earlier search on the ECO RTL. The run was
stopped during the extension family, after the evenly spaced streams, the paused streams and the
pairs extensions. In the pairs extension the mutant shows for two data blocks with a pause of 54,
85 or 101 cycles, three blocks with 72 or 73 cycles and four blocks with 98 cycles, and for no
other pause from 0 to 129. We took three blocks and 72 cycles because the next cycle works too.
The case's check now runs the model with a grant trace and asserts that an inverse pass-0 start
in slot 0 falls after the last write-back of a slot-1 pass and before that block's next pass reads.
Without the change the check fails on both revisions.

Mutant 23 needs a data block whose forward result is ready before the reference's last ``ref``
write. A reference at one beat a cycle followed at once by a data block does this. In the model,
the data block's last forward write-back is about 110 cycles ahead of the copy's retirement, so it
retires in the next cycle and its inverse pass 0 runs its 64 reads without a wait. The config
case checks exactly these three points.

Mutant 90 needs a later block of a sequence with a larger exponent than the first. The numeric
case now ends with a sequence of two in which the first block is sent at a quarter of the level,
with forward exponents 3 and 5 in the model.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case
     - Shown in the base cases
     - Shown in the ECO cases
     - First differing output
   * - 4 (``decode``)
     - ``pairs``
     - 1 of 12
     - 1 of 12, 0 before the change
     - cycle 11,977, ``m_axis_tvalid`` low in the mutant
   * - 23 (``copy_early``)
     - ``config``
     - 1 of 12
     - 1 of 12
     - cycle 10,759, the mutant's block two cycles early
   * - 90 (``first_step``)
     - ``numeric``
     - 1 of 12, 0 before the change
     - 1 of 12
     - cycle 5,448, different equalized data

Mutant 6 in scan mode
---------------------

At the RTL the testbench cannot see this mutant. ``scan_out`` is tied low until the scan stage,
the testbench may not reach into the design, and assertions are left out of the mutant build.
We applied the change to a copy of the RTL and compared its ports cycle by cycle with the
unchanged RTL, with one clock driving both ``clk`` and ``scan_clk``. Each of the eight cases was
replayed with ``scan_mode`` and ``scan_en`` low, with both high throughout, with ``scan_en``
toggling in scan mode, and with both toggling, from a zero start and from an all-ones start.
The 64 pairs of traces were identical, although the gated clock differs, as the workload case
shows:

.. list-table::
   :header-rows: 1

   * - Mode
     - Forward-engine gated edges, RTL
     - With mutant 6
   * - functional
     - 7,199 of 8,598
     - 8,598 of 8,598
   * - scan mode, ``scan_en`` high
     - 8,597 of 8,598
     - 7,200 of 8,598

The rule that the clock gates pass the clock while ``scan_en`` is high (Specification, "Test")
can only be seen once the chains are stitched. We put an inverter on the ``SE`` pin of
``u_fwd.u_clock_gate.u_cell`` in the clock-tree netlist and ran the scan shift simulation on it.
It still passed all 16 chains and the capture check, because its random shift pattern kept the
engine's activity enable high. The enable was low or unknown on only 21 of the run's 2,252
``scan_clk`` edges.

The scan shift simulation now shifts 64 random bits and then alternating bits for a full chain
length and 64 more. Every flop inverts, so once the alternating bits fill a chain, all its flops
are zero on every other edge. The units are then idle and their gates' functional enables are
low. The simulation watches the ``GCLK`` and ``ENA`` pins of every ICG cell in the netlist, and
the seven gates of the RTL must be among them by name. In every ``scan_clk`` cycle with
``scan_en`` high, each ``GCLK`` must be high in the high phase and low in the low phase. A gate
also fails if its enable was low on fewer than 64 of those edges, since its test enable would
then go unexercised. Every chain must still return both the random and the alternating bits.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Change
     - Result
   * - clock tree
     - none
     - pass, every gate ran on all 2,314 shift edges, with its enable low on 264 to 609 of them
   * - clock tree
     - inverter on ``SE`` of ``u_fwd.u_clock_gate.u_cell``
     - fail, 15 chains and that gate
   * - clock tree
     - inverter on ``SE`` of all seven gates
     - fail, 16 chains and all seven gates
   * - clock tree
     - ``ENA`` of ``u_inv.u_clock_gate.u_cell`` on the ``scan_en`` net
     - fail, that gate's enable was never low
   * - routed, after the ECO
     - none
     - pass, with the same figures as the clock tree
   * - routed, after the ECO
     - inverter on ``SE`` of ``u_fwd.u_clock_gate.u_cell``
     - fail, as on the clock tree

With the inverter on the forward engine's gate, the simulation reports::

   FAIL gate u_fwd.u_clock_gate.u_cell: GCLK missed 466 of 2314 shift edges, first at edge 0, enable low on 448
   FAIL scan: 16 of 24 checks failed

The fault is now caught at gate level in ``make scan-sim`` and ``make signoff``. The sign-off
mutant check still counts mutant 6 as a survivor, because it judges the RTL testbench at the
ports, where ``scan_out`` is tied low.

The alternating bits toggle every flop on every edge, so each edge costs more than before. Run
side by side on the clock-tree netlist, the simulation took 10 min 25 s against 8 min 19 s for
the previous version, and 8 min 10 s against 6 min 24 s in a second pair on the routed netlist.

Mutant 14 timing search
-----------------------

Weights are written in place, so the first weight step of a sequence waits for the last inverse
pass-0 read of the data block before it. The mutant needs that wait to end exactly one cycle
before the step. We ran stimulus plans through the cycle-exact model and measured, for every
first weight step, its distance from the inverse pass-0 grant before it.

.. list-table::
   :header-rows: 1

   * - Plans
     - Count
     - Smallest gap (cycles)
   * - random plans, improved one change at a time
     - 1,803
     - 269
   * - grid of data stretches, pauses and training blocks
     - 3,456
     - 375
   * - random stretches of data blocks 256 to 300 cycles apart
     - 1,400
     - 217
   * - small changes around the best of these
     - 1,000
     - 165

The 165-cycle gap comes from 14 data blocks about 290 cycles apart, which the inverse engine
falls behind on, and then a training block at one beat a cycle. The training block's forward
result is complete 231 cycles after the inverse pass 0 of the data block two before it ends.
The first weight step follows 292 cycles later, after 64 accumulate steps at one every four
cycles and the last accumulator write. The inverse engine ends the last data
block's pass 0 only 358 cycles after the previous one. To close the gap it would have to take
about 520 cycles there, and in these stretches it took 307 to 358 cycles a block. At the weight
step nearest a pass-0 grant, F either stayed at 21 or rose from its reset value of 10 in the
first sequence after reset. In that case the data block before had no valid weights, so its
equalized values are zero whatever the shift. This is evidence, not a proof.

The search was made before the estimator change (fetch, step and weight lanes, steps in the
weight order) and has not been repeated on the present RTL. Data blocks now read each weight
word once it is written, so the gap measured above no longer bounds the case.

Runs
----

Both revisions were run with ``signoff run --only lock,design,bench,mutants -j 2``, the ECO
revision after ``make eco-rtl``. All four groups passed on both, with the same draw and
survivors. Only the config, numeric and pairs cases changed, and the other cases came out of
``gen_cases.py`` unchanged.

.. list-table::
   :header-rows: 1

   * - Revision
     - Bench runs
     - All mutants, before
     - All mutants, after
     - Control mutants, before
     - Control mutants, after
   * - base
     - 11, all pass
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
     - 17 of 20 (85.0%)
     - 18 of 20 (90.0%)
   * - ECO
     - 12, all pass
     - 26 of 30
     - 28 of 30 (93.3%)
     - 17 of 20
     - 18 of 20 (90.0%)

The ECO figures before the change are from the same draw on the same cases and were not run
again here. In both revisions 6, 14, 102 and 104 survive. The block interval stays at 314.8 and
the latency at 819 cycles. Coverage and gate simulation were not run. The search for mutant 4
did not reach the jitter family and the last of the extension cases.

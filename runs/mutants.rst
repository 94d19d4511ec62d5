Mutant survivors
================

The sign-off mutation check draws 30 mutants over all modules and 20 more in control logic. The
testbench catches 28 of 30 and 18 of 20, with three and two of the draw proved equivalent, so
both bars pass (85% and 70%). Four mutants survive. We looked at each one to see whether some
input sequence shows it at the ports. None was found, so no test was added for them.

The testbench gained one check while we looked. While ``m_axis_tvalid`` is low, the data, last
and user outputs must be zero (Interface, "Output blocks"). Until now only valid
beats were compared. In a scratch copy where the egress drove ``m_axis_tdata`` from its staging
register, every run failed with
``cycle 3: m_axis_tvalid is low but data ba822cf1473d9952 last 0 user 00 are not zero``.
The check catches none of the four survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output shows it
   * - 6 (all)
     - test enable of the forward engine's clock gate inverted, so its clock always runs
     - Every forward-engine register that holds a value between loads has its own enable. The
       rest are pipelines that are read only in cycles that the gate's enable already covers.
       The check's own proof reports a difference, but on a combinational cut at the gate,
       which leaves out those enables.
   * - 13 (all)
     - the equalizer's coarse shift for ``near_im`` taken from ``shift_line[0]``, one cycle early
     - The shift changes only at the first weight step after a training sequence. The mutant
       would show only if that step came in the cycle after a data block's last equalizer step,
       and the shift fell to 15 or less, and out-of-band bins 126, 127, 254 and 255 had
       weights. The estimator has to retire the block and run 64 accumulate steps first. In
       about 1,200 stimulus plans run through the cycle-exact model, the gap was never under
       334 cycles. This is evidence, not a proof.
   * - 100 (control)
     - ``u_fwd.flow[0]`` stuck at 1 where ``butterfly_legs`` reloads
     - ``flow[0]`` is ``start_unit`` one cycle late, so the second operand always loads in the
       cycle after the first. After that, ``butterfly_legs`` already equals ``unit_b``. Results
       from before the first unit are never taken.
   * - 101 (control)
     - reset of ``u_inv.slot_exponent`` lost
     - The exponent is read only at the last unit of pass 3. After a reset, the scheduler
       restarts inverse pass 0, and its first write sets the slot before any read. Blocks in
       flight at the reset are dropped.

The runs were made on the eight testbench runs from a zero start and from a random start,
with each mutant applied to a copy of the RTL. ``signoff run --only
design,bench,coverage,mutants`` then passed with the new check: coverage was 98.7% of lines
and 97.5% of branches, and the mutant draw and verdicts were unchanged. The proofs for 13, 100
and 101 hit their time limit without a verdict. All eight runs together take about 0.25 s.

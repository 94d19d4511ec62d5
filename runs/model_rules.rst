Pipeline constants for line-rate training
=========================================

The reference model, run at the pipeline constants first written in
Microarchitecture (``L_FWD`` = 14, ``L_INV`` = 18), lost frames when data
blocks followed a training sequence at line rate with no idle cycles in
between, so the earlier cases left one idle block period after every
training sequence. We measured the candidates in the model, changed the
constants to ``L_FWD`` = 12 and ``L_INV`` = 16 (Microarchitecture, Cycles
and pipeline constants), and regenerated the report and the testbench
cases without that idle period. The run is ``python3 model/albite_model.py
report`` and ``python3 model/gen_cases.py``. The other rows of the table
come from the same scenarios with the constants changed, the booking row
from the model before that option was removed.

Cause
-----

A forward pass-0 unit takes four read steps, so pass 0 completes at most
once every four cycles, and its two write-backs to ``fe0`` and ``fe1``
come ``L_FWD`` and ``L_FWD`` + 1 cycles after its completion. Passes 1
and 3 read both of those banks in every step and may not complete in the
cycle next to a pass-0 completion. With ``L_FWD`` = 14, which is 2 mod 4,
the write-backs land in exactly the two cycles of every four that are
left to passes 1 and 3, so those passes stop for as long as pass 0 runs.
During training the estimator also reads ``fe2`` and ``fe3``, so the
forward engine falls behind and a capture slot is still busy when the
next block arrives.

With ``L_FWD`` = 12 (0 mod 4) the write-backs fall on the pass-0
completion and the cycle after it, and passes 1 and 3 keep a two-cycle
window in every four. ``L_INV`` matters too, because every barrier
between two inverse passes of a block costs ``L_INV`` + 1 cycles in which
that block's next pass cannot start. At 18 the backlog left by training
does not drain at line rate even with ``L_FWD`` = 16.

The proposal to book the estimator's reads ahead of forward write-backs
was measured as well and is not adopted. With ``L_FWD`` = 16 and
``L_INV`` = 20, as proposed, it lost more frames than the plain rules at
16 and 18. At 12 and 16 it adds 136 cycles of steady latency and loses a
frame after a sequence of 4 too (after 166 data blocks), where the plain
rules settle at line rate.

Results
-------

Every row uses the same input: configuration, a training sequence at line
rate, and data blocks at line rate straight after it, each block 128
evenly spaced beats in 320 cycles. A period "holds" when 100 data blocks
at that period pass with no loss and the output keeps pace with the
input. The lone latency runs from a block's last input beat to its last
output beat with the pipeline empty, and the steady latency is the same
span for data at line rate.

.. list-table::
   :header-rows: 1

   * - ``L_FWD``, ``L_INV``, booking
     - N = 4, then 60 data blocks
     - N = 8, then 150 data blocks
     - Shortest period that holds, after 640 idle cycles
     - Shortest period that holds, right after training
     - Lone latency
     - Steady latency
   * - 14, 18, off (first written)
     - 3 losses
     - 3 losses
     - 308
     - none (losses at 320)
     - 835
     - 1,521
   * - 16, 18, off
     - 1 loss
     - 4 losses
     - 312
     - none
     - 843
     - 1,613
   * - 16, 20, on
     - 2 losses
     - 5 losses
     - 312
     - none
     - 851
     - 1,798
   * - 16, 16, off
     - 0
     - 1 loss, after 98 blocks
     - 296
     - none (output every 322 cycles)
     - 835
     - 1,480
   * - 12, 16, off (adopted)
     - 0
     - 1 loss, after 123 blocks
     - 308
     - 320
     - 819
     - 1,334

Lines from the report at the adopted constants::

  Training sequence at line rate, then data at line rate with no idle gap
    N = 4, 60 data blocks: blocks out 60 of 60, 60 with valid weights, losses 0, lost beats 0
    N = 8, 150 data blocks: blocks out 149 of 150, 149 with valid weights, losses 1, lost beats 0
      first loss after 123 data blocks
  Lone data block latency: 819 819 819 cycles against 960 (steady state at line rate 1334)

The selftest now also runs a training sequence of 4 followed at once by
20 data blocks and fails on any loss. At ``L_FWD`` = 14 and ``L_INV`` =
18 it fails with two frames lost. Every case generator assertion holds at
the new constants, and the cases total 55,061 cycles against 62,942
before.

Completion rule for the inverse engine
--------------------------------------

At 12 and 16, a sequence of 8 followed at once by data at line rate
still lost one frame, after 123 data blocks. The sequence leaves the
inverse engine a backlog, and with a backlog inverse pass 0 of block d+2
starts as soon as block d has granted its last pass-3 read. Because pass
0 completed ahead of passes 1 to 3, it then took every completion slot
for 64 cycles while pass 1 of block d+1 waited, so the engine gave one
block every 322 cycles and the backlog grew until a capture slot was
still busy.

We changed the completion rule (Microarchitecture, Scheduler, Priority):
inverse pass 0 is refused its completion when the engine's previous
completion was a pass-0 unit and the passes 1 to 3 lane presents its
last step in the same cycle. The report now gives::

  N = 8, 150 data blocks: blocks out 150 of 150, 150 with valid weights, losses 0, lost beats 0
  Lone data block latency: 819 819 819 cycles against 960

.. list-table::
   :header-rows: 1

   * - Completion rule
     - N = 8, then 150 data blocks
     - Steady latency
   * - pass 0 always first
     - 1 loss, after 123 blocks
     - 1,334
   * - inverse pass 0 gives way after its own completion
     - 0
     - 1,299

Open and unchecked
------------------

Only one link seed was run per scenario, which is enough for timing
because no grant depends on data values. Arrival patterns other than
evenly spaced blocks, single bursts and pairs were not checked. With the
completion rule the shortest block period that holds is 308 cycles right
after a training sequence of 4 and 300 after idle cycles (report,
Capacity), so the margin over the line rate right after training is
about 4%. The capacity after a sequence of 8 is not in the report.

Microarchitecture
=================

This page fixes every rule that decides what albite_fde does in a given
cycle: the numeric formats, the memory layouts, the scheduler's grant
rules, the ordering rules between units and the pipeline depths. The
reference model (``model/``) implements exactly these rules, and the RTL
must match it cycle for cycle at the ports. Where this page and the model
disagree, the disagreement is a defect in one of them.

Cycles and pipeline constants
-----------------------------

A cycle is one period of ``clk``. "A beat in cycle n" means that the
``s_axis_*`` inputs hold the beat during cycle n and are sampled by the
rising edge that ends cycle n. "An output in cycle n" is the value that
the output flops drive during cycle n. Cycle 0 is the end of reset, the
first cycle in which a beat is accepted (two cycles after the first
cycle in which ``rst_n`` is sampled high).

A grant "in cycle t" loads the SRAM wrapper's input register at the end
of cycle t, and the macro performs the access at the end of cycle t+1.
Read data is registered in the wrapper at the end of cycle t+2, so a
unit sees the data of a read granted in cycle t during cycle t+3, the
data cycle. An event in
cycle t (a grant, a retirement, a flag update) enables a dependent
action from cycle t+1 at the earliest, unless a rule below says
otherwise.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``SAMPLES_PER_CYCLE``
     - 4
     - samples per cycle through each engine (one radix-4 butterfly)
   * - ``L_FWD``
     - 12
     - forward engine: a unit whose last read is granted in cycle t writes back in t+12 and t+13
   * - ``L_INV``
     - 16
     - inverse engine, the same for every pass (the equalizer sits in front of pass 0)
   * - ``CAP_DELAY``
     - 3
     - a beat in cycle n may have its capture write granted from cycle n+3
   * - ``EST_ACC_DELAY``
     - 15
     - estimator accumulate step read in cycle A writes its two estimate words in A+15
   * - ``EST_WEIGHT_DELAY``
     - 33
     - weight step read in cycle A writes its two weight words in A+33
   * - ``COPY_DELAY``
     - 4
     - reference copy step read in cycle A writes ``ref`` in A+4 to A+7
   * - ``EGRESS_DELAY``
     - 7
     - egress step read in cycle A puts its two beats on ``m_axis`` in A+7 and A+8

Numeric formats
---------------

Samples, spectra and symbols are complex, with a signed 16-bit real part
(I) in the low half and imaginary part (Q) in the high half of 32 bits.
A word of a 128x64 macro holds two such values.

Two helper operations are used throughout. ``rshift(v, k)`` is a
rounding arithmetic shift: for k > 0 it is ``(v + 2**(k-1)) >> k`` with
an arithmetic (floor) shift, for k <= 0 it is ``v << -k``. ``satN(v)``
clamps v to the signed N-bit range. ``bitlen(m)`` is the number of bits
of a non-negative integer (``bitlen(0) = 0``).

Transform
~~~~~~~~~

Both engines compute a 256-point radix-4 decimation-in-frequency
transform in four passes, p = 0 to 3. Sample positions i are 8-bit
indices with base-4 digits d3 d2 d1 d0. Pass p works on the digit
``k(p)`` (d3 for pass 0, d0 for pass 3) with stride ``s = 64 >> 2p``.
Its butterflies take positions ``j + k*s`` (k = 0 to 3) and write the
results to the same positions, so after pass 3 position i holds bin
``digitrev(i)``.

Each pass p starts with a block shift ``sh(p)``. Every input value
(both parts) is first taken through ``rshift(x, sh(p))``. The butterfly
is then computed exactly, with 18-bit intermediate values::

    t0 = a0 + a2      t1 = a0 - a2
    t2 = a1 + a3      t3 = a1 - a3
    y0 = t0 + t2
    y1 = (t1.re + t3.im) + j (t1.im - t3.re)      # t1 - j t3
    y2 = t0 - t2
    y3 = (t1.re - t3.im) + j (t1.im + t3.re)      # t1 + j t3

Output k is ``sat16(y0)`` for k = 0 and the twiddled value for k = 1 to
3::

    m   = (k * (j mod s) * (64 / s)) mod 256
    w   = (wr[m], wi[m])                 # wr = round(16384 cos(2 pi m/256)), wi = round(-16384 sin(2 pi m/256))
    out = sat16(rshift(y.re*wr - y.im*wi, 14)) + j sat16(rshift(y.re*wi + y.im*wr, 14))

``round`` is to the nearest integer (no ties occur). The shift of the
next pass is ``sh(p+1) = max(0, bitlen(M) - 12)``, where M is the largest
``max(|re|, |im|)`` over all 256 outputs of pass p. A value of -32768
gives 32768, so ``sh`` ranges from 0 to 4. With the input to a pass below
4097 in every part, no output can exceed 23,171, so ``sat16`` never acts
on a legal input.

The block exponent of a transform is the sum of its four shifts.

* Forward pass 0 takes its shift from the same rule applied to the
  block's input samples, which capture tracks as beats arrive.
* Inverse pass 0 always uses shift 0, because the equalizer saturates
  its output to 13 bits.
* The inverse transform is computed by conjugation: the inverse pass 0
  negates Q of each equalized value on input, and egress negates Q of
  each result.
* A reference packet passes through the forward engine with the
  arithmetic bypassed: every output equals its input at the same
  position, the shifts are 0 and no maximum is tracked.

Estimate and weights
~~~~~~~~~~~~~~~~~~~~

The reference holds one 16-bit complex value ``R_m`` per bin, with the
value ``R = R_m * 2**-31``. The host sends ``R = 1/X`` for the training
block's transmitted spectrum X, so that ``H = Y * R`` is the channel.

For a training block with forward spectrum ``Y_m`` and exponent ``e``,
and a sequence of N blocks (N = 1, 2, 4 or 8), each bin contributes::

    term = rshift(Y_m * R_m, 16 + log2(N))            # complex product, both parts
    acc, e_acc = sat16(term), e                        # first block of the sequence
    e_new = max(e_acc, e)                              # later blocks
    acc   = sat16(rshift(acc, e_new - e_acc) + rshift(term, e_new - e))
    e_acc = e_new

On legal input a term stays within 16,384 (N = 1), so the clamps do not act.

The accumulator after the Nth block, A, has the value
``H = A * 2**(e_acc - 15)``. M_A is the largest ``max(|re|, |im|)`` of A
over all 256 bins. The weight of bin f is then::

    F       = bitlen(M_A) + 10
    sigma_m = v << (6 - 2 e_acc)   if 6 - 2 e_acc >= 0
              v >> (2 e_acc - 6)   otherwise (floor)
    D       = |A|**2 + sigma_m                           # up to 33 bits, unsigned
    W_m     = 0                                          if mask[f] == 0 or D == 0
    z       = bitlen(D)
    d       = D >> (z - 16) if z >= 16 else D << (16 - z)   # 2**15 <= d < 2**16
    q       = floor(2**31 / d)                           # 17 bits
    W_m     = sat16(rshift(conj(A) * q, 15 + z - F))      # both parts

where v is the configured noise variance (below). The weight has the
value ``W = W_m * 2**(15 - e_acc - F)``, so a strong bin gets about ten
significant bits and a bin 30 dB weaker still fits before saturation.
``e_acc`` and ``F`` are kept with the weights. The weight lane uses the
exponents of the sequence it decided while the next sequence
accumulates, and each data block keeps ``e_acc``, F and its forward
exponent from the first read of its inverse pass 0 to the end of its
egress.

Equalizer
~~~~~~~~~

For a data block with spectrum ``Y_m`` and forward exponent ``e_d``,
each bin becomes::

    Z_m = sat13(rshift(W_m * Y_m, F - 8))               # complex product, both parts

Without valid weights the equalizer uses ``W_m = 0``.

Egress scaling
~~~~~~~~~~~~~~

With the inverse shifts summing to ``e_i``, each time-domain result o
(after the output conjugation, as a 17-bit value) is sent as::

    k   = e_acc + 1 - e_d - e_i
    out = sat16(rshift(o, k))                              # both parts

so a unit channel returns symbols at the level at which they were
transmitted. Without valid weights every symbol is zero.

Memory layouts
--------------

Every 128x64 word holds two values. A layout names the position bit
``e`` that tells the two values of a word apart (the value with that bit
clear is in bits 31:0), the bank function, and the bit ``b`` that the
bank replaces in the address. The address within a bank is the slot bit
followed by the remaining six position bits in descending order.

.. list-table::
   :header-rows: 1

   * - Layout
     - Where
     - ``e``
     - Bank
     - ``b``
   * - CAP
     - ``cap0``/``cap1``, written by capture, read by forward pass 0
     - 0
     - i1 xor i6 (beat bits 0 and 5)
     - 1
   * - P1
     - pair A, written by pass 0, read by pass 1
     - 6
     - i0 xor i4
     - 0
   * - P2
     - pair B, written by pass 1, read by pass 2
     - 6
     - i4 xor i2
     - 4
   * - P3
     - pair A, written by pass 2, read by pass 3
     - 6
     - i2 xor i0
     - 2
   * - FOUT
     - forward pair B, written by forward pass 3
     - 1
     - i6
     - 6
   * - IOUT
     - inverse pair B, written by inverse pass 3
     - 6
     - i0 xor i7
     - 0

Bank 0 of pair A is ``fe0`` or ``ie0``, bank 1 is ``fe1`` or ``ie1``;
pair B is ``fe2``/``fe3`` and ``ie2``/``ie3``. In FOUT, position p holds
bin ``f = digitrev(p)``, so a word holds bins f and f+128 and the bank is
f mod 2. The inverse engine indexes its pass 0 by bin f. In IOUT,
position q holds time sample ``digitrev(q)``, so a word holds two
consecutive samples.

``est0`` and ``est1`` hold bins of even and odd f. Word ``f >> 1`` (f < 128)
is the accumulator of bins f and f+128, and word ``64 + (f >> 1)`` their
weights. As in FOUT, the lower bin f is in bits 31:0 of both words and
bin f+128 in bits 63:32. ``ref`` address f holds ``R_m`` of bin f.

Units of work
-------------

Every engine pass is split into 32 units of two butterflies. A unit
reads four words in read steps and writes four words in two write
steps.

* Forward pass 0 reads its unit u (butterflies 2u and 2u+1) in four read
  steps: beat words u, u+32, u+64 and u+96 of the slot, in that order.
  Step k reads bank u[0] xor k[0], so the steps alternate between the
  capture banks.
* Every other pass reads two words per step, one from each bank of its
  source pair, in two steps. The unit's butterflies differ in position
  bit 6 (inverse pass 0: bin bit 0). Step 0 holds the words whose upper
  bit of k(p) is 0 (inverse pass 0: bin bit 6 is 0).
* Unit u enumerates the positions' free bits (all bits except the two of
  k(p) and the unit's pair bit) in descending order.
* Write step 0 holds the words whose split bit is 0: bit 7 for pass 0,
  bit 5 for pass 1, bit 3 for pass 2, bit 0 for forward pass 3 and bit 1
  for inverse pass 3.

The estimator works in steps of four bins f, f+1, f+128 and f+129 (64
steps a block). Step s takes f = 2w with word w = 32 s[0] + s[5:1], so
the steps go in the order in which inverse pass 0 reads the weights (f =
0, 64, 2, 66, and so on):

* Fetch in cycle F: one FOUT read of both fe pair-B banks, the words of
  a later accumulate or copy step of the same block. The fetch lane runs
  up to eight steps ahead of the step lane, counting the steps granted
  before cycle F.
* Accumulate step in cycle A, after its fetch: one read of both ``est``
  banks (the accumulators; none on the first block of a sequence) and
  ``ref`` reads of bins f, f+128, f+1, f+129 in cycles A to A+3. The two
  accumulator words are written in A+15.
* Copy step (reference packet) in cycle A, after its fetch: ``ref``
  written in A+4 to A+7 with the values of the words' positions p =
  digitrev(f), digitrev(f+128), digitrev(f+1), digitrev(f+129), at
  ``ref`` addresses p. The reference passes the engine unchanged, so
  position p holds the value sent for bin p.
* Weight step in cycle W: one read of both accumulator words, the two
  weight words written in W+33.

Accumulate and copy steps share the step lane, and weight steps have a
lane of their own. Each lane presents at most one step every four
cycles, because an accumulate step reads ``ref`` in four cycles, a copy
step writes it in four and both datapath lanes take one bin a cycle.
An accumulate step is not presented in a cycle A in which a weight write
is reserved for A+15, so that its accumulator write never meets one.

Egress reads one IOUT pair per step, the words of time samples
(t, t+1) and (t+2, t+3) for t = 0, 4, ... 220, 56 steps a block. The
first of them is in bank t6 (bit 6 of t), the second in the other.
Egress presents at most one step every second cycle, because each step
puts two beats on ``m_axis``. The
unique word, samples 224 to 255, is never read.

Scheduler
---------

``sched`` decides every grant of every cycle. Each sequencer presents at
most one request a cycle, and a request that needs several banks is
granted only if every one of its banks is free.

Reservations
~~~~~~~~~~~~

Write-backs of the engines, estimator writes and reference-copy writes
are reserved when their read is granted and are always granted in their
cycle. A reserved write makes its bank unavailable to any read in that
cycle.

Priority
~~~~~~~~

Requests are resolved in this order each cycle, and a bank granted to
an earlier entry is not available to a later one:

#. reserved writes (engine write-backs, estimator and copy writes)
#. forward pass 0 read (capture bank); in the ECO revision the capture
   write first if its head has waited two cycles (Capture writes)
#. capture write
#. inverse pass 0 read (fe pair B and both ``est`` banks)
#. weight step (both ``est`` banks)
#. accumulate or copy step (``est`` and ``ref``, as the step needs)
#. estimator fetch (fe pair B)
#. egress read (ie pair B)
#. forward passes 1 to 3 (fe pair A or B)
#. inverse passes 1 to 3 (ie pair A or B)

A unit's last read step is also its completion, which is granted only if
the engine had no completion in the previous cycle. Pass 0 (forward or
inverse) completes ahead of passes 1 to 3 in the same cycle, so at most
one unit of an engine completes in two consecutive cycles and
write-backs never meet. One exception keeps a backlog of inverse work
draining at line rate: inverse pass 0 is refused its completion when the
inverse engine's previous completion was a pass-0 unit and the passes 1
to 3 lane presents its last step in the same cycle.

Capture writes
~~~~~~~~~~~~~~

Each capture bank has a two-entry holding queue of beats in arrival
order. The head is granted when its bank is free. A beat that finds its
queue full is lost, and its frame is discarded at ``tlast``. This is the
base revision's rule, and the ECO revision keeps everything in it except
the priority against forward pass 0.

In the ECO revision ``albite_fde_eco`` (the model's change-order rule),
each bank has a two-bit wait count of the cycles in which its present
head was refused. A head whose count is 2 at the start of cycle t is
granted in t ahead of the forward pass-0 read. The refused read keeps its
block, unit and step, and the pass-0 lane presents the same address in
t+1. A refused last step is no completion, so the pass-1 to pass-3 lane
may complete in t. The count goes to 0 in the cycle after a grant of
its bank's head, and goes up by one, saturating at 3, after a cycle in
which a head was refused. It therefore never passes 2 in operation. Reset
clears it, and after scan shift, which can leave 3, the required reset
clears it too. Only pass 0 refuses a capture write and it reads one bank
a cycle, so the two counts are never nonzero together, while both banks
can be written in one cycle.

Beat b goes to bank b[0] xor b[5], and step k of pass-0 unit u reads
bank u[0] xor k[0], so the reads run through the banks as b, b', b, b',
then b', b, b', b for the next unit, and so on. No bank is read three
cycles running, and a refused step reads no bank. A head whose count
has reached 2 therefore finds its bank free and is written under the
base rule, so the change order's rule never acts and the two revisions
behave alike. In the model's runs an evenly spaced beat waits at most
two cycles, and a beat of a burst at most three.

Ordering and hazards
--------------------

Blocks (data, training and reference) are numbered in the order in
which they are accepted. Block j uses forward slot ``j mod 2`` in both
forward pairs. Data blocks are numbered again among themselves, and
data block d uses inverse slot ``d mod 2``.

.. list-table::
   :header-rows: 1

   * - Action
     - May start when
   * - forward pass 0 of block j
     - j was accepted and its last capture write has been granted; block
       j-1 has finished pass 0; block j-2 has granted its last pass-3
       read
   * - forward pass p+1 of block j
     - block j's pass p has written back its last unit (barrier)
   * - forward pass 1 of block j
     - block j-2's forward result has been read for the last time
       (estimator fetch or inverse pass 0)
   * - forward passes 1 to 3
     - in block order, all of block j before block j+1
   * - estimator on block j
     - j's forward pass 3 has written back; blocks before j are retired
   * - accumulate step s of block j
     - its fetch was granted in an earlier cycle; the weight lane has
       granted weight step s, or has no weight steps left; no weight
       write is reserved for its write cycle
   * - weight steps of a sequence
     - the sequence end is decided with its weights written (below)
   * - inverse pass 0 of data block d
     - the estimator has retired d; data block d-1 has finished inverse
       pass 0; data block d-2 has granted its last inverse pass-3 read
   * - read 2u+k of inverse pass 0 (unit u, step k)
     - while a weight pass runs (from the cycle of its decision to its
       last weight write), the pass has written at least 2u+k+1 weight
       words in earlier cycles
   * - inverse pass 1 of data block d
     - d-2 has granted its last egress read, and the barrier
   * - egress of data block d
     - d's inverse pass 3 has written back; d-1's egress is done
   * - capture slot reuse
     - the block in it has granted its last pass-0 read

The estimator retires blocks in order:

* a data block as soon as it is reached;
* a reference once its last ``ref`` write is done, which sets
  reference-valid;
* a training block once its last accumulator write is done, or, for the
  last block of a sequence, once the sequence is decided (below).

A sequence ends after its Nth accepted training block, N being the
training count applied when its first block was reached. The estimator
decides it in the first cycle, after its last accumulator write, in
which every earlier data block has granted its last inverse pass-0 read
and the previous weight pass, if any, has written its last weight at
least three cycles before. If reference-valid,
mask-applied and noise-applied are set and the sequence is undamaged,
the block retires, weights-valid is set and its 64 weight steps start in
the weight lane, the first in the same cycle. Data blocks after it read
each weight word once it is written. Otherwise the weights are
withheld, the old ones stay and the block retires. Either way the estimator can reach the next block in the next
cycle.
A sequence is damaged when a block frame or reference packet was lost
or discarded after the previously accepted block and before one of the
sequence's blocks, or when a reference is copied while it is open. A
rejected mask, noise or training-count packet does not damage a
sequence. A data block reached
while a sequence is open abandons it; the old weights stay.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Mask, noise and training-count packets are checked at ``tlast`` and,
when valid, written to a shadow register together with a tag, the
number of blocks accepted so far. A shadow value is applied in the cycle
in which the estimator has retired that many blocks. A mask or noise
value that has reached its tag waits while a weight pass runs, from the
cycle in which it starts up to and including its last weight write, and
applies in the next cycle. A packet for a register whose shadow is still
pending is rejected without touching the shadow.

Loss flag
~~~~~~~~~

``m_axis_tuser[1]`` of an output block is set when any of these events
came before that block in the input order and after the previous data
block: a frame discarded for its length, a frame lost for want of a
capture slot or for a lost beat, a rejected configuration packet, a
training sequence abandoned or withheld. Capture attaches the first
three to the next accepted data block, and the estimator the last two
when it retires the next data block. ``m_axis_tuser[0]`` is weights-valid
when the block's inverse pass 0 begins.

Ports, framing and packets
--------------------------

Beats on ``s_axis`` and ``m_axis`` carry two values: sample or bin 2b in
bits 31:0 and 2b+1 in bits 63:32, each with I in the low and Q in the
high 16 bits.

A frame runs from the first beat after reset or after a ``tlast`` up to
and including the next ``tlast``. Its first beat decides its kind:
``tuser[0]`` set is a configuration packet whose first beat is the
header, otherwise ``tuser[1]`` set is a training block, otherwise a data
block. ``tuser`` of later beats is ignored.

* A block is exactly 128 beats. A block frame with an early or late
  ``tlast`` is discarded at its ``tlast``; beats past the 128th are not
  written.
* A header holds the kind in bits 3:0 and the payload length in beats in
  bits 15:8. The other bits are ignored.

.. list-table::
   :header-rows: 1

   * - Kind
     - Packet
     - Payload beats
     - Payload
   * - 1
     - mask
     - 4
     - beat m bit n is bin 64m+n; 1 is an occupied bin
   * - 2
     - noise
     - 1
     - bits 23:0 the noise variance v, in units of 2**-24 of a unit channel's power; values below 16 are raised to 16
   * - 3
     - training count
     - 1
     - bits 1:0 log2 N
   * - 4
     - reference
     - 128
     - ``R_m`` for bins 2b and 2b+1 in payload beat b

A packet is valid only if its kind is known, its length field equals
the kind's payload length, and ``tlast`` comes on its last payload beat.
Otherwise it is rejected at ``tlast``. A valid reference is accepted as
a block and needs a capture slot like one.

Block j uses capture slot ``j mod 2``. A block frame, or a packet whose
header has kind 4 whatever its length field, takes slot (blocks accepted
so far) mod 2 at its first beat, so a frame that is lost, discarded or
rejected does not advance the turn. If that slot is still in use, the
whole frame is lost.

Reset
~~~~~

``rst_n`` is synchronous and active low. It passes through a register at
the south edge and a second register in every unit. If ``rst_n`` is low
in cycle n, every unit is in reset in cycle n+2 and ``m_axis_tvalid`` is
low from cycle n+3. If ``rst_n`` is first sampled high in cycle m, every
unit leaves reset in cycle m+2, the end of reset, and a beat in that
cycle is accepted and starts a frame. The minimum assertion is two
cycles.

Reset clears all control state: frames, queues, reservations, block
numbers, pending shadows, the loss state and the flags reference-valid,
mask-applied, noise-applied and weights-valid. It sets the mask to all
zeros, v to 16, log2 N to 0, and ``e_acc`` to 0 and F to 10. Egress drives
``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` to zero whenever
``m_axis_tvalid`` is low, so they are 0 from cycle n+3. SRAM contents and
the datapath registers are not reset, and no output depends on them
before they are written.

Unit boundaries
---------------

``sched`` drives every SRAM's address, chip enable and write enable. The
units own the data. Each unit registers the synchronous reset once more
(``rst_sync_n`` from the south-edge register in, its own stage inside),
so all units leave reset in the same cycle. "Data cycle" is cycle t+3
of a read granted in cycle t. Control inputs named below arrive in the
data cycle of the step that they describe.

File per module: ``rtl/albite_fde.sv`` (top), ``rtl/sched.sv``,
``rtl/capture.sv``, ``rtl/fft_engine.sv`` and its parts,
``rtl/equalizer.sv``, ``rtl/estimator.sv``, ``rtl/egress.sv``,
``rtl/sram_128x64.sv`` and ``rtl/sram_256x32.sv`` (wrappers),
``rtl/clock_gate.sv``, ``rtl/clock_mux.sv``. Wrapper instances are
``cap0``, ``cap1``, ``fe0`` to ``fe3``, ``ie0`` to ``ie3``, ``est0``,
``est1`` and ``ref_ram`` (``ref`` is a SystemVerilog keyword).

fft_engine
~~~~~~~~~~

``fft_engine #(.INVERSE(0|1))``, instances ``u_fwd`` and ``u_inv``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``c_valid``, ``c_slot``, ``c_unit``, ``c_step``, ``c_bypass``
     - in
     - 1, 1, 5, 2, 1
     - pass-0 lane step: forward pass 0 (steps 0 to 3) or inverse pass 0 (steps 0 and 1)
   * - ``c_shift``
     - in
     - 3
     - forward pass-0 shift from capture; ignored by the inverse engine
   * - ``c_word0``, ``c_word1``
     - in
     - 64 each
     - forward: the capture word on ``c_word0``; inverse: equalized words of bank 0 and 1
   * - ``m_valid``, ``m_pass``, ``m_slot``, ``m_unit``, ``m_step``, ``m_bypass``
     - in
     - 1, 2, 1, 5, 1, 1
     - passes 1 to 3 lane step
   * - ``m_word0``, ``m_word1``
     - in
     - 64 each
     - bank 0 and bank 1 words of the source pair
   * - ``wb_word0``, ``wb_word1``
     - out
     - 64 each
     - write-back words for bank 0 and 1 of the destination pair
   * - ``exp_result0``, ``exp_result1``
     - out
     - 5 each
     - block exponent of the result in slot 0 and 1, valid from the last write-back of pass 3 until that slot's next pass 3 ends

Both lanes may present a step in the same cycle. A unit is complete with
its last step (pass 0 lane: step 3 forward, step 1 inverse; other lane:
step 1). The forward engine presents write step 0 on ``wb_word*`` nine
cycles after the data cycle of the unit's last step, and write
step 1 in the cycle after. The inverse engine delays its ``m_*`` lane
by four cycles inside, so both its lanes see ``L_INV``. The engine keeps
for each slot the running maximum of the pass in progress, the shift
and the exponent sum. The first step of a pass (unit 0, step 0) takes
the shift for that slot and starts a new maximum. The inverse engine
negates Q of every pass-0 input.

equalizer
~~~~~~~~~

Inputs in the data cycle of an inverse pass-0 step: ``in_valid``,
``in_slot``, ``in_unit``, ``in_step``, ``fe_word0``/``fe_word1`` (FOUT
words of bins f, f+128 and f+1, f+129), ``est_word0``/``est_word1``
(their weights), ``weight_f`` (F, 5 bits) and ``weights_valid``. Four
cycles later it presents the equalized words and the same tags as the
inverse engine's ``c_*`` inputs.

estimator
~~~~~~~~~

Inputs in the data cycle of an estimator step: ``acc_valid``,
``acc_first_block``, ``acc_last_block``, ``acc_first_step``,
``acc_log2n`` (2), ``acc_exp`` (5, the block's forward exponent),
``wgt_valid``, ``wgt_first_step``, ``wgt_mask`` (4, bins f, f+128, f+1,
f+129), ``noise_v`` (24), ``copy_valid`` and ``est_word0``/``est_word1``.
``fetch_valid`` marks the data cycle of a fetch, whose
``fe_word0``/``fe_word1`` wait in an eight-entry queue for their
accumulate or copy step. ``ref_data`` (32) carries bins f, f+128, f+1,
f+129 in the four data cycles from the step's data cycle on.
``est_write_weight`` selects the weight lane's words in a write cycle.
Outputs: ``est_wdata0``/``est_wdata1`` in the write cycle of an
accumulate or weight step, ``ref_wdata`` in the four copy-write cycles,
and the published weight exponents ``weight_e_acc`` (5) and ``weight_f``
(5), which take their new values in the data cycle of the first weight
step (reset: 0 and 10).

egress
~~~~~~

Inputs in the data cycle of an egress step: ``in_valid``, ``in_step``
(6, t/4), ``in_shift`` (signed 7, the k of the egress scaling),
``in_tuser`` (2), ``word0``/``word1`` (IOUT bank 0 and 1). It drives
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` and
``m_axis_tuser`` from flops, with the step's two beats in the fourth and
fifth cycle after its data cycle. ``m_axis_tuser`` holds the block's
value on every beat of the block, and ``m_axis_tlast`` marks the beat of
samples 222 and 223.

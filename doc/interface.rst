Interface
=========

albite_fde equalizes one stream of an E-band backhaul link. Time-domain
samples arrive from the front end on a 64-bit AXI4-Stream without
``tready``, and equalized symbols leave for the demapper on a second
stream of the same kind. The input stream carries data blocks, training
blocks and configuration packets. Every accepted data block comes out as
one output block of 224 symbols, while training blocks and packets
produce no output. Everything on this page can be checked at the ports.
The reference model (``model/``) gives the exact value and cycle of
every output, and the arithmetic behind each value is in
Microarchitecture, Numeric formats.

Ports
-----

All functional ports are synchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axis_tdata``
     - in
     - 64
     - two complex samples, packed as in the beat table below
   * - ``s_axis_tvalid``
     - in
     - 1
     - beat valid, with no ``tready``, so every beat is taken
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a block or of a configuration packet
   * - ``s_axis_tuser``
     - in
     - 2
     - frame kind, read on the first beat of a frame only
   * - ``m_axis_tdata``
     - out
     - 64
     - two equalized symbols, same packing as the input
   * - ``m_axis_tvalid``
     - out
     - 1
     - beat valid, and the demapper takes every beat
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat (beat 111) of an output block
   * - ``m_axis_tuser``
     - out
     - 2
     - bit 0 weights valid, bit 1 loss, the same on every beat of a block
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps (1.06 GHz)
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 10 ns, used only with ``scan_mode`` high
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_mode``
     - in
     - 1
     - 0 in functional operation, 1 selects ``scan_clk`` and test behaviour
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

The stream ports are on the west edge. The ``s_axis`` inputs are valid
380 ps after the rising edge of ``clk``, and every input bit goes straight
to a flop at the edge. The ``m_axis`` outputs come from flops at the edge,
and the demapper needs them 470 ps before the next rising edge. ``rst_n``
and the scan pins are timed at 40% of the period of their clock.

Cycles
------

A cycle is one period of ``clk``. "A beat in cycle n" means that
``s_axis_tvalid`` is high and the ``s_axis`` inputs hold the beat during
cycle n, so the rising edge that ends cycle n samples them. "An output in
cycle n" is the value that the output flops drive during cycle n.
Absolute cycle numbers count from the end of reset (cycle 0, defined
under Reset), and latencies count from the cycle of one beat to the cycle
of another.

Beats
-----

Both streams pack two complex values into a beat. Each part is a signed
16-bit two's complement number.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - I of value 2b
   * - 31:16
     - Q of value 2b
   * - 47:32
     - I of value 2b+1
   * - 63:48
     - Q of value 2b+1

Here b is the beat's index in its frame, counted from 0. In a block,
beat b carries samples 2b and 2b+1. In an output block, beat b carries
symbols 2b and 2b+1. In a reference packet, payload beat b carries the
reference values of bins 2b and 2b+1.

Frames
------

A frame runs from the first beat after reset, or the first beat after a
beat with ``s_axis_tlast``, up to and including the next beat with
``s_axis_tlast``. Idle cycles may fall anywhere inside or between
frames. ``s_axis_tuser`` of the first beat decides the kind of the frame,
and ``s_axis_tuser`` of every later beat is ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``tuser[0]``
     - ``tuser[1]``
     - Frame
   * - 1
     - any
     - configuration packet, whose first beat is the header
   * - 0
     - 1
     - training block
   * - 0
     - 0
     - data block

A block is exactly 128 beats with ``s_axis_tlast`` on the last. It
holds samples 0 to 255 of one block period. Samples 224 to 255 are the
unique word, which the transform needs and egress never sends.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a header beat followed by its payload beats.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Header bits
     - Field
   * - 3:0
     - kind (table below)
   * - 15:8
     - payload length in beats
   * - others
     - ignored

.. list-table::
   :header-rows: 1
   :widths: 7 13 10 50 20

   * - Kind
     - Packet
     - Payload beats
     - Payload
     - Value after reset
   * - 1
     - mask
     - 4
     - payload beat m, bit n is bin 64m+n, 1 for an occupied bin
     - all bins 0
   * - 2
     - noise
     - 1
     - bits 23:0 are the noise variance v, in units of 2\ :sup:`-24` of
       a unit channel's power per bin. A value below 16 is raised to 16.
     - 16
   * - 3
     - training count
     - 1
     - bits 1:0 are log2 N, so N is 1, 2, 4 or 8
     - 0 (N = 1)
   * - 4
     - reference
     - 128
     - payload beat b holds R\ :sub:`m` of bins 2b and 2b+1
     - none (reference-valid clear)

Bits of a payload beat that the table does not name are ignored. A
packet is valid when its kind is 1 to 4, its length field equals the
kind's payload length, and ``s_axis_tlast`` comes on its last payload
beat, so a valid packet is exactly one beat longer than its payload.
Every other packet is rejected at its ``tlast`` and leaves every
register unchanged. A packet whose ``tlast`` is missing runs on to the next
``tlast``, so the frame behind it is swallowed and rejected with it.

Bin f is output f of the forward 256-point DFT of the block (kernel
e\ :sup:`-j2πfn/256`), so bins 128 to 255 are the negative frequencies.
The model's link uses two channels of 76 bins, at bins 20 to 95 and 161
to 236, which leaves 39 bins unoccupied around bin 0.

The reference value of bin f has the value R = R\ :sub:`m` × 2\ :sup:`-31`.
The host sends R = 1/X for the spectrum X of the training block that it
transmits, so the product Y × R of a received training spectrum Y is the
channel. For example, a training bin sent with magnitude 81,920 has
\|R\ :sub:`m`\| = 26,214. Each part of R\ :sub:`m` is 16 bits, so every
occupied training bin must be sent with a magnitude above 2\ :sup:`16`.
Unoccupied bins may hold any value, because their weights are forced to
zero.

The noise floor of 16 is 60 dB below a unit channel's power and keeps
every weight bounded at a spectral null. For example, noise of 6 LSB rms
on a signal level of 4,096 gives v = 2\ :sup:`24` × 36 / 4,096\ :sup:`2` = 36.

Blocks, packets and capture slots
---------------------------------

Blocks and valid reference packets are numbered in the order in which
they are accepted, and this block order governs everything that
follows. A block is accepted at its ``tlast`` if it has exactly 128
beats and none of its beats was lost. A reference packet is accepted at
its ``tlast`` if it is valid and none of its beats was lost.
Mask, noise and training-count packets are not blocks. They are checked
at ``tlast`` and then written as pending values (see Configuration).

Capture holds two slots, which the blocks use in turn. Block j uses slot
j mod 2, and a frame that is lost, discarded or rejected does not use up
a turn. A block frame, or a packet with kind 4 in its header, takes its
slot at its first beat. If the block still in that slot has not
finished being read by the forward transform, the whole new frame is
lost. A lost frame is dropped at its ``tlast`` and flagged (see Flags and losses).
A packet with kind 4 takes its slot whatever its length field, so one
that finds its slot held is lost, not rejected, and damages an open
sequence.

Output blocks
-------------

Egress sends symbols 0 to 223 of each accepted data block as 112 beats,
with ``m_axis_tlast`` on beat 111 (symbols 222 and 223).
``m_axis_tuser`` holds the block's flags on every one of its beats.
Output blocks come in the order of their data blocks and never
interleave. The beats of one block normally fill consecutive cycles, but
``m_axis_tvalid`` can fall between two beats of a block when an inverse
transform write-back takes the bank that egress reads (Microarchitecture,
Scheduler). A checker must therefore accept gaps inside a block.
While ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tuser`` are zero, inside a block as well as between blocks.

Training blocks and reference packets produce no output, and neither
does a frame that was lost, discarded or rejected. The count of output
blocks therefore tells a checker how many data blocks were accepted, and
``m_axis_tuser[1]`` tells the demapper where a gap in the input was.

Numeric formats
---------------

The testbench compares every output symbol bit for bit with the model.
What follows is the behaviour that a port-level check needs, and the
exact arithmetic is in Microarchitecture, Numeric formats.

Both transforms use block floating point. Before each of its four
passes, every value of the block is shifted right by 0 to 4 bits with
rounding. The shift of a pass depends on the largest part at its input,
and it is 0 when that part is below 4,096. The shifts add up to the
block's exponent, and no pass saturates on legal input. The inverse
transform always uses shift 0 in its first pass, because the equalizer
saturates its output to 13 bits.

For a training sequence of N blocks, the estimator multiplies each
block's spectrum by the reference, aligns every block to the largest
block exponent of the sequence, and averages. The weight of an occupied
bin is the MMSE weight conj(H) / (\|H\|\ :sup:`2` + v), held as a 16-bit
complex value that saturates, with one exponent for the whole
sequence. A bin whose mask bit is 0 gets weight zero. A strong bin keeps
about ten significant bits, and a bin 30 dB weaker still fits before it
saturates.

Egress scales every result by the weight exponent and the forward and
inverse block exponents, so a unit channel returns symbols at the level
at which they were sent, and it saturates each part to 16 bits. A data
block equalized without valid weights comes out as 112 beats of zero
symbols with ``m_axis_tuser[0]`` clear.

Configuration
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 15 45

   * - Register or flag
     - Set by
     - After reset
     - Takes effect
   * - mask
     - mask packet
     - all bins 0
     - when applied (below), for the weight steps of later sequence ends
   * - noise variance v
     - noise packet
     - 16
     - when applied, for the weight steps of later sequence ends
   * - log2 N
     - training-count packet
     - 0
     - when applied, read as a sequence's first block is reached
   * - reference
     - reference packet
     - not held
     - when the estimator reaches the reference in block order
   * - mask-applied
     - applying a mask
     - 0
     - needed for weights to be written
   * - noise-applied
     - applying a noise value
     - 0
     - needed for weights to be written
   * - reference-valid
     - copying a reference
     - 0
     - needed for weights to be written
   * - weights-valid
     - a sequence decided with its weights written
     - 0
     - read by each data block's equalization

A valid mask, noise or training-count packet is held as a pending value
with a tag, the number of blocks accepted before its ``tlast``. The
pending value is applied when the estimator has retired that many
blocks, and it is then cleared. A mask or noise value also waits while
the weights of a sequence are being written. As a result, a packet acts
on every block accepted after it and on no block accepted before it,
however far the pipeline is behind. The order of packets for different
registers is free. A packet for a register that still has a pending
value is rejected and flagged, and the pending value stays as it was, so
a host that sends two packets for one register must leave the time
given below between them.

A reference packet travels through the forward transform like a block,
with its arithmetic bypassed, and the estimator copies it into the
reference memory when it reaches it in block order. Training blocks
accepted before the reference are estimated with the old reference, and
those accepted after it with the new one. The copy sets
reference-valid.

Here is an example after reset. The host sends a mask, a noise value, a
training count of N = 2 and a reference, then two training blocks and
then data. The three small packets have tag 0 and apply at once. The
reference is block 0, the training blocks are blocks 1 and 2, and the
first data block is block 3. The sequence ends at block 2 with every
flag set, so its weights are written, and block 3 is the first output
block with ``m_axis_tuser[0]`` set.

Longest pending time
~~~~~~~~~~~~~~~~~~~~

A pending value waits until the estimator has retired every block
accepted before its packet. In normal operation that is short. A lone
data block, for instance, is retired 376 cycles after its last beat, and
a packet that follows it applies then. A packet is checked in the cycle
after its ``tlast``, after any value applied in that cycle, so a second
packet for the register is accepted from a ``tlast`` 375 cycles after
the block's last beat. The bound below is for the worst case, and it is
the time a host must allow before it sends a second packet for the same
register.

We first bound how many accepted blocks can be waiting for the
estimator. Let r be the oldest block not yet retired. Block r+2 can
start forward pass 1 only after r's forward result has been read for the
last time. For a training block that ends a sequence, that read comes
before r is retired, while r waits for its sequence to be decided. Block r+3
needs r+1's result to have been read, and r+1 is not reached before r
is retired, so r+3 stops after pass 0. Block r+4 can finish pass 0, r+5
waits in capture for the last pass-3 read of r+3, and r+6 holds the
other capture slot. Block r+7 would need r+5's capture slot and is lost.
At most seven accepted blocks are therefore waiting: r, two finished
forward results (r+1, r+2), two blocks after pass 0 (r+3, r+4) and two
in capture (r+5, r+6).

Next, the time that each stage can take, with the pipeline constants of
Microarchitecture, Cycles and pipeline constants. The estimator's step
lane issues at most one step every four cycles, 64 steps a block, so a
training block costs it 268 cycles (252 + EST_ACC_DELAY 15 + 1). The 64
weight steps of a sequence run in the weight lane after the sequence end
has retired. They take 288 cycles (252 + EST_WEIGHT_DELAY 33 + 1, and two
more before the next decision), and up to 384 more when their reads are
refused: by the accumulator writes of at most two blocks, each of which
costs the lane two cycles (2 × 64 × 2), and by the equalizer reads of at
most two data blocks (2 × 64). That is 672 cycles for a weight pass. A
sequence end is decided only after the previous weight pass and after
earlier data blocks have read their weights, which can take 674 cycles:
the inverse passes 1 to
3 of the data block two ahead (3 × 81), the egress reads that they wait
for (111), the inverse first pass of two data blocks (64 + 128), and
forward write-backs that refuse those reads (128). The second of those
first passes can take 128 cycles, because it shares the inverse
engine's completions with passes 1 to 3 of the first under the
completion rule of Microarchitecture, Scheduler, Priority.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Term
     - Cycles
     - Derivation
   * - newest block through the forward transform
     - 375
     - 144 to the last write-back of its first pass (CAP_DELAY 3, one
       cycle, 128 reads, L_FWD + 1 = 13), then three passes of 77 (one
       cycle, 64 reads, 13)
   * - blocks ahead of it in the forward transform
     - 1,920
     - at most six, at the planned interval of 320 cycles
   * - estimator work and sequence-end waits
     - 6,459
     - worst order of the seven blocks, training and data alternating
       from r on with N = 1: four sequence ends at 268 + 672 + 674,
       three data blocks at 1
   * - estimator reads refused
     - 1,472
     - forward passes 1 and 3 write the forward result banks for 64
       cycles each (7 × 128), and the inverse first pass reads them for
       64 cycles per data block, the seven and two before them (9 × 64)
   * - accumulate steps refused by weight writes
     - 256
     - one cycle per weight step, four sequences (4 × 64)
   * - the last weight pass, which a mask or noise value waits for
     - 672
     - as above
   * - total
     - 11,154
     -

The bound adds the worst case of every stage as if nothing overlapped,
so it is far above what a real stream reaches. We round it to 11,200
cycles (10.6 µs). A pending value is applied within 11,200 cycles of its
packet's ``tlast``, and a second packet for the same register sent later
than that is never rejected for a pending value. The testbench checks
the effect of every rejection and every applied value at the ports
against the model, but no run measures this bound.

Training sequences
------------------

A training sequence is a run of training blocks in block order. Its
length N is the training count applied when the estimator reaches its
first block, and it ends at its Nth training block. The estimator
accumulates each block with the reference held at that point. At the
end of the sequence the estimator first waits until every earlier data
block has been read by the inverse transform's first pass and the
weights of the sequence before are written, and then the sequence has
one of three outcomes.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Outcome
     - When
     - Result
   * - written
     - reference-valid, mask-applied and noise-applied are set and the
       sequence is not damaged
     - new weights, weights-valid set
   * - withheld
     - any of those flags is clear, or the sequence is damaged
     - old weights and weights-valid kept, loss flagged
   * - abandoned
     - a data block is reached before the Nth training block
     - old weights and weights-valid kept, loss flagged on that data
       block

A sequence is damaged when a block frame or reference packet was lost
or discarded just before one of its blocks, that is, after the block
accepted before that one. A reference reached while the sequence is open
damages it too. A rejected packet, a reference packet among them, does
not damage a sequence. For
example, take N = 4 with the third training block cut short by an early
``tlast``. The three blocks that remain are one short of the count, so a
data block that comes next abandons the sequence, keeps the old weights
and shows ``m_axis_tuser[1]``. If one more training block comes instead,
the sequence ends with it, but it is damaged and its weights are
withheld.

A data block accepted after the Nth training block is equalized only
after the sequence has ended, and with its weights if they were
written. A data block is never held by a sequence that will not end,
because every sequence ends as written, withheld or abandoned. Reset
closes an open sequence without any outcome.

Flags and losses
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``m_axis_tuser``
     - Meaning
   * - bit 0
     - weights-valid as it stood when the inverse transform's first pass
       of this block began. When it is 0, every symbol of the block is
       zero.
   * - bit 1
     - at least one event of the loss table came, in input order, after
       the previous accepted data block and no later than this block

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Event
     - Cause
     - Flag goes on
   * - frame discarded
     - a block whose ``tlast`` comes before or after its 128th beat
       (beats past the 128th are not written)
     - the next accepted data block
   * - frame lost
     - its capture slot was still in use at its first beat, or one of
       its beats found its capture queue full
     - the next accepted data block
   * - packet rejected
     - unknown kind, length field not the kind's, ``tlast`` not on the
       last payload beat, or a pending value for its register
     - the next accepted data block
   * - sequence withheld
     - see Training sequences
     - the next data block after the sequence
   * - sequence abandoned
     - see Training sequences
     - the data block that abandoned it

Capture attaches the first three events to the next data block that it
accepts, and the estimator attaches the last two to the next data block
that it retires. Bit 1 is therefore never set on a block that came
before its event in the input. Several events before one data block set
the flag once.

Reset
-----

``rst_n`` is synchronous and active low. Every unit sees it through two
registers, so all units enter and leave reset in the same cycle.

* If ``rst_n`` is low in cycle n, every unit is in reset in cycle n+2,
  and ``m_axis_tvalid`` is low from cycle n+3 on. An output block that is
  in progress stops there without its ``tlast``.
* If ``rst_n`` is first sampled high in cycle m, every unit leaves reset
  in cycle m+2. That cycle is the end of reset, cycle 0. A beat in cycle
  0 is accepted and starts a frame, while beats in cycles n to m+1 are
  ignored.
* ``rst_n`` must be low for at least two consecutive cycles.

Reset drops every frame in progress and every block whose last output
beat has not been sent by cycle n+2. It also sets the following.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State
     - After reset
   * - frames, capture queues, capture slots
     - empty, the next beat starts a frame
   * - block numbers and pending values
     - 0, none pending
   * - loss state
     - clear, so the first output block shows only later events
   * - reference-valid, mask-applied, noise-applied, weights-valid
     - 0
   * - mask, v, log2 N
     - all bins 0, 16, 0
   * - weight exponents
     - e_acc = 0, F = 10

Memory contents and datapath registers are not reset. No output depends
on them before they are written, because weights-valid and
reference-valid stay clear until a new reference and a new training
sequence have written them. All four ``m_axis`` outputs are 0 from
cycle n+3 until the first output beat after reset.

Throughput and latency
----------------------

The design accepts one block every 320 cycles, sustained. That is 128
input beats and 112 output beats in every 320 cycles, or 0.85 GS/s at
943 ps. The front end leaves at least one idle cycle between two beats.
With that spacing a capture write waits at most four cycles and no
capture queue fills. A reference packet counts as one block of this
rate, and a mask, noise or training-count packet takes only its own
beats and may come between two blocks of a line-rate stream, which keep
their 320-cycle average.

Any mix of data blocks, training blocks and references at this rate is
taken without loss, with training sequences of any length and as often
as the host likes. The rate is specified at exactly one block every 320
cycles on average. The margin above it is small (a training block at
line rate takes the estimator about 312 cycles), so a front end that
sends more than 128 beats in 320 cycles on average can lose blocks.

The block interval is the mean spacing of the last beats of output
blocks. The ``workload`` run measures it over the longest run of data
frames that follow one another with no other frame and no reset between
them. It leaves out the first ten output blocks of that run, while the
pipeline fills, and the last two, which drain early once the input
stops. The interval must not exceed 320 cycles. The workload run sends
a training sequence of four (ECO revision: two) at line rate and then 18
data blocks at line rate. On other streams the latency changes while
the pipeline fills, so the same window can read above 320 although no
block is lost. From an idle pipeline, for example, the latency climbs
from about 850 to 1,300 cycles over the first 20 blocks, and the window
over 18 blocks reads 335.6 cycles.

Latency is counted from the cycle of a data block's last input beat to
the cycle of its last output beat. Without contention, that is with no
other block in the pipeline, it is at most 960 cycles. The ``latency``
run measures it on lone data blocks. At line rate the pipeline is full
and the latency is longer, about 1,330 cycles, and it is held by the
block interval rather than by the 960-cycle limit. Specification,
Throughput and latency derives both figures.

Where requests meet
-------------------

This table gives the outcome wherever two requests can meet on one
address or resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Address or resource
     - Requests
     - Outcome
   * - capture bank port
     - capture write, forward first-pass read
     - The read wins and the beat waits in its bank's two-entry queue,
       in arrival order. The two never touch the same word, because
       the read is of a block whose writes have all been granted. With
       at least one idle cycle between beats the queue never fills. A
       beat that finds its queue full is lost, and so is its frame.
       The ECO revision ``albite_fde_eco`` has its own rule here (Change
       order).
   * - capture slot
     - a new frame, the block still in the slot
     - The block keeps the slot until its first pass has read it, and
       the new frame is lost whole.
   * - reference memory
     - reference copy, estimator reads
     - Block order. Training blocks before the reference use the old
       values and those after it the new ones. A copy while a sequence
       is open damages the sequence.
   * - estimate memory, accumulator words
     - accumulate read and write, equalizer reads of the weight words
     - Different words. On the bank port the estimator's reserved
       writes go first, then the equalizer, then the weight reads, then
       the accumulate reads. Values never depend on this order.
   * - estimate memory, accumulator words
     - weight reads of one sequence, accumulate writes of the next
     - The next sequence writes an accumulator word only after the
       weight step of that word has read it.
   * - estimate memory, weight words
     - weight writes, equalizer reads
     - A sequence end waits for every earlier data block's last
       equalizer read. A later data block reads each weight word only
       after it is written, so each data block uses one set of weights
       throughout.
   * - training, then data
     - a data block after the Nth training block
     - The data block waits for the sequence's end and uses its weights
       if they were written. A data block inside a sequence abandons it.
   * - configuration, blocks
     - a packet between blocks j-1 and j
     - Applied after block j-1 is retired, a training count before block
       j is reached and a mask or noise value before any sequence end
       from block j on is decided, whatever the pipeline's state.
   * - one configuration register
     - a second packet while the first is pending
     - The second is rejected and flagged, and the first is kept.
       Packets for different registers are independent.
   * - forward result
     - the reader of block j, forward pass 1 of block j+2
     - Block j+2 waits until block j's result has been read for the
       last time.
   * - inverse result
     - egress of data block d, inverse pass 1 of data block d+2
     - Data block d+2 waits until egress has read d.
   * - output stream
     - two output blocks
     - Block order. Egress of a data block starts after the previous one
       is done.
   * - any memory in one cycle
     - several requests
     - Fixed priority (Microarchitecture, Scheduler). It decides only
       when each access happens, and the rules above fix which data
       every access sees.
   * - everything
     - reset
     - Reset wins, as given under Reset.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Behaviour
   * - functional
     - 0
     - 0
     - ``clk`` runs the design, everything on this page applies
   * - scan
     - 1
     - 1 to shift, 0 to capture
     - ``scan_clk`` runs the 16 chains, ``s_axis`` and ``m_axis`` are
       ignored

Every flop is on one of the 16 chains, and the memories are not. Scan
shift leaves random values in every flop and memory, so after leaving
scan mode the host must apply a reset and then a mask, a noise value, a
reference and a training sequence before ``m_axis_tuser[0]`` is set
again.

Change order
------------

The ECO revision ``albite_fde_eco`` is made for the front end's next
stepping, which sends blocks back to back. It differs from the base
revision in one rule, at the capture bank port, and everything else on
this page holds for both revisions. The model with ``change_order=True``
is the reference for the ECO revision, and its testbench cases are in
``tests/cases_eco``.

Capture bank port in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each capture bank has a two-bit wait count, the number of cycles in
which the present head of its queue was refused. Only a forward
first-pass read can refuse a capture write. In a cycle in which the head
and the read ask for the same bank, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Wait count of the head
     - Outcome in that cycle
   * - 0 or 1
     - The read wins, as in the base revision, and the count goes up by one.
   * - 2
     - The write wins and the count goes back to 0. The read is refused
       and asked again in the next cycle with the same block, unit, step
       and address. The engine's other lane is not affected, but the
       refused step cannot complete the unit in that cycle.

A head that its bank is free for is written at once. The count goes to 0
whenever a head is written, and it never passes 2 in operation. Reset
clears both counts with the rest of the control state. Scan shift can
leave any value in them, including 3, and the reset that must follow
shift clears it.

The two counts are never nonzero together, because forward pass 0 reads
one bank a cycle. The read and the write never touch the same word.

Forward pass 0 reads one bank at most two cycles running (Microarchitecture,
Units of work), so a head whose count has reached 2 finds its bank free
in the next cycle and is written under the base rule. The write never has
to win, and the ECO revision gives the same outputs as the base revision
for every input. It keeps the rule, as the change order asks for it.

Bursts in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst is one or two data blocks sent at one beat a cycle, two blocks
back to back forming a pair. A block that is not sent as a burst is
evenly spaced: it has at least one idle cycle between beats. The ECO
revision takes bursts without loss when the input keeps the rules
below. They are an input rule that the front end's owners must approve.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Rule
     - Limit
   * - longest burst
     - two blocks, 256 beats. A third block back to back finds its slot
       held and is lost.
   * - after a burst
     - at least 192 idle cycles after one block and 384 after a pair, so
       the average stays at 320 cycles a block
   * - training blocks, reference and configuration packets
     - evenly spaced, as in the base revision
   * - from the last beat of an evenly spaced block (training, data or
       reference) to the first beat of a burst
     - at least 8 cycles

The second block of a pair takes the slot of the block before the pair,
which forward pass 0 may still be reading a few cycles after that
block's last beat. In the model a pair 3 cycles after an evenly spaced
block lost a block in 40 of 200 random streams, and none lost anything
with 4 cycles or more. The ``training_gap`` and ``short_training_gap``
cases send pairs 2 and 1 cycles after the last beat of a sequence of
four: the first stream loses nothing, the second the second block of
its first pair.

Specification
=============

albite_fde is the receive equalizer of one stream of an E-band backhaul
modem. The chip carries four of them, one for each stream of a
dual-polarized 2x2 line-of-sight MIMO link. Each one serves its stream
over two 250-MHz channels up to 250 MHz apart, or over either channel
alone. It transforms each 256-sample block to the frequency domain,
multiplies every occupied bin by an MMSE weight, transforms back, drops
the 32-symbol unique word and sends 224 symbols to the demapper. The two
channels and the gap between them fall inside one 256-point transform,
so bonding is only a matter of the bin mask.

The design accepts one block every 320 cycles of a 943-ps clock (0.85
GS/s). It is flat, in ASAP7, with 13 single-port SRAMs and about 50,000
cells. What the ports do is specified in Interface, and the rules for
every cycle in Microarchitecture. Figures marked as the plan's
estimates stand until the run named beside them replaces them.

Data flow
---------

Capture decodes each beat. It writes block samples into one of two
capture slots and keeps mask, noise and training-count values as
pending configuration. The forward engine runs a 256-point radix-4
transform with block floating point over four passes, the first reading
capture and the others working between its two bank pairs. For a
training block the estimator multiplies the spectrum by the stored
reference and accumulates it, and at the end of a training sequence it
computes the weights. For a data block the inverse engine reads the
forward result straight through the equalizer in its first pass, so the
spectrum is never copied. Egress reads the inverse result in natural
order, scales it and sends two symbols a beat. ``sched`` grants every
SRAM access in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 16 14

   * - Unit
     - Module
     - Job
     - Rate
     - Cells (plan's estimate)
   * - capture
     - ``capture``
     - beat and packet decode, pending configuration, capture writes
     - 1 beat a cycle at most
     - 2,500
   * - forward engine
     - ``fft_engine`` as ``u_fwd``
     - 256-point radix-4 DIF transform, block floating point
     - 1 butterfly (4 samples) a cycle
     - 14,000
   * - estimator
     - ``estimator``
     - Y × R, average over N blocks, MMSE weights, gap bins zero
     - 1 step (4 bins) every 4 cycles
     - 9,000
   * - equalizer
     - ``equalizer``
     - W × Y on the inverse engine's first-pass input
     - 4 bins a cycle
     - 10,000
   * - inverse engine
     - ``fft_engine`` as ``u_inv``
     - the same engine, with conjugation at input and output
     - 1 butterfly a cycle
     - 14,000
   * - egress
     - ``egress``
     - unique-word drop, exponent alignment, saturation
     - 2 beats every 2 cycles
     - 1,500
   * - scheduler
     - ``sched``
     - grants of all 13 SRAMs
     - every cycle
     - 2,500

The estimates add up to 53,500 cells at synthesis, and layout will add
2,000 to 4,000 hold buffers on SRAM inputs. ``SAMPLES_PER_CYCLE`` sets
the butterfly and equalizer width and is 4. The statement of work
allows 2 at half the throughput, but at 2 each engine would need 512
cycles a block against 320, and the latency would be about 1,216 cycles
against 960, so 2 is not a usable setting. If the first synthesis is far
from 50,000 cells, we correct the planned size rather than the
parameter. The first synthesis gave N cells (see the run record).

Clocks and modes
----------------

There is one functional clock domain. ``clk`` and ``scan_clk`` meet in a
clock mux (``clock_mux``, a wrapper around a kit cell) selected by
``scan_mode``, and one clock tree is built from its output.

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 42

   * - Mode
     - Constraints
     - Clock
     - Case analysis
   * - ``func``
     - functional
     - ``clk``, 943 ps
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - scan shift and capture
     - ``scan_clk``, 10 ns
     - ``scan_mode`` = 1, ``scan_en`` free

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with
``scan_en`` as their test enable. The estimator, the equalizer and the
datapath of each engine have their own gate. Gates cover datapath
registers only. Control state stays on the ungated clock, because a
unit whose gate is closed during reset would otherwise come out of reset
unknown.

Reset
-----

``rst_n`` is synchronous, active low, and timed like data at 40% of the
period. It is registered once at the south edge and once more in every
unit, so every unit enters and leaves reset in the same cycle, two
cycles after ``rst_n`` changes. The minimum assertion is two cycles.
Reset clears control state, counters, valid bits, pending configuration
and the flags, and sets the noise variance to its non-zero floor.
SRAM contents and datapath registers are not reset, and no output
depends on them before they are written. Interface, Reset gives the
cycle-by-cycle behaviour at the ports.

Memories
--------

Every memory is a single-port fakeram7 macro behind a wrapper
(``sram_128x64``, ``sram_256x32``). Load counts accesses against the 320
slots of one block period for each bank.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 30 14

   * - Instance
     - Macro
     - Contents
     - Requestors, highest priority first
     - Load (plan's estimate)
   * - ``cap0``, ``cap1``
     - 128x64
     - two slots, a block or a reference each, even and odd beats
     - forward pass-0 read, capture write
     - 40%
   * - ``fe0``, ``fe1``
     - 128x64
     - forward pair A, two blocks
     - reserved write-back, forward pass read
     - 80%
   * - ``fe2``, ``fe3``
     - 128x64
     - forward pair B, two blocks, holds the result
     - reserved write-back, inverse pass-0 read, estimator read, forward
       pass read
     - 80%
   * - ``ie0``, ``ie1``
     - 128x64
     - inverse pair A
     - reserved write-back, inverse pass read
     - 80%
   * - ``ie2``, ``ie3``
     - 128x64
     - inverse pair B, holds the result
     - reserved write-back, egress read, inverse pass read
     - 78%
   * - ``est0``, ``est1``
     - 128x64
     - even and odd bins, estimate and weight, bins b and b+128 in one
       word
     - reserved estimator write, equalizer read, estimator read
     - 60% in training, 20% for data
   * - ``ref_ram``
     - 256x32
     - training reference, one bin a word
     - reserved copy write and accumulate read, estimator read
     - 80% in training

Pair A of the forward engine sees the pass-0 write, pass-1 read, pass-2
write and pass-3 read, 128 words each, which is 256 accesses per bank
and 80%. Pair B sees the pass-1 write, pass-2 read, pass-3 write and the
downstream read. Inverse pair B has the 112-word egress read in place
of the downstream read. The equalizer's four weights a cycle come from
one word of each ``est`` bank, because the inverse first pass takes
butterflies in pairs (n, n+1) and each word holds two bins of one
butterfly. The model's bank-occupancy report gave N for the busiest bank
(see the run record).

Scheduler
---------

``sched`` is one module and the hardest unit. In every cycle it checks
which banks are reserved and which passes may run, resolves a fixed
priority for each bank and updates its state, all within the cycle.
The address sequences of the engine passes, the estimator, the
equalizer and egress are generated inside ``sched``, so the grant loop
never leaves the module. Units get their read data with a fixed latency
and a tag.

A write-back is reserved when its read is granted, so it is never
refused, and it takes its bank from every read in that cycle. Block
floating point scales a pass by the largest output of the pass before
it, so within one block a pass starts only after the previous pass has
written its last result. The overlap is between blocks. The capture
rule of this revision grants a capture write only in a cycle in which
forward pass 0 does not read that bank, and each capture bank has a
two-entry queue. The exact rules, with the order between units, are in
Microarchitecture, Scheduler and Microarchitecture, Ordering and
hazards.

Throughput and latency
----------------------

Each engine needs 256 butterfly cycles a block (four passes of 64) out
of 320. Pass 0 of the forward engine reads one capture word a cycle, so
it takes 128 cycles and uses every other butterfly slot, and the other
slots carry the later passes of the block before. The static schedule
puts pass 0 of block k+1 beside pass 2 of block k, and pass 1 of k+1
beside pass 3 of k, which closes for a butterfly pipeline depth of up
to 64. The input brings 128 beats in 320 cycles, with at least one idle
cycle between beats, so a capture write waits at most four cycles.

The estimator takes one step every four cycles, because an accumulate
step reads four reference bins from the one ``ref_ram`` port. A training
block costs it 268 cycles, and the weight steps at the end of a sequence
another 286. A sequence of N blocks therefore needs 268 N + 286
estimator cycles against 320 N cycles of input. That keeps pace for N =
8 (2,430 against 2,560) and falls behind by 286 - 52 N cycles for
shorter sequences (234 for N = 1). The estimator makes up the lag on the
data blocks that follow, which cost it one cycle each, but training
sequences shorter than 8 blocks sent back to back cannot be sustained
at the line rate. These figures are estimates. The ``workload`` run
measured a block interval of N cycles (see the run record).

For a lone data block, whose last beat is in cycle 0, the constants of
Microarchitecture, Cycles and pipeline constants give the following
estimate.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Step
     - Cycles
     - From
   * - last capture write granted
     - 3
     - CAP_DELAY 3
   * - forward pass 0, 128 reads
     - 4 to 131
     - one cycle later
   * - last pass-0 write-back
     - 146
     - L_FWD + 1 = 15
   * - forward passes 1 to 3, 79 cycles each
     - 147 to 383
     - one cycle, 64 reads, 15
   * - the estimator retires the block
     - 384
     - one cycle
   * - inverse pass 0 through the equalizer, 64 reads
     - 385 to 448
     - one cycle later
   * - last inverse pass-0 write-back
     - 467
     - L_INV + 1 = 19
   * - inverse passes 1 to 3, 83 cycles each
     - 468 to 716
     - one cycle, 64 reads, 19
   * - egress, 56 steps every second cycle
     - 717 to 827
     - one cycle later
   * - last output beat
     - 835
     - EGRESS_DELAY + 1 = 8

The estimate is 835 cycles against the specification's 960, a margin of
125 cycles. The plan's first sum gave 730, with a pipeline depth of 12
and a shorter egress. Egress waits for the last write-back of inverse
pass 3 because the results are written out of order. The model gave N
cycles for a lone block, and the ``latency`` run measured N cycles (see
the run record).

Floorplan
---------

The die is a 1.5:1 rectangle with its long edge to the west, because
both streams enter and leave on that edge. The starting utilization is
52%, counting standard cells and macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - standard cells (plan's estimate)
     - 6,000 µm²
   * - twelve 128x64 macros, 12 × 16.72 × 21.6 µm
     - 4,333.8 µm²
   * - one 256x32 macro, 8.36 × 42 µm
     - 351.1 µm²
   * - total
     - 10,684.9 µm²
   * - core at 52%, 10,684.9 / 0.52
     - 20,548 µm²

With a height of 1.5 times the width, the width is the square root of
20,548 / 1.5, which is 117.0 µm, and the height is 175.6 µm. The macros
take 23% of the core. The core is rounded to the placement grid
(650 rows of 0.27 µm give 175.5 µm). The first synthesis
fixes the cell area, and the outline is frozen at RTL freeze. The
floorplan run set the core to N by N µm (see the run record).

Macro strip
~~~~~~~~~~~

The twelve 128x64 macros stand in a two-column strip along the east
edge, all in R0 so that their pins face west. The strip is 2 × 16.72 +
6 = 39.4 µm wide, a third of the core width, and six rows of 21.6 µm
take 129.6 µm of its height. The rows are spread over the height to sit
beside the units that use them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row, from the north
     - Inner column
     - Outer column
   * - 1
     - ``cap0``
     - ``cap1``
   * - 2
     - ``fe0``
     - ``fe1``
   * - 3
     - ``fe2``
     - ``fe3``
   * - 4
     - ``est0``
     - ``est1``
   * - 5
     - ``ie0``
     - ``ie1``
   * - 6
     - ``ie2``
     - ``ie3``

A 6-µm channel between the columns takes the outer macros' pins up to
M5 and across the inner column on M6. M5 and M7 run vertically, so M6
is the only horizontal signal layer that crosses the strip. Each outer
macro has 138 signal pins (64 data in, 64 data out, 7 address, write
enable, chip enable and clock), and a macro row offers 21.6 / 0.064 =
337 M6 tracks, so the crossing uses 41% of them. ``ref_ram`` (8.36 by 42
µm) stands in the estimator region at mid height, at least 20 µm west
of the inner column. Placed against ``est0``'s pin face it would block
M1 to M4 over 42 µm and put 490 to 530 nets on about 492 usable M6
tracks. The global-route congestion map at the strip showed N overflow
(see the run record).

The logic fills the western two thirds in data-flow order from north to
south: capture and the forward engine, then the scheduler and the
estimator at mid height next to the strip, then the equalizer and the
inverse engine, then egress. The datapath folds back from the macros to
the egress pins, which is why the egress output registers stand at the
west edge.

Pins
~~~~

Both streams share the west edge as one group of 136 pins in the
receive spine's order, from the north: ``s_axis_tdata[0]`` to ``[63]``,
``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser[0]``,
``s_axis_tuser[1]``, then ``m_axis_tdata[0]`` to ``[63]``,
``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser[0]`` and
``m_axis_tuser[1]``. Ingress takes the northern half of the edge and
egress the southern half, at an average pitch of 175.6 / 136 = 1.29 µm.
Clock, reset and scan pins (37 in all) are on the south edge, with
``clk`` and ``scan_clk`` at the centre beside the clock mux and the
scan inputs and outputs spread along the edge. Signals use M1 to M7.

Clocking
--------

One tree is built from the clock mux output at the south centre. The
trunk uses a non-default routing rule with wider wire and spacing. The
SRAM clock pins are tapped about 30 ps ahead of the wrapper registers.
That adds 30 ps to the SRAM input hold margin and to the read paths,
and costs the short input paths 30 ps of setup, which they have to
spare. Clock gates stand at the root of their unit's datapath subtree,
and the control flops of every unit hang on the ungated clock.

Power
-----

M8 and M9 carry the power mesh, with straps down to the M1 and M2 rails
and a macro grid on M5 over the strip. Static IR drop is held to 2% per
rail. For the analysis each 128x64 macro draws 2.5 mW and the 256x32
macro 1 mW, which is 12 × 2.5 + 1 = 31 mW for the memories. The logic
power comes from the ``workload`` run's activity, which gave N mW (see the
run record).

Timing budget
-------------

The period is 943 ps at SS, 0.63 V and 100 °C, with 5% OCV and 28 ps of
setup uncertainty. Hold is checked at FF as well, with 8 ps of
uncertainty. The SRAMs have a typical view only, so we derate them by
10%. Their Liberty gives a clock-to-output of 218 ps (240 ps derated)
and 50 ps of setup and of hold on every input (55 ps derated).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - ingress
     - Every input bit is registered at the west edge. The input delay
       of 380 ps and 28 ps of uncertainty leave about 530 ps for the
       wire and the flop's setup.
   * - egress
     - Every output bit comes from a flop at the west edge. The output
       delay of 470 ps and 28 ps of uncertainty leave 445 ps for clock
       insertion, clock-to-output and the wire to the pin.
   * - arithmetic
     - A 16x16 multiply gets two register stages and a complex multiply
       three.
   * - long wires
     - A connection longer than about 60 µm has a flop at both ends and
       no logic between. The one exception is the grant nets of
       ``sched``.
   * - SRAM reads
     - Read data goes to a register in the wrapper before any wide
       logic. With the clock 30 ps early, it arrives about 210 ps after
       the register's clock edge.
   * - SRAM input hold
     - The inputs need 63 ps (55 ps derated and 8 ps of uncertainty). A
       wrapper register at the macro gives about 43 ps at FF, and the
       early SRAM clock adds 30 ps. The outer column's registers stand
       just west of the inner column, so about 25 µm of wire adds to
       their margin.
   * - grant loop
     - The grant nets run to about 114 µm, about 80 ps of wire to the
       farthest macro, budgeted inside the loop. The loop keeps 80 ps
       of slack at placement for the change order, so 943 - 28 - 80 -
       80 = 755 ps remain for clock-to-output, the priority logic, the
       state update and setup.

Placed slow-corner timing, with scan, clock gates, OCV and uncertainty,
must come within 5% of the period (47 ps) in the trial netlist. The
placement run gave a worst slack of N ps, and N ps on the grant loop
(see the run record). Hold at FF after the clock tree gave a worst slack
of N ps with N hold buffers (see the run record).

Test
----

Every flop is a scan flop on 16 balanced chains, stitched by location
after placement, and each chain ends on a flop near its ``scan_out``
pin. The clock gates pass the clock while ``scan_en`` is high, so every
flop shifts. Reset is synchronous, so shift needs no reset bypass. The
SRAMs are not scanned. Scan shift leaves random data in them, so leaving
the ``shift`` mode needs a reset and a full configuration before the
weights are valid again. Scan insertion gave N flops, at most N to a
chain (see the run record).

Change order readiness
----------------------

The change order makes a capture write that has waited two cycles win
over the forward pass-0 read, which then loses that slot. It adds a
two-bit wait count per capture bank, about 40 gates and four flops,
inside the grant loop. Macro placement, pins, the clock tree and the
power grid are frozen, and at most 300 instances may be added or moved.

We prepare for it in the base revision in four ways. The capture-grant
logic stays a small, named part of ``sched``. The placement density
around ``sched`` stays below 60%, so there is room for the new cells.
The grant loop keeps 80 ps of slack at placement. The ECO script hangs
the four new flops on existing clock leaves and splices them into the
nearest scan chain. The ECO is a script on the routed base database,
proven equivalent to the changed RTL and held to the same targets.

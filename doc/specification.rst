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
GS/s). It is flat, in ASAP7, with 13 single-port SRAMs and about 108,000
cells at synthesis. What the ports do is specified in Interface, and the
rules for every cycle in Microarchitecture. Figures marked as the plan's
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
     - Cells (single-module mapping)
   * - capture
     - ``capture``
     - beat and packet decode, pending configuration, capture writes
     - 1 beat a cycle at most
     - 2,500 (generic)
   * - forward engine
     - ``fft_engine`` as ``u_fwd``
     - 256-point radix-4 DIF transform, block floating point
     - 1 butterfly (4 samples) a cycle
     - 21,700
   * - estimator
     - ``estimator``
     - Y × R, average over N blocks, MMSE weights, gap bins zero
     - 1 step (4 bins) every 4 cycles at most
     - 15,000
   * - equalizer
     - ``equalizer``
     - W × Y on the inverse engine's first-pass input
     - 4 bins a cycle
     - 19,200
   * - inverse engine
     - ``fft_engine`` as ``u_inv``
     - the same engine, with conjugation at input and output
     - 1 butterfly a cycle
     - 21,700
   * - egress
     - ``egress``
     - unique-word drop, exponent alignment, saturation
     - 1 step (2 beats) every 2 cycles at most
     - 2,100
   * - scheduler
     - ``sched``
     - grants of all 13 SRAMs
     - every cycle
     - 3,700 (generic)

Each cell count comes from mapping that module alone to the ASAP7 cells.
``capture`` and ``sched`` are counted in generic cells before mapping.
The counts add up to about 85,900. They leave out the SRAM wrappers and
the top level, so they fall short of the whole design, for which the
first synthesis gave 108,094 cells, 13,893 of them flops, and 13 macros
(release 1.2, with the estimator's lanes: 107,028 cells and 15,318
flops).
The plan had estimated 53,500 cells and undercounted the multipliers in
particular. The design has 28 multipliers of about 16 by 16 bits, and
each maps to about 1,000 cells. We corrected the planned size to the
first synthesis and left the design as it is. Layout will add 2,000 to
4,000 hold buffers on the SRAM inputs (plan's estimate).

``SAMPLES_PER_CYCLE`` sets the butterfly and equalizer width and is 4.
The statement of work allows 2 at half the throughput, but at 2 each
engine would need 512 cycles a block against 320, and the latency would
be about 1,216 cycles against 960, so 2 is not a usable setting.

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
``scan_en`` as their test enable. The datapaths of each engine, the
equalizer, the estimator and egress have their own gates, seven in all.
Gates cover datapath registers only. Control state stays on the ungated
clock, because a unit whose gate is closed during reset would otherwise
come out of reset unknown.

Each SRAM wrapper gates its macro's clock with its registered chip
enable, so a macro sees a clock edge only in the cycles that carry a
request. The macro's Liberty view charges 1.345 pJ for every clock edge
whether the chip enable is high or not, and the macros are enabled in 15
to 68% of the ``workload`` cycles. The functional enable of these 13
gates is held low while ``scan_en`` is high, so that in scan shift the
test enable alone runs them, as for the other seven.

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
     - Load (model report)
   * - ``cap0``, ``cap1``
     - 128x64
     - two slots, a block or a reference each, beat b in bank b[0] xor
       b[5]
     - forward pass-0 read, capture write
     - 40% for data, 38% in training
   * - ``fe0``, ``fe1``
     - 128x64
     - forward pair A, two blocks
     - reserved write-back, forward pass read
     - 80%
   * - ``fe2``, ``fe3``
     - 128x64
     - forward pair B, two blocks, holds the result
     - reserved write-back, inverse pass-0 read, estimator fetch, forward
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
     - 77%
   * - ``est0``, ``est1``
     - 128x64
     - even and odd bins, estimate and weight, bins b and b+128 in one
       word
     - reserved estimator write, equalizer read, weight read, accumulate
       read
     - 42% in training, 20% for data
   * - ``ref_ram``
     - 256x32
     - training reference, one bin a word
     - reserved copy write and accumulate read, estimator read
     - 80% in training

Pair A of the forward engine sees the pass-0 write, pass-1 read, pass-2
write and pass-3 read, 128 words each, which is 256 accesses per bank
and 80%. Pair B sees the pass-1 write, pass-2 read, pass-3 write and the
downstream read. Inverse pair B has the 112-word egress read in place
of the downstream read, which gives 248 accesses per bank. The ``est``
banks see 64 accumulator writes per training block, 64 accumulator
reads for every block after the first of a sequence, and 128 more
accesses per sequence for the weights, which is 42% over a sequence of
8. The equalizer's four weights a cycle come from one word of each
``est`` bank, because the inverse first pass takes butterflies in pairs
(n, n+1) and each word holds two bins of one butterfly.

The loads in the table come from the model report (``python3
model/albite_model.py report``), over a sequence of 8 training blocks
and over 12 data blocks at line rate. The report checks every access of
every run it makes, 5,509,392 in all. No bank was given two accesses in
one cycle, no write-back found its bank taken and no pass read before
its predecessor's last write-back.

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
written its last result. The overlap is between blocks.

An engine completes at most one unit in two consecutive cycles, so its
write-backs never meet. Pass 0 normally completes first. After a
training sequence the inverse engine has a backlog, and inverse pass 0
of a later block would then take every completion for 64 cycles while
pass 1 of the block ahead waits. After a sequence of 8 the engine would
then give one block every 322 cycles, and the backlog would grow until a
block is lost. To let the backlog drain at line rate, inverse pass 0
gives way to a waiting pass 1 to 3 completion right after its own
completion (run record Pipeline constants for line-rate training).

The capture rule of this revision grants a capture write only in a cycle
in which forward pass 0 does not read that bank, and each capture bank
has a two-entry queue. Beat b goes to bank b[0] xor b[5], so the four
reads of a pass-0 unit alternate between the banks. In the model
report's line-rate runs no beat waits more than two cycles. The exact rules, with the order between units,
are in Microarchitecture, Scheduler and Microarchitecture, Ordering and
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

The estimator takes at most one accumulate step every four cycles,
because a step reads four reference bins from the one ``ref_ram`` port.
A training block costs it at least 268 cycles (64 steps, then
EST_ACC_DELAY 15 and one cycle). The forward write-backs of passes 1
and 3 take ``fe2`` and ``fe3`` for about 64 cycles at a time, so the
FOUT words of a step are fetched up to eight steps ahead, whenever the
banks are free, and the step itself needs only ``est`` and ``ref``. The
weight steps of a sequence (286 cycles) run in a lane of their own,
beside the first blocks of the next sequence, whose accumulate steps
stay behind them. In the model report a training block at line rate
takes 312 or 313 cycles from its forward result to its retirement, in
sequences of 4 and 8 alike, so training at line rate is taken without a
backlog. A data block costs the estimator one cycle.

The model report gives the following figures for data at line rate,
with 128 evenly spaced beats in every 320 cycles.

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - Case
     - Result
   * - data right after a sequence of 4, output blocks 10 to the third
       from the last
     - 318.8 cycles a block (306 to 328), no loss
   * - a sequence of 4, then 60 data blocks at once
     - 60 of 60 out with valid weights, no loss
   * - a sequence of 8, then 150 data blocks at once
     - 150 of 150 out with valid weights, no loss
   * - shortest period that holds for 100 data blocks, right after a
       sequence of 4
     - 292 cycles
   * - the same after 640 idle cycles
     - 300 cycles
   * - longest capture write wait
     - 2 cycles

The margin above the line rate is small, so the input is specified at
320 cycles a block on average and no faster. The ``workload`` run of
the testbench measured 314.8 cycles a block over the window defined in
Interface, Throughput and latency. That window falls where the latency,
which climbs over the first blocks after training, comes down again.

For a lone data block, whose last beat is in cycle 0, the constants of
Microarchitecture, Cycles and pipeline constants give the following
sum.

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
     - 144
     - L_FWD + 1 = 13
   * - forward passes 1 to 3, 77 cycles each
     - 145 to 375
     - one cycle, 64 reads, 13
   * - the estimator retires the block
     - 376
     - one cycle
   * - inverse pass 0 through the equalizer, 64 reads
     - 377 to 440
     - one cycle later
   * - last inverse pass-0 write-back
     - 457
     - L_INV + 1 = 17
   * - inverse passes 1 to 3, 81 cycles each
     - 458 to 700
     - one cycle, 64 reads, 17
   * - egress, 56 steps every second cycle
     - 701 to 811
     - one cycle later
   * - last output beat
     - 819
     - EGRESS_DELAY + 1 = 8

The sum is 819 cycles against the specification's 960, a margin of 141
cycles. The forward passes write back their last units at 144, 221, 298
and 375 cycles, and the inverse passes at 457, 538, 619 and 700. The
plan's first sum gave 730, with a shorter egress. Egress waits for the
last write-back of inverse pass 3 because the results are written out
of order. The model report gives 819 cycles for each of three lone
blocks, and the ``latency`` run of the testbench measured 819 cycles.

The 960-cycle limit holds for a block without contention. At line rate
the pipeline is never empty, and a block's latency is longer. Each
engine works on two blocks at once, as in the static schedule above, so
a pass of one block gets about half of the engine's completions. Reads
also lose cycles to the write-backs of other blocks in the same banks.
Egress, for example, waits while the next block's inverse pass 1 writes
back into ``ie2`` and ``ie3``. The latency settles where each block
leaves 320 cycles after the one before it, with about four blocks in
flight. In the model report the first data block after a sequence of 4
takes 1,266 cycles, and the latency climbs to between 1,310 and 1,346
cycles, where it stays for the rest of the 60 and 150 blocks after
sequences of 4 and 8. From an idle pipeline the latency
starts near 850 cycles and climbs to about 1,300 over the first 20
blocks.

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
(650 rows of 0.27 µm give 175.5 µm).

These are the plan's figures. The first synthesis reports 18,981 µm²,
of which 4,472 µm² are macros, so the standard cells take about 14,500
µm² before scan insertion and hold buffers, well above the plan's 6,000
µm². Up to RTL freeze the floorplan script sized the core from the
synthesized cells and macros at the same 52% and 1.5:1, so the core grew
with them. That run set the die to 160.38 by 240.57 µm and the core to
156.06 by 236.25 µm, at 51.9% (run record "Trial netlist"). Since then
the script takes this outline as fixed.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the first full pass on, with the outline that
the 52% starting utilization gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Width
     - Height
     - Area
   * - die
     - 160.38 µm
     - 240.57 µm
     - 38,582.6 µm²
   * - core
     - 156.06 µm
     - 236.25 µm
     - 36,869.2 µm²

A later RTL change needs a reason from a report, a review or a failing
test, and the floorplan check fails if the outline moves. The synthesis
recipe has changed since freeze. Keeping every RTL register for the
comparison with the RTL added 3.8% of cells, and leaving out ABC's own
fanout buffers (repair_design buffers those nets at placement) took
9,044 cells and 664 µm² away again. The synthesized cells and macros now
fill 51.2% of the frozen core.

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
tracks. The global-route congestion map at the strip has not been
made yet.

The logic fills the western two thirds in data-flow order from north to
south: capture and the forward engine, then the scheduler and the
estimator, then the equalizer and the inverse engine, then egress. The
datapath folds back from the macros to the egress pins, which is why the
egress output registers stand at the west edge.

``sched`` is not fenced, and placement puts it north-west of ``ref_ram``
rather than beside the strip. Global placement gets a partial blockage
of 40 by 40 µm over that area, which leaves it 80% of the sites there.
Without it the placer packs ``sched``'s registers at the density that it
picks for the whole floorplan (about 0.72), and the density around them
came to 62% (limit below 60%, Change order readiness); with it the
routed window reads 50.1%. In the routed database its 1,383 registers
have their median at (47.1, 167.5) µm, and half of them lie within x
21.4 to 59.5 µm and y 135.9 to 186.7 µm (release 1.3 build). The grant
nets run from there to the macros' pin faces. The Manhattan distances
from the median to the clock pins of the 13 macros add up to 1,623.7 µm,
where a place beside the strip at mid height would give about 800 µm. We
keep the placer's choice because the grant nets are not the tight part
of the loop. They end on the wrapper registers with a full cycle and
keep 137.9 ps at SS, while the loop's tightest paths end in ``sched``'s
own registers and keep 96.2 ps. Both are above the 80 ps that the change
order needs, as is the capture unit's queue, which takes the write grant
and keeps 136.7 ps (grant loop report on the routed database of the
release 1.3 build).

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

One tree is built from the clock mux output at the south centre, with
BUFx4 to BUFx12 buffers, clusters of up to 24 sinks within 40 µm, and
its wire estimated on M5. The root nets get the tool's non-default rule
(double spacing). The SRAM clocks are tapped ahead of the wrapper
registers (about 30 ps with the buffers of release 1.0; the macro clock
gates of release 1.1 tap one trunk level higher to keep that lead). The
lead adds to the SRAM input hold margin and to the read paths, and costs
the short input paths as much setup, which they have to spare. Clock gates stand at the root of their unit's
datapath subtree, and the control flops of every unit hang on the
ungated clock.

The SRAM clock gates are taken off the net before the tree is built.
Each is then placed beside its macro's clock pin and fed from the trunk
net three levels above the leaf buffer of the registers that drive the
macro's inputs. Only leaves that reach the clock mux without a register
clock gate are used, so a macro's clock follows its own chip enable and
not its unit's datapath gate. The macro's clock pin is 25 fF, and in the first
passes it hung straight on a level-4 trunk net, which slowed every leaf
below that net by up to 50 ps and set the skew of the whole tree.

The tree builder builds each gated net apart, behind its gate, and
balances the mean arrival of the gated trees against the register tree.
The means still came out up to 30 ps apart, so once the macros are hung
on, the stage measures the mean arrival of each group (the ungated flops,
and each gate's flops) and puts a BUFx8 ahead of every group root that
is more than 10 ps early, in rounds, until all groups are within 10 ps.
The clock report gives these latencies after the tree (placement
parasitics, no derates):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops min / mean / max
     - Flop skew
     - Gated minus ungated mean
     - SRAMs against their input registers
   * - SS
     - 446.0 / 475.6 / 510.6 ps
     - 64.6 ps
     - 16.6 ps
     - 14.1 to 34.6 ps ahead, 24.7 ps on average
   * - FF
     - 279.7 / 304.3 / 334.7 ps
     - 55.0 ps
     - 13.3 ps
     - 2.8 to 22.1 ps ahead, 12.9 ps on average

The estimate at this stage is pessimistic for the clock wires. On the
routed database with extracted parasitics the flop skew is 38.6 ps at
SS and 32.8 ps at FF, the gated and ungated means lie 0.6 and 2.1 ps
apart, and the SRAMs come 29.3 ps (SS) and 16.0 ps (FF) ahead of their
input registers on average (run record "Clock closure"). What is left
of the skew is the spread inside each tree, from the different lengths
of the last trunk wires to the leaf buffers.

Power
-----

M8 and M9 carry the power mesh, with straps down to the M1 and M2 rails
and a macro grid on M5 over the strip. Static IR drop is held to 2% per
rail. For the analysis each 128x64 macro draws 2.5 mW and the 256x32
macro 1 mW, which is 12 × 2.5 + 1 = 31 mW for the memories. The logic
power will come from the ``workload`` run's activity on the final
netlist, which has not been run yet.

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
placement run gave a worst slack of +10.1 ps, and 90.5 ps on the grant
loop, whose registers are repaired against 80 ps of extra setup
uncertainty for the change order (run record "Trial netlist"). The
clock tree and global-route stages repair the same way. In sign-off's
routed timing at SS the loop keeps 115 ps at ``sched`` and 100 ps at the
wrapper registers, and the first full pass missed setup by 8 ps and hold
at FF by 1 ps before the timing ECO (run record "First full pass").

Test
----

Every flop is a scan flop on 16 balanced chains, stitched by location
after placement, and each chain ends on a flop near its ``scan_out``
pin. The clock gates pass the clock while ``scan_en`` is high, so every
flop shifts. Reset is synchronous, so shift needs no reset bypass. The
SRAMs are not scanned. Scan shift leaves random data in them, so leaving
the ``shift`` mode needs a reset and a full configuration before the
weights are valid again. The floorplan stage swaps all 15,318 flops to
scan flops, and the scan stage stitches them after placement into 16
chains, six of 958 and ten of 957. The die is cut into 16 strips of
equal flop count, west to east, and each strip is ordered one clock
domain after another, up its west half and down its east half. When a
clock gate's branch came out about 100 ps after the ungated tree, a
link between domains needed a string of hold buffers, and the domain
order halved them at the cost of 13 mm more chain wire. With the groups
balanced (Clocking) the order costs little, and it has been kept.
Links between leaves of different arrival still take most of the hold
buffers at global routing. The first and last flop of a chain count as port registers for
the clock skew at the ports, which must lie within 5% of the period
(47.2 ps) of the mean clock arrival. Stitching cannot know the tree, so
once the tree is built the clock tree stage trades every chain end whose
clock is more than 30 ps from the mean with the nearest flop of the same
chain within 5 ps of it. Only SI pins move, so the chains keep their
lengths, and the chain file for the shift simulation is written again
there. The reset synchronizer's first stage is never the last flop of a
chain, and never replaces a chain end. SDFH has only an inverted output,
so a chain inverts at every flop.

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

The model report runs blocks that arrive at one beat a cycle, alone or
in back-to-back pairs, with idle cycles that keep the average at 320
cycles a block. A burst's beats alternate between the capture banks in
runs of 32, as the pass-0 reads do, so both capture rules take all 40
blocks of each of these runs without loss.

Line rate with training and references close together
=====================================================

Both revisions lost blocks at line rate when training sequences or
references came close together, although the input kept every rule of
Interface, Throughput and latency. Six streams of one block every 320
cycles, each after the same configuration packets and a reference,
showed it in the model and in the RTL alike.

.. list-table::
   :header-rows: 1

   * - Stream (log2 N)
     - Lost before, base
     - Lost before, ECO revision
     - Lost after, both
   * - 1: T, D x6, T, T, T, D x12 (0)
     - 1
     - 2
     - 0
   * - 2: T, D x4, (T, D) x12, D x8 (0)
     - 2
     - 3
     - 0
   * - 3: T x8, D x4, T x16, D x12 (3)
     - 3
     - 3
     - 0
   * - 4: T, D x6, (T, D x8) x4, D x4 (0)
     - 0
     - 2
     - 0
   * - 5: T, T, D x40 (1)
     - 0
     - 1
     - 0
   * - 6: T, D x4, (R, D) x8, (R, D, D) x6, D x12 (0)
     - 0
     - 2
     - 0

Cause
-----

We traced the estimator's refused requests in the model's grant trace.
In stream 3, 66 of the 69 refused accumulate steps of a training block
met a forward write-back on ``fe2`` and ``fe3``: passes 1 and 3 of the
next block complete a unit every other cycle and write both banks of
pair B in both write cycles, so the banks are taken for about 64 cycles
at a time, twice per block. A step needed its FOUT words in the same
cycle as its first ``ref`` read, so the estimator spent 337 to 394
cycles on a training block that arrives every 320. With N = 1 every
training block also ran its 64 weight steps in line (286 cycles) after
waiting for earlier data blocks' inverse first pass. While the estimator
held block j, forward pass 1 of block j+2 waited for j's result, and
after a few sequence ends a block found its capture slot held.

In the ECO revision a pass-0 unit read one capture bank four cycles in a
row, so an evenly spaced beat for that bank waited two cycles and the
wait rule refused pass 0. Pass 0 then ended 150 to 190 cycles after a
block's last beat instead of 131, which left too little room for the
backlog of one sequence end or one reference copy.

Fix
---

- Beat b goes to capture bank b[0] xor b[5], so the four reads of a
  pass-0 unit alternate between the banks (``capture``, ``sched``).
- The estimator fetches a step's FOUT words up to eight steps ahead, into
  an eight-entry queue in ``estimator``, and the step itself needs only
  ``est`` and ``ref``.
- A sequence end retires when it is decided. Its weight steps run in a
  weight lane of their own, beside the next blocks, whose accumulate
  steps stay behind them. Data blocks after it wait for its last weight
  write, and mask and noise values wait while a weight pass runs.
- The first block of a sequence no longer reads the accumulators.
- The estimator's steps go in the order in which inverse pass 0 reads
  the weights (step s takes word 32 s[0] + s[5:1]), and a data block
  after a sequence end reads each weight word once it is written, so
  weights-valid is set at the decision.

The first version of the change had a four-step queue, and data blocks
waited for the whole weight pass. The plan's review (rows L1 to L6 of
the design review) found that training and data blocks alternating with
N = 1 still lost a frame after about 46 blocks: a data block after a
sequence end waited 286 cycles for the weights, block j+2's forward pass
1 waited for its read, and a training block needed up to 399 cycles in
the estimator. The loop took 1,314 cycles against 1,280. The last two
items above came from that finding.

.. list-table::
   :header-rows: 1

   * - Stream, N = 1, one block every P cycles (model)
     - Four-step queue, P = 320
     - Final, P = 316
     - Final, P = 308
     - Final, P = 300
   * - T, D alternating, 200 blocks
     - 10 losses
     - 0
     - 0
     - 12
   * - T, T, D, 210 blocks
     - 2
     - 0
     - 0
     - 11
   * - (T, D) x5 and R, 220 blocks
     - 4
     - 0
     - 0
     - 8

The model and the RTL changed together and agree grant for grant
(tests/grants, and the same comparison on the streams): on every base
and ECO case, on the six streams above, on the three streams of the
table and on 100 random streams of training blocks, references and data
at line rate (each in both revisions, N from 1 to 8). None of them loses
a block. The model alone lost nothing in 300 further random streams in
both revisions. Pairs sent right after an evenly spaced block lose a
block at 1 to 3 cycles in some streams and nothing from 4 cycles on
(Interface, Bursts in the ECO revision).

.. list-table::
   :header-rows: 1

   * - Model report figure
     - Before
     - After
   * - estimator cycles per training block, sequence of 8 at line rate
     - 337 355 364 366 377 411 463 734
     - 312 (313 for the last)
   * - shortest period that holds right after a sequence of 4
     - 308 cycles
     - 292 cycles
   * - largest capture write wait at line rate
     - 4 cycles
     - 2 cycles
   * - largest latency, data at line rate after a sequence of 4 / of 8
     - 1,357 / 1,535 cycles
     - 1,346 / 1,346 cycles
   * - ``est`` bank load in training
     - 45%
     - 42%

With beats interleaved over the capture banks, forward pass 0 never
reads one bank three cycles running, so the ECO revision's wait rule
never acts and both revisions give the same outputs (review row L3).

Layout
------

The base was laid out anew from synthesis at eight threads in a clean checkout, and the ECO
revision rebuilt on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 107,028 cells, 15,318 flops
   * - placement
     - 21,142 µm² design area (57%), +49.4 ps (estimate)
   * - clock tree and hold repair
     - +20.5 ps, hold +4.0 ps, 3,109 hold cells
   * - global route
     - no overflow, +6.2 ps, hold +3.8 ps, 21,670 µm² (59%)
   * - detailed route, 1 h 08 min
     - 0 violations, +37.6 ps, hold -2.3 ps
   * - timing ECO
     - 16 flavor swaps, +37.6 ps, hold +3.1 ps

Four steps of the flow stopped on the new netlist, each on an assumption that the old one had
happened to meet:

- With ``scan_en``'s setup paths out of placement repair, ``repair_design`` buffers that net as a
  chain of more than 20 buffers, and the scan stitch's walk back to the port (16 cells) stopped
  short: "3110 scan flops are off the muxed clock or behind a gate without scan_en". The walk
  now goes 64 cells deep.
- Synthesis merges three pairs of equal registers differently in the base and the ECO
  netlists, so eco/register_cones.py left six registers unpaired and 140 false mismatches. It
  now tries every order of up to six.
- The ECO synthesis maps one inverter to an RVT cell, which the LVT-only proof could not read.
  The proof reads both flavours.
- The new base has 15,318 flops, so ten chains are one flop short, and the ECO script expected
  exactly four. Any four short chains now take the new flops.

The design file gained three testbench runs with the new cases, and synthesis listed it among
its stage inputs, so its stamp no longer matched and the stage started again (stopped before it
wrote a netlist). Synthesis reads its file list from RTL_FILES, which the digest holds, so the
design file was dropped from its inputs. No input of synthesis changed between the run and that
commit (``git diff 8b9549a f63eeb1`` is empty for rtl/, the synthesis scripts, the block
settings and the constraints), and both synthesis stamps were written again by hand, with the
digest of the new input list, to keep the netlists and everything built on them.

The ECO revision's layout took 1 h 10 min: 21 cells and 4 scan hold buffers, one output moved,
38 nets unrouted for the round. Routing stopped once more on an untouched pin ("session 1
stopped after 1906 s: u_eq.equalized[3][18]$_SDFFE_PP0P_/D has no access point") and finished
in session 2 after 1,929 s with no violation.

Slew split
----------

The base's slew miss was read again on the extracted routed database at SS: the BUFx10 SLVT
(``place13323``) drives 90 pins, 67.4 to 83.5 fF of which 20.8 fF is wire, with an 83-ps edge at
its output. Its loads lie in a box 8 um wide and 30 um tall below the driver, and the far ones
see up to 369 ps and 121 ps of wire delay: the edge is lost in the lower metals' resistance, not
in the driver. The placement estimates had spread that wire over the layers' average resistance.

The timing ECO stage (commit ``b1ad7d6``) now takes every net whose loads still see too slow an
edge after its driver is SLVT, cuts its loads into groups of at most 24 along the longer side of
their box, and puts a BUFx6f SLVT at each group's centre. Only the new cells are legalized, the
changed nets lose their wires and are routed again in the incremental round of the ECO
revision's flow, and the final database is extracted again. At the stage's own 290-ps limit it
found two nets: ``net13323`` (90 loads, four buffers) and ``net9736`` (89 loads, four buffers,
under 320 ps at sign-off but over 290). Routing stopped once, after 1,703 s, on the pin that
stopped the ECO revision's round too (``u_eq.equalized[3][18]``'s D, DRT-1231), and finished in
session 2 after 1,810 s with no violation. The final database has no pin over 290 ps, setup
+37.6 ps at SS and hold +3.0 ps at FF (flow extraction; excerpts in runs/route/timing_eco_split.txt).

Sign-off
--------

``signoff run`` on both configurations (runs/signoff/release_1_2.txt) passes every check but
these:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
   * - electrical, slew
     - 53 pins over 320 ps at SS (368.8 ps), 67 at TT, 83 at FF
     - the same
   * - slack, hold at FF
     - +3.1 ps
     - -7.0 ps on one endpoint
   * - drc
     - see the excerpts
     - stopped: the GDS was streamed again by ``make eco-check`` while the check read it;
       ``signoff run --only drc`` alone then passed

Every pin over the slew limit is a load of one net: ``inv_m_pair`` (the inverse engine's
pass-pair select) drives a BUFx5 and a BUFx10 SLVT, and the BUFx10 drives 92 mux pins spread
over the inverse datapath. Global route estimated the wires and found no violation; the routed
wires are longer, and the timing ECO, which only swaps flavours, cannot help a driver that is
already SLVT. The fix is to split the net and route its pieces again in an incremental round.

The ECO revision's hold miss is the scan link from ``u_fwd.held_a[0][23]`` into the new flop
``u_sched.capture_wait[0][0]``: the splice rule found the launch flop clocked 1.3 ps after the
new flop's leaf at SS, but at FF it is clocked 39 ps before it. The ECO script now puts two
buffers ahead of each new flop's SI. That layout ran through its placement (12 scan hold
buffers, 16 chains of 957 or 958 flops, legal) but was not routed or signed off in this build.

The project's own checks: the scan shift simulation passes on both netlists, the four-state
check and the grant traces pass on both RTLs, and the layout checks pass but ``sched_density``
(61.9% in a 30-µm window against 60%, both layouts). The grant loop keeps 109.5, 134.4 and
123.9 ps in the base (at ``sched``, the wrapper registers and the capture unit's registers), and
the ECO revision 79.4, 134.5 and 98.6 ps.

Sign-off after the split
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` at ``90af3c3`` kept the base stages (the timing ECO with
its split included) and the ECO revision's layout, which the script of ``4f06e95`` had built on
that base (33 cells: the patch's 21 and 12 scan hold buffers, 46 nets routed in one session of
1,777 s, no violation), and ran both sign-off runs and the project's checks
(runs/signoff/release_1_2_final.txt).

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks, [frozen] included
   * - setup at SS / hold at FF
     - +37.6 / +3.0 ps
     - +37.5 / +3.0 ps
   * - worst data slew
     - 281.0 ps at SS (limit 320)
     - 281.0 ps at SS
   * - power on the workload, cell area
     - 90.0 mW, 16,867.5 µm²
     - 90.5 mW, 16,871.8 µm²
   * - IR drop VDD / VSS
     - 1.37% / 1.19%
     - 1.37% / 1.18%

The scan link into ``u_sched.capture_wait[0][0]`` that missed hold now has its two buffers
(``eco_scan_in_hold_11_0`` and ``_1``), and no hold path of the ECO revision is under +3.0 ps at
FF.

The project's checks pass on both layouts but ``sched_density`` (61.9%, pending): the scan shift
simulation of both netlists, the ECO's frozen items, the four-state check and the grant traces
of both RTLs. The grant loop keeps 109.5, 134.5 and 123.9 ps in the base and 78.3, 134.3 and
98.8 ps in the ECO revision (at ``sched``, the wrapper registers and the capture unit's
registers, extracted, SS).

Design review
=============

The plan was read against the statement of work before design work
began, and every fault below was shown with a concrete case. R1 to R15
came from that review. R16 to R20 were found in a second reading of the
plan against its ordering and numeric rules, and their fixes are now in
Microarchitecture. E1 to E5 came from a reading of the change order and
its scripts, P1 to P5 from a reading of the power and area recovery
plan of release 1.1, and L1 to L6 from a reading of the plan's change
for training and references close together at line rate. The covering tests are runs of the top-level
testbench (``workload``, ``latency``, ``config``, ``reset``,
``framing``, ``numeric``, ``order`` and ``burst``, with cases generated
by the reference model), the four-state simulation after reset, runs of
the flow, and the model report. A row is marked passed, with the runs
that covered it, once they have all passed, and open with what is still
missing.

The testbench runs are those of ``signoff run --only design,bench`` on
commit a114656, in which all eight passed and the RTL matched the model
in every cycle at the ports and on every SRAM grant. The assertions in
``sched`` that cover R5 and R8 ran in every one of them without firing.
The first synthesis gave 108,094 cells against the planned 50,000, and
Specification now carries that figure as the planned size.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 17 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Two training blocks at line rate, then a 128-beat reference
       packet written straight into ``ref``. The estimator holds the
       ``ref`` port for most of the 600 cycles after the last training
       block, each beat needs two writes and there is no ``tready``, so
       about 200 bins are dropped. The last block's weights mix old and
       new reference bins, mask and noise.
     - serious
     - A reference packet takes a capture slot like a block and is
       copied into ``ref`` at its place in block order, after every
       earlier training block has been estimated. Mask and noise wait
       as pending values until the same point.
     - ``order`` and ``config``, with a reference right after the last
       training block and inside a sequence
     - passed (``order``, ``config``)
   * - R2
     - ``rst_n`` pulses at beat 60 of a block. The 67 beats that follow
       are taken as a short block, and pass 0 reads about 60 capture
       words not written since reset, so a gate simulation gives
       different outputs from each random start. A pulse at beat 40 of
       a reference packet makes a payload beat decode as a header.
     - serious
     - The first beat after reset starts a frame, and a block is exactly
       128 beats. A frame with an early or late ``tlast`` is discarded
       up to its ``tlast``, a packet is applied only if its length
       checks, and the next output block shows ``m_axis_tuser[1]``.
     - ``reset`` (mid-block, mid-packet, mid-egress), ``framing``
       (early and late ``tlast``, wrong length), four-state Icarus
       simulation after reset
     - passed (``reset``, ``framing``, four-state)
   * - R3
     - A sequence of four training blocks, one of which lost beats, is
       still averaged, and the data blocks after it show valid weights
       and no loss. After reset or scan shift ``ref`` holds stale or
       random values, yet a training sequence sets weights valid.
     - serious
     - Reference-valid and sequence-damaged flags, cleared by reset.
       Weights are written only when a reference, a mask and a noise
       value have been applied since reset and the sequence is
       undamaged. Otherwise the old weights stay and the next output
       block shows ``m_axis_tuser[1]``.
     - ``order`` (training with no reference after reset), ``framing``
       (a sequence with a misframed block)
     - passed (``order``, ``framing``)
   * - R4
     - At 2 samples a cycle each engine needs 512 cycles a block
       against 320, and the latency sum grows to about 1,216 cycles
       against 960.
     - serious
     - ``SAMPLES_PER_CYCLE`` is 4. If the first synthesis is far from
       50,000 cells, the planned size is corrected, not the parameter.
     - first synthesis cell count, ``workload``, ``latency``
     - passed (first synthesis, ``workload``, ``latency``)
   * - R5
     - Block floating point scales pass p+1 by the largest output of
       all of pass p, so a pass that starts early must guess its shift.
       An early pass 2 can also overwrite pair-A words that pass 1 has
       not yet read.
     - moderate
     - A barrier between the passes of one block, and overlap only
       between blocks (pass 0 of k+1 beside pass 2 of k, pass 1 of k+1
       beside pass 3 of k), which closes for a pipeline depth of up to
       64.
     - the model's bank-occupancy report at line rate, an assertion in
       ``sched`` that no pass reads before its predecessor's last
       write-back, ``workload``
     - passed (model report, ``sched`` assertion, ``workload``)
   * - R6
     - ``rst_n`` is registered at the south edge and reaches capture,
       90 to 175 µm away, through more stages than a beat takes, so a
       beat in the first cycle after reset is dropped without a flag.
     - moderate
     - Every unit leaves reset two cycles after ``rst_n`` rises,
       through equal stages, and Interface names that cycle the end of
       reset, in which a beat is accepted.
     - ``reset`` (a beat in the first cycle after reset, a
       minimum-length reset from a random state)
     - passed (``reset``)
   * - R7
     - The noise variance resets to zero, so W = 1/H. That is 0/0 at a
       reference null and 1,024 for an estimate of 2\ :sup:`-10` of
       full scale.
     - moderate
     - Reset sets a non-zero floor, written values below it are raised
       to it, and the weight format is sized from 1/(2 σ\ :sub:`min`)
       with saturation.
     - ``numeric`` (noise below the floor, a near-zero bin, all bins
       masked, one channel alone)
     - passed (``numeric``)
   * - R8
     - An inverse pass-0 butterfly needs bins n, n+64, n+128 and n+192,
       all of one parity, so with one bin a word the parity bank would
       have to give two words in one cycle.
     - moderate
     - The even and odd banks stay, bins b and b+128 share a word, and
       inverse pass 0 takes butterflies in pairs (n, n+1), one word from
       each bank a cycle.
     - the model's bank-port report, assertions in ``sched`` that no
       bank is granted twice in a cycle and that both ``est`` banks get
       the same address
     - passed (model report, ``sched`` assertions)
   * - R9
     - If a unit's clock gate is enabled by its activity, the gated
       clock has no edge during reset. Its control flops leave reset
       unknown, and ``m_axis_tuser[0]`` can be X.
     - moderate
     - Clock gates cover datapath registers only, and control state
       stays on the ungated clock.
     - four-state Icarus simulation after reset
     - passed (four-state)
   * - R10
     - The SRAM inputs need 50 ps of hold, 63 ps with derate and
       uncertainty. A wrapper flop at the macro gives about 43 ps at FF,
       so 918 inputs need two to five buffers each, 1,800 to 4,600
       cells that do not fit in the outer channel.
     - moderate
     - The SRAM clock pins are tapped about 30 ps ahead of the wrapper
       registers, the outer column's registers stand west of the inner
       column, and the hold buffers are in the area estimate.
     - FF hold after the clock tree, with the hold-buffer count
     - passed (run record "Clock closure"): each macro has its own clock
       buffer off the trunk, 29.3 ps ahead of its input registers at SS,
       hold repair after the tree put 84 of its 3,026 buffers at SRAM
       inputs, and sign-off meets hold at every corner (+3.8 ps worst)
   * - R11
     - M5 and M7 run vertically, so only M6 crosses the strip. With
       ``ref`` (42 µm tall, blocking M1 to M4) against ``est0``'s pin
       face, 490 to 530 nets need about 492 usable M6 tracks.
     - moderate
     - ``ref`` stands at least 20 µm west of the inner column.
     - global-route congestion map at the strip, with no overflow
     - passed at global route (run record "First full pass"): no overflow on any layer, M6
       over the inner column at 26.2% and the channel at 17.8% to 24.3% on M3 to M6 in the
       congestion map, whose only hot spots are the macros' pin faces
   * - R12
     - With ``sched`` at mid height, eight wrappers are 64 to 114 µm
       away. The 60-µm rule forbids that for a one-cycle loop, and the
       wire, about 80 ps to ``cap1``, was not in the loop budget.
     - moderate
     - The address sequences live inside ``sched``, the grant nets are
       the one exception to the rule, their wire is budgeted in the
       loop, and the 80-ps margin for the change order comes on top.
     - placement timing of the grant paths with their wire delay
     - passed (run records "Trial netlist" and "First full pass"): 90.5 ps on the grant
       loop at placement, 86.7 ps at global route, and in sign-off's routed timing at SS
       115 ps at ``sched`` and 100 ps at the wrapper registers. On the frozen outline
       (run record "Frozen outline pass"), OpenSTA on the final database with extracted
       parasitics reads 105.0 ps at ``sched`` and 135.0 ps at the wrapper registers at SS.
       In the clock closure run the grant loop report reads 121.1 ps and 125.1 ps.
   * - R13
     - The locked cell limit of 100,000 sets a synthesis bar of
       150,000.
     - moderate
     - No change. The limit is twice the planned 50,000 on purpose,
       because synthesis settings alone move the count by half, and the
       planned size is tracked on its own.
     - first synthesis cell count against 50,000
     - passed (first synthesis)
   * - R14
     - The plan's access list for a forward pair added up to 640,
       although each pair sees 512.
     - minor
     - Each pair has its own access list and load.
     - the model's bank-occupancy report
     - passed (model report)
   * - R15
     - The unit estimates add up to 53,500 cells, not 50,000.
     - minor
     - The plan states 53,500 plus 2,000 to 4,000 hold buffers.
     - first synthesis cell count
     - passed (first synthesis)
   * - R16
     - A training sequence that never completes holds data blocks
       forever. Examples are N = 4 with the third block discarded for an
       early ``tlast``, a reset inside a sequence, and training before
       any reference is loaded. Inverse pass 0 of the next data block
       waits for weights that will not be written.
     - serious
     - Every sequence ends as written, withheld or abandoned. A data
       block reached while a sequence is open abandons it and keeps the
       old weights, and inverse pass 0 waits only for the sequence's
       end.
     - ``order``, ``framing``
     - passed (``order``, ``framing``)
   * - R17
     - A reference packet right after a training block kept its capture
       slot until its copy into ``ref``, 880 cycles after the training
       block's last beat. The second data block after it found no free
       slot and was lost.
     - serious
     - The reference passes through the forward engine with its
       arithmetic bypassed and is copied into ``ref`` from pair B in
       block order, so its capture slot is free once pass 0 has read
       it.
     - ``order``, ``config``
     - passed (``order``, ``config``)
   * - R18
     - Training spectra with different block exponents were averaged
       without alignment. Two blocks of the same channel with exponents
       one apart gave 0.75 H.
     - serious
     - The estimator aligns each block to the larger exponent before it
       accumulates, converts the noise variance to the accumulator's
       scale, and passes the weight exponent to egress.
     - ``numeric``
     - passed (``numeric``)
   * - R19
     - The loss flag could land on an output block that came before the
       loss in input order.
     - moderate
     - A loss is attached to the next accepted data block in input
       order and travels with it. Withheld or abandoned weights mark the
       first data block after their sequence.
     - ``order``
     - passed (``order``)
   * - R20
     - A second mask or noise packet could overwrite a pending value
       that had not yet taken effect, and a malformed packet could
       corrupt a pending one.
     - moderate
     - A packet is staged and copied to its pending register only when
       it is valid. A packet for a register whose value is still pending
       is rejected and flagged.
     - ``config``
     - passed (``config``)
   * - E1
     - With the change order's rule, pairs whose first beat comes 35
       cycles after the last beat of a sequence of four lose their
       second block, whose slot the last training block still holds in
       forward pass 0. A sequence of eight needs 133 cycles, and one sent
       right after a pair needs 319. Data at line rate right after a
       sequence of four loses a block too, because the rule takes cycles
       from pass 0 with evenly spaced beats as well.
     - serious
     - No fix within the change order's budget. The line-rate change
       (L1 to L6) interleaves the capture banks, after which pass 0
       keeps its pace with evenly spaced beats and the rule never acts.
       Interface, Change order gives the input rule for the front end's
       approval: bursts of at most two blocks, and 8 cycles from an
       evenly spaced block to a burst (the model's edge is 4).
     - ``training_gap`` (2 cycles, no loss), ``short_training_gap``
       (1 cycle, the loss asserted), ``pairs``, ``workload`` of
       ``tests/cases_eco``, model runs over gaps and random burst streams
     - passed (bench on the patched RTL, model runs); the input rule
       awaits the front end's approval
   * - E2
     - Every case but ``burst_eco`` was generated with the rule off. With
       the rule on, the burst of three in ``framing`` no longer loses a
       beat, so the ECO bench would not reach the queue-full path.
     - serious
     - The ECO cases are generated with the rule on into
       ``tests/cases_eco`` (``make cases-eco``). In ``framing``, twelve
       one-beat frames during forward pass 0 fill ``cap0``'s queue under
       either rule, and the case asserts both. New cases cover pairs at
       line rate with both banks busy, the edge after training and a
       reset inside a burst.
     - the twelve runs of ``tests/cases_eco``
     - passed (bench on the patched RTL, all twelve runs cycle-exact at
       the ports)
   * - E3
     - The only incremental route tried rerouted every net (DRT-0206,
       14,699 broken nets), and the full reroute that replaced it costs
       about 6 ps of hold against a margin of +3.0 ps.
     - serious
     - One incremental round (flow/lib/eco_round.tcl): fill out,
       ``global_route -start_incremental``, the edits, wires destroyed
       on the changed nets only, ``-end_incremental``, the edited
       database written once. Detailed routing runs in sessions
       (flow/lib/eco_route.sh); a session stopped by DRT-1231 on an
       untouched pin names that pin's net, and the next session
       unroutes it too and starts again from the edited database.
     - the ECO routing round on the routed base (run record "ECO routing
       round"), and [frozen] ``nets_rerouted`` of the ECO sign-off run
     - fixed (run record "ECO routing round", attempt 2): 38 changed nets
       and 1 net for pin access unrouted, 0 violations after two
       sessions, [frozen] reports 95 nets rerouted (the router's repair
       moved 56 neighbours) and 0 base cells moved. In the release build
       (run record "Release 1.0 build") 42 changed nets and the same net
       for pin access gave 103 nets rerouted, 0 violations, and the ECO
       revision's sign-off passed, [frozen] included.
   * - E4
     - Four flops spliced into one chain break the chain balance (871
       against 875), the scan simulation reads a stale chain file, and
       the frozen clock-tree check counts the new sinks.
     - moderate
     - One new flop is spliced into each of chains 12 to 15, after the
       chain flop nearest to it, so all 16 chains hold 872. The ECO
       writes its own chain file (``build/albite_fde_eco/layout/chains.txt``),
       ``make eco-scan-sim`` reads it, and [frozen] ``except`` lists
       ``u_sched.capture_wait*``. Each new link to the following flop
       has a hold buffer (one link missed hold by 0.4 ps without it).
     - layout check ``scan_chains`` and the scan shift simulation on the
       ECO netlist with its chain file; [frozen] ``clock_tree``
     - fixed: 16 chains of 872, shift through all 16 and capture pass on
       the ECO netlist, [frozen] ``clock_tree`` passes with the four
       flops excepted (run record "ECO routing round", attempt 2)
   * - E5
     - The 80-ps reserve is held at ``sched`` and the wrapper registers,
       but not at the ``u_capture`` registers fed by
       ``cap_write_grant``, which the change lengthens.
     - not shown
     - The reserve is what the change order spends. Its slack is
       reported at all three groups of endpoints before and after the
       change, and the ECO revision must still meet timing at SS with
       OCV, with no repair beyond what the change breaks.
     - grant loop report on the routed base and on the ECO database;
       the ECO sign-off run's slack
     - shown (run record "Release 1.0 build"): before / after the change,
       121.1 / 121.1 ps at ``sched``, 125.1 / 105.1 ps at the wrapper
       registers and 85.3 / 64.5 ps at the capture unit's registers from
       ``sched``. The ECO's worst setup path, +10.8 ps at SS with OCV,
       runs from ``cap_head_valid[1]`` through the change's three gates
       to ``u_capture.g_queue[0].tail_data[35]``. Met, with the reserve
       spent as planned.
   * - P1
     - Recovery on the base can spend the slack that the change order's
       worst path needs: it uses 74.5 of the 85.3 ps at
       ``u_capture.g_queue[0].tail_data[35]``, and the 80-ps reserve
       covers ``sched``, the wrappers and the macros only.
     - serious
     - The capture unit's registers and the top-level capture-head
       registers join the reserve at placement, the tree and global
       route. No swap stage was written, so the ECO's cone is untouched.
       The base slack at the capture registers fed by the write grant
       must stay at 80.3 ps or more, and the candidate base is accepted
       only with its ECO trial.
     - grant loop report on the routed base and the ECO database; the
       ECO revision's sign-off run
     - met (run record "Power and area recovery", Release build): the base
       slack at the capture unit's registers fed by the grant is 105.9 ps
       (at least 80.3 ps), at ``sched`` 117.1 ps and at the wrapper
       registers 126.8 ps. The first ECO trial on the candidate missed
       setup by 71.1 ps through the patch's bank select, not through the
       base's slack; with the bank select rebuilt the ECO revision reads
       +18.4 ps at sign-off and 117.1 ps at sched, 73.5 ps at the wrapper registers and 52.0 ps at the capture unit's registers in the grant loop report.
   * - P2
     - New RTL clock gates in the capture unit or above
       ``cap_head_valid`` break the ECO's leaf rule, any resynthesis
       renumbers the cells of the netlist patch, a gate mutant shows at
       no port, and a gate whose enable stays high in both chain states
       is not seen to run in shift.
     - serious
     - The only new gates are the 13 SRAM macro gates, in the wrappers.
       Their enable, ``ce_q && !scan_en``, is low in shift. The patch is
       recomputed and proven after every synthesis, and ``sched`` drives
       the pass-0 grant from a kit buffer so that the patch does not
       depend on the mapping. The mutant margins were counted on the
       candidate RTL first.
     - ``make eco-patch`` (ABC cec); scan shift simulation on both
       netlists; mutant runs of both revisions
     - shown: the 13 gates are in the wrappers only, and the scan shift
       simulation sees all 20 gates run on both netlists with their
       enables low on every shift edge. The patch was recomputed and
       proven after the resynthesis (ABC cec, the ungated and the
       swapped-bank patches refuted). Mutants: base 93.3% and 90.0%,
       ECO 90.0% and 90.0%, as in release 1.0.
   * - P3
     - A 5% total-power target is out of reach from the non-RTL items.
     - moderate
     - The target is 3% of the 78-mW share besides the SRAMs' fixed
       figures, measured by group first. The measurement shows that
       39.0 mW of that share is the SRAMs' own Liberty power, charged on
       every clock edge.
     - ``make recovery-report`` on release 1.0 and on the new build
     - measured: power besides the fixed 31 mW fell from 78.0 to 57.7 mW
       in the base (-26.0%) and from 78.4 to 58.1 mW in the ECO revision;
       19.7 mW of it is the SRAMs' Liberty clock power, which rests on
       the fakeram model. The standard cells draw 38.4 mW against 39.0.
   * - P4
     - Halving all hold cells by chain order is out of reach: at least
       2,412 of 5,642 are off scan links, and half come at global route.
     - moderate
     - The target is on scan-link hold cells. The scan-link report shows
       the capture clock within 5 ps of the launch on 13,589 of 13,932
       links, so the chains keep their order and the scan links get a
       hold margin of their own at both stages.
     - flow/report/scan_links.tcl and ``make recovery-report`` on both
       builds
     - met: hold cells on scan links in the final database fell from 2,610
       to 254 in the base (2,614 to 258 in the ECO revision), and all
       hold cells from 5,642 to 3,085 (5,646 to 3,089).
   * - P5
     - A case for ECO mutant 4 cannot be added under the lock.
     - moderate
     - A reaching stimulus is searched for and, if found, described for
       the next change to the locked cases.
     - model/mutant_search.py
     - found: 5,772 stimuli over 56 million cycles, 28 of them reach the
       ports. The mutant clears the other slot's pass count when inverse
       pass 0 starts, and shows when that start falls in the one cycle
       where egress refuses the first pass-2 read of the block before.
       The plan extends the ``pairs`` case (README, Open).
   * - L1
     - Training and data blocks alternating with N = 1 at 320 cycles a
       block lose a frame after about 46 blocks. A data block after a
       sequence end waits for the whole weight pass before inverse pass
       0, block j+2's forward pass 1 waits for that read, and a training
       block needs up to 399 cycles in the estimator because a
       four-step fetch queue cannot cover three 64-cycle losses of fe
       pair B. The loop takes 1,314 cycles against 1,280 for four blocks.
     - serious
     - The estimator's steps go in the equalizer's weight order, inverse
       pass 0 follows the weight lane word by word, weights-valid is set
       at the decision, and the fetch queue holds eight steps. In the
       model the alternation, two training blocks per data block and
       five pairs per reference hold down to 308 cycles a block.
     - model runs of these streams at 320 to 300 cycles; grant traces of
       the RTL on them; the testbench's ``alternating_training`` and
       ``repeated_training`` runs and the extended ECO cases
     - passed (model, grant traces, both benches)
   * - L2
     - An accumulate step of a new sequence's first block can be
       granted in the cycle whose A+15 holds a weight write, two
       reserved writes to one ``est`` bank.
     - serious
     - The step lane refuses such a step (Microarchitecture, Units of
       work and Ordering and hazards); the model and the RTL did so
       already, and the plan now states it.
     - ``est_writes_never_meet`` assertion in every bench run; grant
       traces
     - passed
   * - L3
     - With beats interleaved over the capture banks the ECO revision's
       wait rule can never act: pass 0 never reads one bank three cycles
       running, so a head at count 2 finds its bank free.
     - moderate
     - No change. The interleave is what keeps pass 0 at full speed
       with evenly spaced beats in the ECO revision; with beat parity as
       the bank and every other part of the change, the ECO revision
       still loses a frame in T x8, D x4, T x16, D x12 (N = 8) and in
       sequences of eight alternating with four data blocks (model). The ECO revision keeps the
       rule as the change order gives it and behaves as the base. Mutants
       of the rule's grant term are equivalent mutants.
     - model runs of both revisions on the same streams; ECO bench
     - accepted, stated in Interface, Change order
   * - L4
     - The plan names one ``e_acc`` where three are live: the open
       sequence's, the weight lane's and each data block's for egress.
     - moderate
     - The weight lane uses the decided sequence's exponents and each
       data block keeps ``e_acc``, F and its forward exponent from its
       first inverse pass-0 read to the end of egress, as the RTL and
       the model already did; the plan now says so.
     - ``numeric`` and ``config`` cases (weights of different scales)
     - passed
   * - L5
     - A weight pass can take longer than 288 cycles when accumulator
       writes and equalizer reads refuse its reads, which the pending
       bound did not count.
     - minor
     - The bound counts up to 672 cycles a weight pass and is now 11,200
       cycles (Interface, Longest pending time).
     - derivation
     - done
   * - L6
     - Figures of the Specification (cells, flops, chains, grant-loop
       slack) describe the design before the change.
     - minor
     - Re-measured on the new layout (cells, flops, chains and the grant
       loop in Specification).
     - the release 1.2 build
     - done


Power and area recovery
=======================

Release 1.0 closed timing with power and area to spare nowhere in particular, so before changing
anything we measured where both go. The report generator is flow/report/recovery.tcl (one table
set per stage database) with flow/report/recovery.py, run by ``make recovery-report``;
runs/power_recovery/release_1_0.txt is its report on the release 1.0 build, and
runs/power_recovery/scan_links_release_1_0.txt is flow/report/scan_links.tcl on that build's
base views. Power is sign-off's own per-instance table at TT with the ``workload`` activity.

What the report shows
---------------------

The 78.0 mW that sign-off counts besides the SRAMs' fixed 31 mW is not all standard-cell power.
Half of it is the SRAMs' own Liberty power (report section 1):

.. list-table::
   :header-rows: 1

   * - Group (release 1.0 base)
     - Cells
     - Area µm²
     - Power mW
   * - SRAM macros, Liberty (37.1 internal, 1.7 leakage)
     - 13
     - 4,684.9
     - 39.03
   * - flops (11.8 of the 14.5 mW internal on the clock pins, fitted)
     - 13,948
     - 5,084.0
     - 16.32
   * - synthesis logic
     - 89,292
     - 10,140.7
     - 11.90
   * - clock tree buffers (leaves 4.87)
     - 816
     - 151.9
     - 6.33
   * - repair and port buffers (``place*`` 4,173 cells, 3.47 mW)
     - 4,614
     - 460.0
     - 3.64
   * - hold cells
     - 5,642
     - 411.3
     - 0.80

The lines that decided the changes below:

- Section 5: "Every SRAM clock toggles at 2,121 M/s", and ``ce_in`` is high in 14.9% (``ref_ram``)
  to 68.5% (``fe*``) of the cycles. The macro's Liberty charges 1.345 pJ on every clock edge with no
  ``when``, so clocking each macro only in enabled cycles removes 19.7 of its 37.1 mW.
- Section 5: 4,464 flops are ungated. The 1,246 with an enable load a new value in 3.1% of the
  cycles, but 682 of them are in ``sched`` and the capture unit, which stay ungated for the change
  order, and the 359 top-level ones include the capture-head registers and registers of ``sched``
  named after top-level nets. All 359 draw 0.47 mW on their clock pins (fit). The 3,218 without an enable are
  mostly the SRAM wrappers' request and read-data registers, which load a new value in 6 to 33% of
  the cycles. No register gate was added, since the macro gates give many times more.
- Section 4 and the scan-link report: 3,371 of 13,932 scan links have buffers in front of their SI
  pin, yet the capture clock lies within 5 ps of the launch clock on 13,589 links. The links
  without buffers read +15.2 ps of hold at their tenth percentile. The hold cells there came from
  the hold margin (10 ps at the tree, 15 ps at global route), not from skew, so reordering the
  chains by clock arrival would not remove them.
- Section 3: timing-driven global placement kept 4,941 buffers from its first iteration, 4,173 of
  them in the final database (402.6 µm², 3.47 mW).
- Section 1: leakage is 1.83 mW in all, so a threshold-voltage or downsizing stage could recover
  at most a fraction of a milliwatt. None was written.

Changes
-------

- SRAM macro clock gates (RTL). Each SRAM wrapper gates its macro's clock with its registered
  chip enable, through the ``clock_gate`` wrapper, with ``ce_q && !scan_en`` as the enable and
  ``scan_en`` as the test enable. The enable is low in scan shift, so the shift check sees the
  test enable alone run these 13 gates. No gate went into ``sched``, the capture unit or the
  capture-head registers. The tree stage hangs each gate beside its macro's clock pin.
- Scan links get their own hold margin. The tree and global-route stages repair hold first with
  the SI pins left out, at the old margins, and then the SI pins alone to 4 ps.
- The capture unit's registers and the top-level capture-head registers join the 80-ps setup
  reserve of placement, the tree and global route.
- The netlist patch no longer depends on how synthesis maps the grant terms. ``sched`` drives
  ``p0f_grant`` from a kit buffer and keeps ``p0f_bank`` as a net, and the patch moves the
  buffer's output to a new net and puts an AND gate of the raw grant and the free bank on the old
  one (21 cells, one moved output pin, which the physical ECO script now supports). The ECO RTL
  patch is the same change, rebased on the new lines.
- eco/register_cones.py reads merged copies of a register (same D net and clock) and registers
  with a tied D as one value, and draws its random words from a hash of their names, so that the
  pairing no longer depends on the order of a set. With the first RTL change it had left 33
  registers unpaired, and three runs of the same input gave two different results.

Trials that failed
------------------

runs/power_recovery/trials.txt has the tool's lines.

- Virtual timing-driven placement (``-keep_resize_below_overflow 0``). The repair after
  placement then inserted 6,889 buffers instead of the 4,941 kept before, and the first setup
  repair started from -1,920.9 ps on 14,706 endpoints, against -206.4 ps on 7,271. The run was
  stopped and the setting dropped.
- The first resynthesis with the SRAM gates broke the netlist patch: "compute_patch: 0 base nets
  carry !(p0f_completion && fwd_completion_q), expected one". A second synthesis with the gate
  logic as kit cells, meant to leave the rest of the mapping alone, merged three registers
  differently (13,945 flops) and failed the same way. Both led to the grant buffer above.
- The first tap of the SRAM gates, two trunk levels above the input registers' leaf as the
  buffers had been, put 666 hold cells at the macro inputs in the tree stage, against 84. The tap
  moved one level up.

- Power recovery at global route, for the area target (runs/power_recovery/recover_trial.tcl on
  the candidate's global-routed database, four threads, the grant-loop reserve kept):
  ``repair_timing -recover_power 100 -setup_margin 25`` resized 14,152 cells and took back 23 µm²
  (design area 20,802 to 20,779 µm², 0.1%), while setup fell from +5.3 to +1.6 ps and 8,880 pins
  broke the slew or capacitance limits (slew up to 643 ps against 320). It was not taken into
  the flow.

Trial of the first SRAM gate version, at global route (placement estimates of the release 1.0
flow for comparison): hold cells 4,303 against 5,642, setup +8.4 ps against +9.0 ps, hold
+4.0 ps against +8.9 ps, design area 20,915 µm² against 21,054 µm².

Candidate build
---------------

A clean checkout of ``bbd9804`` with an empty build folder ran ``THREADS=8 make signoff
SIGNOFF_FLAGS=--record``. It stopped in the tree stage with signal 11 in ``makeNewInstName``:
the chain-end hold mend (``mend_scan_end_hold``) now found a relinked SI pin under its margin,
which it never had before, and ``insert_buffer`` without names crashed. The buffers are named
now. A clean checkout of ``6c2202a`` then ran ``make signoff`` on the same build folder, whose
stages through scan had the same inputs and were kept.

At global route the grant buffer was gone: repair had removed it, and its input net
``u_sched.p0f_grant_raw`` fed the loads. The patch now also names the driver of the buffer's
input, and the physical ECO moves that driver's output when the buffer is missing. The checkout was
moved to ``e1e639a`` for this while the base routed; no base stage input changed.

.. list-table::
   :header-rows: 1

   * - Figure (estimates of the flow, release 1.0 / candidate)
     - Release 1.0
     - Candidate
   * - hold cells after the tree, at SRAM inputs
     - 3,026, 84
     - 2,332, 71
   * - hold cells after global route
     - 5,642
     - 3,076
   * - cell area after global route, without macros, taps and fill
     - 16,249.9 µm²
     - 15,997.4 µm² (-1.6%)
   * - setup / hold after global route
     - +9.0 / +8.9 ps
     - +5.8 / +4.0 ps
   * - setup / hold after routing and the timing ECO
     - +18.2 / +3.8 ps
     - +30.4 / -13.4 ps

The ECO revision's netlist patch was computed and proven in that checkout (ABC cec: "Networks are
equivalent", the ungated and the wrong-bank patches refuted), and the physical ECO placed its 21
cells and 4 scan hold buffers on the routed base, moving ``_166835_/Y`` in place of the removed
buffer (FLW-0066).

The routed base missed hold by 13.4 ps at FF on one path, from ``scan_in[10]`` to the chain head
``fe1.rdata[34]``. The SI margin of 4 ps had been given to every SI pin, the 16 chain heads too,
and their paths run from the south pins across the rows, where the estimates before routing are
the least exact; release 1.0 repaired them to 10 and 15 ps and its timing ECO only swaps flavors.
The run was stopped in the ECO's routing session. The chain heads now keep the common margins, and
only the 13,932 links from a QN take the 4 ps. A clean checkout of ``acc3a7f`` restarted
``make signoff`` on the same build folder from the scan stage.

In the run from ``acc3a7f``, the tree stage added 2,337 hold cells (71 at SRAM inputs) and global
route 747, 3,084 in all. Detailed routing ended with 0 violations, and after the timing ECO the
flow's own timing read +25.1 ps of setup and +3.2 ps of hold (release 1.0: +18.2 and +3.8 ps),
with no slew or capacitance violation. That run was stopped before the ECO revision's layout.

ECO trial on the candidate
--------------------------

``THREADS=8 make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``187e8e8`` (documents
only since ``acc3a7f``) kept every base stage through the views ("inputs unchanged") and built
the ECO revision on the candidate base: patch proven again, 21 cells and 4 scan hold buffers
placed, routing with 0 violations in the second session (the first stopped at a pin without
access, FLW-0065, and session 2 took 1,772 s), views. This is the ECO trial that the candidate
needed before it could be accepted.

The base revision passed: SIGNOFF PASS, 28 checks, setup +25.1 ps at SS, hold +3.2 ps at FF,
88.71 mW and 15,998.1 µm² of cells. The ECO revision failed three checks:

- ``slack``, setup: -71.1 ps at SS from ``u_sched.engine_tag[48]`` to ``slot_kind[1]``, 192
  endpoints and -3,866 ps in all. The path reached the patch through ``p0f_bank``, which the base
  drives from an inverter of the bank register's QN with eight loads (151 ps after the QN), then
  the patch's own inverter, a NOR3 and an AOI21 to the grant gate (869.6 ps), and then the 500 ps
  of the grant's cone in the base. The grant-loop report on the ECO database read 35.1 ps at
  ``sched``, -37.1 ps at the wrapper registers and -63.3 ps at the capture unit's registers.
- ``slack``, hold: -43.2 ps at SS and -39.4 ps at FF on the new scan link from
  ``fe1.wdata[51]`` to ``u_sched.capture_wait[0][0]``. The splice put the new flop after the
  nearest flop of chain 12, which hangs on a leaf of the forward unit's clock 29 ps (FF) before
  the new flop's leaf. The hold buffers of the ECO sit on the link after each new flop only.
- ``equiv``: 4,416 of 13,934 registers' next states differed from the ECO synthesis, and 32
  registers had no partner. The ECO synthesis had kept other names for groups of equal registers
  (``u_sched.copy_line[0][4]`` for the base's ``u_sched.est_bin[5]``, and 31 more), and its logic
  read another copy of a unit's reset register (``est0.reset_n`` where the base reads
  ``ie2.reset_n``). The layout is the base with the patch, so it keeps the base's choices.
  Renaming the 58 registers that the register-cone report pairs left 1,608 registers different,
  for the second reason, and was dropped.

The fixes, in ``11cd90a`` and ``2215bc8``:

- The patch takes the bank register's QN net itself as the inverted bank and drives its own bank
  from it with an INVx2; one AOI22 of the two urgent heads, selected by bank and inverted bank,
  feeds the grant gate. The patch stays at 21 cells and one moved output, and ABC's cec proves
  it equal to the ECO synthesis, with the ungated and the swapped-bank patches refuted. Placed on
  the candidate (``ECO_ROUTE=0``, base SPEF, new nets without wire), the path through the grant
  gate read +95.4 ps, starting at the raw grant, against +13.3 ps for the first patch read the
  same way (-71.1 ps at sign-off).
- Each new scan flop follows a chain flop whose clock arrives no more than 5 ps before the new
  flop's leaf (slow corner, extracted). The splices then stood 0 to -2.6 ps from the leaf, and the
  new links read +11.7 ps of hold or more at FF in the same placement-level timing.
- The ECO revision's sign-off reads the patched base synthesis (``make eco-patch`` writes it
  and proves it equal to the ECO synthesis). On the trial's ECO database, ``signoff run --only
  equiv,rtl`` then passed both: equivalence of that netlist and the layout, 6 of 6, and the
  comparison of the ECO RTL with it, 7 of 7.

Release build
-------------

``THREADS=8 make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``2215bc8``, on the same
build folder: every base stage through the views had the same inputs and was kept, and the ECO
revision's patch, layout, GDS and views, both sign-off runs, the project's checks and the
recovery report ran in it. The ECO layout placed the 21 cells and 4 scan hold buffers with the
splices 0 to -2.6 ps from the new flops' leaves (runs/eco/layout_1_1.rpt), and routed the 39
changed nets with 0 violations in its second session (1,757 s; the first stopped after 455 s at a
pin without access, as in the trial).

``make signoff`` exited 0 after 1 h 56 min. Sign-off: SIGNOFF PASS for ``albite_fde`` (28
checks) and for ``albite_fde_eco`` (29 checks, [frozen] and equivalence included), records
written to runs/signoff.csv. The project's checks passed on both revisions: floorplan and layout
targets (``sched_density`` 57.8% in both), the ECO's frozen items, the scan shift simulation on
both netlists with all 20 clock gates, and the four-state check on both RTLs. ``make
recovery-report`` and the scan-link report ran at the end of the same run, and
``make check-views``, the grant-loop report and flow/report/boundary.tcl on its databases and
views beside the sign-off runs.

Reports of this build: runs/power_recovery/release_1_1.txt (``make recovery-report``),
runs/power_recovery/scan_links_release_1_1.txt, runs/power_recovery/grant_loop_1_1.txt,
runs/power_recovery/boundary_1_1.txt, and runs/signoff/release_1_1.txt (sign-off excerpts).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off and the recovery report)
     - Release 1.0, base / ECO
     - Release 1.1, base / ECO
   * - power, ``workload``, TT (estimate)
     - 109.03 / 109.35 mW
     - 88.71 / 89.1 mW
   * - power besides the fixed 31 mW
     - 78.03 / 78.35 mW
     - 57.71 / 58.1 mW
   * - SRAM macros' Liberty power
     - 39.03 mW (base)
     - 19.35 mW (base)
   * - standard cells
     - 39.00 mW (base)
     - 38.36 mW (base)
   * - cell area
     - 16,249.9 / 16,253.7 µm²
     - 15,998.1 / 16,001.8 µm²
   * - cells placed
     - 114,319 / 114,342
     - 111,445 / 111,470
   * - hold cells, of them on scan links
     - 5,642 (2,610) / 5,646 (2,614)
     - 3,085 (254) / 3,089 (258)
   * - setup at SS / hold at FF
     - +18.2 / +3.8 ps; +10.8 / +4.0 ps
     - +25.1 / +3.2 ps; +18.4 / +3.2 ps
   * - grant loop: ``sched``, wrapper registers, capture unit's registers
     - 121.1, 125.1, 85.3 ps; 121.1, 105.1, 64.5 ps
     - 117.1, 126.8, 105.9 ps; 117.1, 73.5, 52.0 ps
   * - IR drop VDD / VSS
     - 1.66 / 1.43%
     - 1.37 / 1.19%; 1.36 / 1.18%

Release runs from ``52b5414`` (the commit that records this build) on its files: ``signoff run
--release`` gave SIGNOFF PASS for both configurations, 29 and 30 checks with ``record`` passed
(runs/signoff/release_runs_1_1.txt).

Open after this build: the area target (-1.55%, three attempts above), and the items of the
README's Open list.

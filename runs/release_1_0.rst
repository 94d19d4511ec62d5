Release 1.0 build
=================

Both revisions rebuilt from committed files and judged by the sign-off command.

How it was built
----------------

- A clean checkout of ``96036fc`` in a new folder, with ``build`` linked to an empty folder,
  ran ``THREADS=8 make grt`` (37 min). Those stages' inputs are the same in every later commit
  used here; the stage stamps (sha256 of their inputs) read "inputs unchanged" below.
- The checkout was moved to ``837bedc``, and ``THREADS=8 make signoff SIGNOFF_FLAGS=--record``
  started. The ECO trial's sign-off timing run, layout checks and scan simulation on the clock
  closure database ran beside it, and the kernel's out-of-memory killer stopped the base route
  after 20 minutes (35 GB). Nothing else of size runs beside a detailed route since.
- The checkout was moved to ``31562b5`` (the ECO script's scan hold buffers and the [frozen]
  ``except`` fix), and ``THREADS=8 make signoff SIGNOFF_FLAGS=--record`` ran again as one
  command: route, timing ECO, GDS and views of the base; the ECO RTL copy, its synthesis, the
  netlist patch (ABC cec: "Networks are equivalent"), the physical ECO with its routing sessions,
  the ECO GDS and views; then ``signoff run`` on both configurations side by side and the
  project's checks on both. It ended with exit 0 after 3 h 15 min (11,676 s).

Placement mirrored one cell differently from the clock closure run's (35,950 against 35,951
cells, HPWL 0.2 µm less); every later log of the base matched that run's line for line, and the
base's figures below equal it.

ECO round
---------

The script added 19 cells and 4 scan hold buffers, reconnected 6 pins and unrouted 42 nets
(runs/eco/layout.rpt). Routing took two sessions (runs/eco/route_sessions.txt): the first stopped
after 830 s with DRT-1231 on ``u_egress.late_word[10]/SE`` of the untouched net ``net13959``, as in
the trial (run record "ECO routing round"); the second, with that net unrouted too, ended after
1,901 s with 0 violations (318, 95, 95, 0 over its iterations).

Sign-off (runs/signoff/release_build.txt): SIGNOFF PASS for ``albite_fde``, 28 checks passed, and
for ``albite_fde_eco``, 29 passed; ``record`` wrote both revisions' figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup at SS / hold at FF
     - +18.2 / +3.8 ps
     - +10.8 / +4.0 ps
   * - hold of the new scan link into ``partial_in[6]/SI``, FF
     - n/a
     - +21.1 ps (-0.4 ps in the trial without the hold buffer)
   * - cells added / moved / removed / resized, nets rerouted ([frozen])
     - n/a
     - 23 / 0 / 0 / 0, 103
   * - cells at synthesis / placed
     - 103,250 / 114,319
     - 103,593 / 114,342
   * - cell area, wire length
     - 16,249.9 µm², 642,265 µm
     - 16,253.7 µm², 642,603 µm
   * - power (workload, TT), IR drop VDD / VSS
     - 109.0 mW, 1.66% / 1.43%
     - 109.4 mW, 1.66% / 1.43%
   * - clock-pin slew TT, flop skew (sign-off's figure)
     - 44.1 ps, 38.4 ps
     - 44.1 ps, 38.4 ps
   * - block interval, latency (testbench)
     - 319.6, 819 cycles
     - 318.8, 819 cycles
   * - mutants (all / control), coverage (lines / branches)
     - 93.3% / 90.0%, 98.7% / 97.5%
     - 90.0% / 90.0%, 98.8% / 97.7%

The ECO revision's mutant draw has one survivor more than the base's (mutant 4, listed in the
README as open).


Grant loop, before and after the change (``flow/check/grant_loop.tcl``, extracted, SS;
runs/eco/grant_loop.rpt):

.. list-table::
   :header-rows: 1

   * - Endpoints, from ``sched``'s registers where named
     - Base
     - ECO
   * - ``sched``'s registers
     - 121.1 ps
     - 121.1 ps
   * - wrapper registers
     - 125.1 ps
     - 105.1 ps
   * - the capture unit's registers
     - 85.3 ps
     - 64.5 ps

The change order spends the reserve kept for it at the wrapper and capture registers, where its
wait counts decide the write grant. The sign-off run's worst setup path of the ECO revision
starts at ``cap_head_valid[1]``, a top-level register outside ``sched``, and runs through the
change's three gates to ``u_capture.g_queue[0].tail_data[35]``.

Hand-off views
--------------

Each revision's SDC of each mode was read alone in fresh OpenSTA sessions with the netlist and
SPEF of each corner (``flow/check/handoff_sdc.tcl``, runs/views_check.txt): no file is sourced,
every port but the other mode's clock has its delays, and the worst slack equals sign-off's
(base +18.24 / +3.83 ps, ECO +10.81 / +4.02 ps, setup at SS / hold at FF in ``func``).

Release runs
------------

From commit ``ffafdd5`` on the same build (runs/signoff/release_runs.txt), the two release runs
ran side by side at five jobs each and ended after 31 and 33 minutes: ``signoff run signoff/albite_fde.toml --release``
gave SIGNOFF PASS with 29 checks passed, and ``signoff run signoff/albite_fde_eco.toml --release``
SIGNOFF PASS with 30, ``record`` passing in both against the figures that the build recorded.

After the release
-----------------

In ``make signoff`` the ECO database's clock reports read placement estimates, since no SPEF
lies beside that database. They were run again afterwards with the slow SPEF of the ECO views
(``CHECK_SPEF``, now what ``make eco-check`` passes): flop skew 38.6 ps at SS and 32.7 ps at FF,
gated minus ungated 0.8 and 2.2 ps, the same as the base's 38.6 and 32.8 ps (runs/eco/clock.rpt).

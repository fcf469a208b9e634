Release 2.0 run
===============

This record closes release 2.0, the 125 MHz grade (run record "125 MHz grade"). Run J
left the grade SIGNOFF OPEN on ``bench``, ``gatesim``, ``mutants`` and ``coverage`` as
well as the ``spi_miso`` ``tool:`` row, all four from one fault of the locked bench at
8.0 ns (design review, 125 MHz grade, G14), and its scripts passed on its build but
outside its ``make signoff``. Here the grade's bench schedule, its held nets and its
MBIST enable were mended in the grade's own files, and one whole ``make signoff`` of all
four configurations, with every script, case and the stricter antenna deck inside it,
ran on a clean checkout (sign-off run K). A release run of the grade followed on run K's
build.

What changed before the run
---------------------------

Every change is in the grade's files or in the project's targets; the locked files and
the releases' flow settings are as they were, and releases 1.0 to 1.2 keep their
checksums (below).

* **Bench schedule** (commit 2efaea3, ``grade/bench.patch``). ``make grade-source``
  applies it after ECO 2's bench patch. It changes the schedule of ``irq_sources``
  alone: a planned SPI write that follows another lies at least 5,217 ns after it (600
  cycles at 8.695 ns, 653 at 8.0 ns), and the MBIST check counts the samples of 5,000
  cycles from ``+period_ns`` (1,740 at 8.695 ns, 1,601 at 8.0 ns). Every check stays at
  its event and as strict as before, and ``irq`` is judged in every cycle that the
  locked run judges. The grade's pending rows for ``bench``, ``gatesim``, ``mutants`` and
  ``coverage`` went with it.
* **Bench targets** (commits 2efaea3 and 6eb3e4e). ``make grade-bench-115`` runs the
  patched bench on release 1.2's sources at 8.695 ns and requires its ``irq_sources`` log
  to equal the locked run's. ``make grade-bench-83`` runs the grade's bench at 8.3 ns,
  where the locked run had one error. ``make grade-bench-case`` (in CI) requires the
  patched run to fail on release 1.1's RTL at 8.0 ns, as ECO 2's bench case fails at
  8.695 ns.
* **``make grade-front-115`` is gone** (commit 2efaea3). It ran mutants and coverage on
  the grade's RTL at 8.695 ns only because the locked bench failed at 8.0 ns. With the
  patch the sign-off's own ``mutants`` and ``coverage`` run on the grade's configuration at
  8.0 ns, so the target would only repeat them at a clock that the grade does not use.
* **Held nets** (commit 4167f89). The route stage of the grade repairs slew,
  capacitance and fan-out on every net that case analysis holds, in a scene with every
  mode's case settings taken off, and lists them in ``reports/held_nets.txt``. It
  replaces the strengthening of ``test_mode``'s tree by name; no port is named.
  ``make grade-held-nets-case`` requires the stage to stop, rather than pass with
  nothing repaired, when no mode sets case analysis.
* **MBIST enable** (commits 1a7a8d4 and 4167f89, design review G8). The grade's
  constraints bound the net from MBIST's enable flop to the six macros' ``A_BIST_EN``
  pins to 16 ns, the two idle cycles on each side of a change. An assertion in the
  grade's RTL patch requires two cycles with no BIST or functional access to each macro
  on each side of every change of the enable; ``make grade-bist-enable-case`` shows it
  stop the ``mbist`` run when the idle time is cut to one cycle. ``make
  grade-mbist-enable`` reports the arrival at each pin.
* **Stricter antenna deck inside ``make signoff``** (commits 6eb3e4e and c2344c3). With
  the grade in ``SIGNOFF_CONFIGS`` the deck runs on the grade's GDS beside the sign-off
  runs, and the target fails when it fails.
* **Flow against sign-off** (commit b7db88f). ``grade/corner_causes.tsv`` names the cause
  of the flow's lower slow-corner setup in the functional and MBIST modes (below).

The timing bars at placement and after the tree and the 0.1 ns setup repair margin are
unchanged.

Before the run
--------------

The target's own steps first ran after partial sign-off runs on an existing build of
commit b7db88f whose grade layout is the one of this run (final DEF with the same
SHA-256, ``337838c8...``), on another machine earlier the same day: the grade's
sign-off items that the scripts read (``--only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,gatesim``,
all passed but ``electrical`` on the ``spi_miso`` row), then ``make
signoff-scripts-xpdr_125`` (exit 0), ``make eco1-checksums eco1-checksums-case``
(passed) and ``make closure CLOSURE_SIGNOFF=`` on release 1.0 (passed). The other
releases' scripts were not run ahead, since their steps had not changed since runs H
and J; the rest of the pre-run (ECO 2 and release 1.2 checksums and the cases) was
stopped for memory and not finished. That build was lost with its machine.

Sign-off run K
--------------

Run K is ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=6``, with the default four
configurations (``xpdr_125``, ``xpdr``, ``xpdr_eco1``, ``xpdr_eco2``), the default
``SIGNOFF_JOBS=5`` and at most two runs at once, on a clean checkout of commit c2344c3 in
a folder beside the project's own, with its build on the machine's cache disk. The four
layouts were built in that checkout first, from 13:28 to 13:38 (``make grade-finish
grade-views`` and ``make finish views eco1-finish eco1-synth eco1-views eco2-finish
eco2-synth eco2-views``, both at 6 threads, side by side, on commit b7db88f, which
differs from c2344c3 only in the antenna target), so ``make signoff`` found every stage's
inputs unchanged. The grade's final DEF has the SHA-256 ``337838c8...`` of the build
that the pre-run used.

A first start at 13:41 on commit b7db88f was stopped at 14:12: the stricter antenna
deck, started beside the runs, wrote no report, because the deck resolves a relative
report path against the layout's folder, and its marker count then failed on the
missing file as it must. Commit c2344c3 passes both paths absolute and removes a stale
report first. The sign-off runs of that start were killed with it; none of their
figures are used here.

``make signoff`` ran from 14:12:58 to 16:26:58 (2 hours 14 minutes) and ended with exit
status 0. The schedule (``build/signoff/schedule.tsv``)::

    14:13:21 xpdr_125: started, 1 going, 47419 MB available
    14:20:51 xpdr_125: drc began 8 min after the start, 9755 MB
    14:20:51 xpdr: started, 2 going, 35345 MB available
    14:27:51 xpdr: drc began 7 min after the start, 10102 MB
    15:14:51 xpdr: ended after 54 min, 20092 MB at most: SIGNOFF OPEN xpdr (not signed off): 28 passed; open: electrical
    15:14:51 xpdr_eco1: started, 2 going, 36538 MB available
    15:20:52 xpdr_125: ended after 68 min, 18757 MB at most: SIGNOFF OPEN xpdr_125 (not signed off): 28 passed; open: electrical
    15:22:22 xpdr_eco1: drc began 8 min after the start, 12631 MB
    15:22:22 xpdr_eco2: started, 2 going, 35119 MB available
    16:07:22 xpdr_eco1: ended after 53 min, 22233 MB at most: SIGNOFF OPEN xpdr_eco1 (not signed off): 29 passed; open: electrical
    16:16:22 xpdr_eco2: ended after 54 min, 22665 MB at most: SIGNOFF OPEN xpdr_eco2 (not signed off): 29 passed; open: electrical
    4 of 4 runs ended in SIGNOFF PASS or SIGNOFF OPEN

In each of the four runs ``electrical`` is open on the nine capacitance items alone,
each with ``u_pad_spi_miso/pad`` as its only pin over its limit: the ``tool:`` row of
every configuration. Sign-off 1.6d still judges that pin at 10.25 pF (the board's 10 pF
plus the three-state pad's 0.25 pF, which the kit's tables already hold); the rows were
tried again in this run and stay open. For the grade::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/mbist/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/mbist/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/mbist/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)

``make pad-load`` stands in for that item: ``pad load: 69 of 69 pad corners pass``, with
``u_pad_spi_miso`` at 10.000 pF against tables that end at 10.00 pF at every corner.

The grade's run
~~~~~~~~~~~~~~~

Excerpt of ``build/signoff/xpdr_125.log`` (notes left out)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  placement    3 of 3 items passed, 136 s
    PASS  crossings    14 of 14 items passed, 272 s
    PASS  grid         11 of 11 items passed, 284 s
    PASS  power        5 of 5 items passed, 547 s
    PASS  parasitics   3 of 3 items passed, 566 s
    OPEN  electrical   19 of 28 items passed, 566 s
    PASS  corners      15 of 15 items passed, 567 s
    PASS  slack        60 of 60 items passed, 568 s
    PASS  coverage     3 of 3 items passed, 568 s
    PASS  ir           2 of 2 items passed, 919 s
    PASS  bench        17 of 17 items passed, 919 s
    PASS  constrained  26 of 26 items passed, 994 s
    PASS  clocks       27 of 27 items passed, 994 s
    PASS  exceptions   3 of 3 items passed, 994 s
    PASS  sdc          31 of 31 items passed, 994 s
    PASS  routing      6 of 6 items passed, 1364 s
    PASS  rtl          7 of 7 items passed, 1407 s
    PASS  lvs          25 of 25 items passed, 1442 s
    PASS  macros       17 of 17 items passed, 1827 s
    PASS  gatesim      24 of 24 items passed, 1949 s
    PASS  mutants      2 of 2 items passed, 2279 s
    PASS  drc          3 of 3 items passed, 4032 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_score_cycles_per_link=256 bench_score_fill_cycles=48 bench_workload_cycles=48307
             bench_loop_latency_cycles=26 bench_turnaround_adc_cycles=15 synth_cells=57212
             die_area_um2=6.5348e+06 core_area_um2=3.3615e+06 cell_area_um2=1.2668e+06
             wire_length_um=5.6239e+06 power_mw=36.75 period_ns=8 setup_slack_ns=0.23985
             hold_slack_ns=0.11973 timed_endpoints=89329 exceptions=26 excepted_endpoints=18134
             max_delays_ns=97
    SIGNOFF OPEN xpdr_125 (not signed off): 28 passed; open: electrical; not applicable: frozen,
                 rebuilt, levels, faults, record

``bench``, ``gatesim``, ``mutants`` and ``coverage``, open in run J, pass on the grade's
own configuration at 8.0 ns with the bench patch:

* ``bench``: all twelve runs pass (17 of 17 items), ``irq_sources`` among them.
* ``gatesim``: every run passes on the synthesized and on the final netlist from the
  four start states (24 of 24).
* ``mutants``: 29 of 30 caught, and 18 of 20 in control logic (one more proved
  equivalent). The three survivors are release 1.2's: 18 (a scan-tail tie at the DAC
  mux), 94 (the loop unit's age counter) and 108 (the pass flag of the phase capture). No
  survivor lies in the grade's changed RTL, so no new bench file was needed.
* ``coverage``: 99.848% of lines (1,313 of 1,315) and 99.625% of branches (532 of 534);
  not reached are the default arm of MBIST's step decode (two lines and its branch)
  and one ``else`` branch in the SPI slave's shift register, as in run J's figures at
  8.695 ns.

The rtl check still rests 348 of 32,667 compare points on 20,000 random cycles (the
carrier mixers' shared terms), as in run J.

Setup and hold per mode and corner, worst path of each sign-off item, against run J.
Run K's column and endpoints are from ``scripts/slack_table.py`` on run K's
``report.json``; run J's column is copied from run record "125 MHz grade", since run J's
``report.json`` was not kept.

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - run J, ns
     - run K, ns
     - endpoint, run K
   * - setup
     - func
     - slow_1p08V_125C
     - +0.096
     - +0.240
     - ``u_core.u_phase_meas.u_candidates_a.dout[59]$_DFF_P_/D``
   * - setup
     - func
     - typ_1p20V_25C
     - +1.032
     - +0.981
     - ``u_core.g_link[0].u_link.u_tone_b_mixer.i_part[8]$_DFF_P_/SCD``
   * - setup
     - func
     - fast_1p32V_m40C
     - +1.254
     - +1.240
     - ``u_core.g_link[0].u_link.u_tone_a_mixer.i_part[16]$_DFF_P_/SCD``
   * - setup
     - shift
     - slow_1p08V_125C
     - +2.117
     - +2.387
     - ``u_core.u_adc_capture.sample_q[9]$_DFF_PN0_/D``
   * - setup
     - shift
     - typ_1p20V_25C
     - +4.356
     - +4.511
     - ``u_core.u_adc_capture.sample_q[9]$_DFF_PN0_/D``
   * - setup
     - shift
     - fast_1p32V_m40C
     - +5.604
     - +5.699
     - ``u_core.u_adc_capture.sample_q[9]$_DFF_PN0_/D``
   * - setup
     - mbist
     - slow_1p08V_125C
     - +0.096
     - +0.240
     - ``u_core.u_phase_meas.u_candidates_a.dout[59]$_DFF_P_/D``
   * - setup
     - mbist
     - typ_1p20V_25C
     - +1.032
     - +0.981
     - ``u_core.g_link[0].u_link.u_tone_b_mixer.i_part[8]$_DFF_P_/SCD``
   * - setup
     - mbist
     - fast_1p32V_m40C
     - +1.254
     - +1.240
     - ``u_core.g_link[0].u_link.u_tone_a_mixer.i_part[16]$_DFF_P_/SCD``
   * - hold
     - func
     - slow_1p08V_125C
     - +0.327
     - +0.309
     - ``u_core.u_phase_meas.u_candidates_a.u_macro/A_DIN[6]``
   * - hold
     - func
     - typ_1p20V_25C
     - +0.229
     - +0.194
     - ``u_core.u_phase_meas.u_candidates_a.u_macro/A_DIN[6]``
   * - hold
     - func
     - fast_1p32V_m40C
     - +0.135
     - +0.120
     - ``u_core.g_link[1].u_link.u_tone_b_nco.frac[15]$_DFF_PN0_/SCD``
   * - hold
     - shift
     - slow_1p08V_125C
     - +0.327
     - +0.309
     - ``u_core.u_phase_meas.u_candidates_a.u_macro/A_DIN[6]``
   * - hold
     - shift
     - typ_1p20V_25C
     - +0.229
     - +0.194
     - ``u_core.u_phase_meas.u_candidates_a.u_macro/A_DIN[6]``
   * - hold
     - shift
     - fast_1p32V_m40C
     - +0.135
     - +0.120
     - ``u_core.g_link[1].u_link.u_tone_b_nco.frac[15]$_DFF_PN0_/SCD``
   * - hold
     - mbist
     - slow_1p08V_125C
     - +0.327
     - +0.309
     - ``u_core.u_phase_meas.u_candidates_a.u_macro/A_DIN[6]``
   * - hold
     - mbist
     - typ_1p20V_25C
     - +0.229
     - +0.194
     - ``u_core.u_phase_meas.u_candidates_a.u_macro/A_DIN[6]``
   * - hold
     - mbist
     - fast_1p32V_m40C
     - +0.135
     - +0.120
     - ``u_core.g_link[1].u_link.u_tone_b_nco.frac[15]$_DFF_PN0_/SCD``

Setup at the slow corner gains 144 ps on run J (+0.240 against +0.096 ns); the worst
path is now the candidates SRAM's read into its output register. The typical and fast
setup items lose up to 51 ps and hold at the fast corner 15 ps (+0.120 against
+0.135 ns), all well clear of zero. The flow's own bars read +0.327 ns at placement and
+0.169 ns after the tree (``reports/place_bar.rpt`` and ``cts_bar.rpt``), against the
bar of -0.400 ns; run J read +0.355 and +0.295 ns. The 8 ns bound on ``irq`` keeps
+1.355 ns at the slow corner and +5.198 ns at the fast corner (from ``errors[1]``).

The releases' runs
~~~~~~~~~~~~~~~~~~

Item lines of the releases' runs (``build/signoff/<configuration>.log``; N/A where the
configuration gives the check nothing to judge, ``record`` because the run wrote the rows):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (``xpdr``)
     - release 1.1 (``xpdr_eco1``)
     - release 1.2 (``xpdr_eco2``)
   * - ``lock``
     - PASS 3 of 3
     - PASS 3 of 3
     - PASS 3 of 3
   * - ``design``
     - PASS 14 of 14
     - PASS 14 of 14
     - PASS 14 of 14
   * - ``size``
     - PASS 2 of 2
     - PASS 2 of 2
     - PASS 2 of 2
   * - ``structure``
     - PASS 6 of 6
     - PASS 6 of 6
     - PASS 6 of 6
   * - ``antenna``
     - PASS 1 of 1
     - PASS 1 of 1
     - PASS 1 of 1
   * - ``crossings``
     - PASS 14 of 14
     - PASS 14 of 14
     - PASS 14 of 14
   * - ``placement``
     - PASS 3 of 3
     - PASS 3 of 3
     - PASS 3 of 3
   * - ``bench``
     - PASS 17 of 17
     - PASS 17 of 17
     - PASS 17 of 17
   * - ``equiv``
     - PASS 6 of 6
     - PASS 6 of 6
     - PASS 6 of 6
   * - ``grid``
     - PASS 11 of 11
     - PASS 11 of 11
     - PASS 11 of 11
   * - ``parasitics``
     - PASS 3 of 3
     - PASS 3 of 3
     - PASS 3 of 3
   * - ``electrical``
     - OPEN 19 of 28
     - OPEN 19 of 28
     - OPEN 19 of 28
   * - ``corners``
     - PASS 15 of 15
     - PASS 15 of 15
     - PASS 15 of 15
   * - ``slack``
     - PASS 60 of 60
     - PASS 60 of 60
     - PASS 60 of 60
   * - ``routing``
     - PASS 6 of 6
     - PASS 6 of 6
     - PASS 6 of 6
   * - ``coverage``
     - PASS 3 of 3
     - PASS 3 of 3
     - PASS 3 of 3
   * - ``power``
     - PASS 5 of 5
     - PASS 5 of 5
     - PASS 5 of 5
   * - ``constrained``
     - PASS 26 of 26
     - PASS 26 of 26
     - PASS 26 of 26
   * - ``clocks``
     - PASS 27 of 27
     - PASS 27 of 27
     - PASS 27 of 27
   * - ``exceptions``
     - PASS 3 of 3
     - PASS 3 of 3
     - PASS 3 of 3
   * - ``sdc``
     - PASS 31 of 31
     - PASS 31 of 31
     - PASS 31 of 31
   * - ``rtl``
     - PASS 7 of 7
     - PASS 7 of 7
     - PASS 7 of 7
   * - ``ir``
     - PASS 2 of 2
     - PASS 2 of 2
     - PASS 2 of 2
   * - ``macros``
     - PASS 17 of 17
     - PASS 17 of 17
     - PASS 17 of 17
   * - ``lvs``
     - PASS 25 of 25
     - PASS 25 of 25
     - PASS 25 of 25
   * - ``gatesim``
     - PASS 24 of 24
     - PASS 24 of 24
     - PASS 24 of 24
   * - ``mutants``
     - PASS 2 of 2
     - PASS 2 of 2
     - PASS 2 of 2
   * - ``drc``
     - PASS 3 of 3
     - PASS 3 of 3
     - PASS 3 of 3
   * - ``goals``
     - PASS 4 of 4
     - PASS 8 of 8
     - PASS 9 of 9
   * - ``rebuilt``
     - N/A
     - N/A
     - N/A
   * - ``frozen``
     - N/A
     - PASS 6 of 6
     - PASS 13 of 13
   * - ``levels``
     - N/A
     - N/A
     - N/A
   * - ``faults``
     - N/A
     - N/A
     - N/A
   * - ``record``
     - N/A
     - N/A
     - N/A

Releases 1.0, 1.1 and 1.2 were rebuilt in the same checkout with the layouts of commits
7bb8edf, a32820b and e10c36c (checksums below), and their runs gave the figures that
``runs/signoff.csv`` already held: setup +0.589, +0.590 and +0.585 ns, hold +0.012,
+0.070 and +0.070 ns at 8.695 ns, and 34.88 mW. ``--record`` wrote the same values for
them and new values for ``xpdr_125``; those rows are committed with this record.

Time and memory
~~~~~~~~~~~~~~~

The four sign-off runs took 54 to 68 minutes each on this machine (the grade's took 106
minutes in run J, on another machine). The schedule's samples show at most 42.6 GB held by two runs
together (15:45:52, both ECO runs in DRC) and no less than 6.0 GB available; the
machine has no swap, and none was used. A sampler of the whole machine every 30 s
(``free``) saw at most 42.9 GB in use and 5.4 GB available (15:35:35), with the
stricter antenna deck done by 14:43. The make process tree's largest single process was
10.2 GB (``time -v``).

Held nets and the MBIST enable
------------------------------

The route stage's list ``reports/held_nets.txt``: 1,508 held nets in the func and shift
modes (``scan_en`` and ``test_mode``), none changed by the repair. The worst held slew
with the case settings off is 1.421 ns (``net11735``, a fan-out buffer of six), and the
sign-off's nine slew items found no pin over its limit. On an earlier layout of the grade
the same repair changed one net (an inverter, 2.620 to 0.999 ns); on this layout none
needed a change, so the repair's effect is not shown on release 2.0 itself.

``make grade-mbist-enable`` on run K's layout and parasitics, against the 16 ns bound
from MBIST's enable flop:

::

    pin                                                               earliest    latest    bound    slack
    u_core.g_link[0].u_link.u_dump_memory.u_sram.u_macro/A_BIST_EN       4.036     4.624   16.000   11.376
    u_core.g_link[1].u_link.u_dump_memory.u_sram.u_macro/A_BIST_EN       4.635     5.268   16.000   10.732
    u_core.g_link[2].u_link.u_dump_memory.u_sram.u_macro/A_BIST_EN       5.522     6.347   16.000    9.653
    u_core.u_phase_meas.u_candidates_a.u_macro/A_BIST_EN                 3.760     4.338   16.000   11.662
    u_core.u_phase_meas.u_candidates_b.u_macro/A_BIST_EN                 3.760     4.338   16.000   11.662
    u_core.u_phase_meas.u_results.u_macro/A_BIST_EN                      4.942     5.530   16.000   10.470

    worst slack at slow: 9.653 ns
    worst slack at fast: 13.518 ns

The latest arrival, 6.35 ns at link 2's dump memory, is within one 8 ns cycle, and the
bound is met with 9.65 ns to spare. The sign-off counts the bound as one more
exception (26 against run J's 25; its figure ``max_delays_ns`` goes from 81 to 97, the
16 ns added), and its ``slack`` and ``exceptions`` checks passed.

Power, drop and antennas
------------------------

On the power-virus workload (bench ``workload``, functional mode, typical corner) the
grade draws 36.75 mW (run J 37.34 mW). ``make ir-report`` on run K's drop files, at 1.25
times that load::

    PASS VDD worst drop at 1.25 x load: 0.315% (3.78 mV), limit 2.0%
    PASS VDD worst clock cell at 1.25 x load: 0.315% (clkbuf_leaf_63__000389_), limit 1.5%, 2104 clock cells
    PASS VSS worst drop at 1.25 x load: 0.277% (3.32 mV), limit 2.0%
    PASS VSS worst clock cell at 1.25 x load: 0.277% (u_core.u_phase_meas.u_phase_difference.u_capture_gate.u_cell), limit 1.5%, 2104 clock cells

At the measured load the sign-off's ``ir`` items read 0.252% on VDD and 0.222% on VSS
against 1.6% (run J 0.247% and 0.271%).

The stricter antenna deck ran inside ``make signoff`` on the grade's GDS at 3 threads,
from 14:13 to 14:43: ``antenna markers: 0 in 31 rule categories``, and its count's bad
case passed (``antenna-markers-case``). The sign-off's own ``antenna`` check passed too.

Flow against sign-off
---------------------

``make grade-corner-timing`` (``build/reports/corner_timing_125/corner_table.tsv``), the
flow's timer on the final layout with its own extraction against the sign-off's items:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, flow / sign-off (ns)
     - hold, flow / sign-off (ns)
   * - func
     - slow
     - 0.1918 / 0.2399 (-48.1 ps, cause listed)
     - 0.3100 / 0.3093
   * - func
     - fast
     - 1.2361 / 1.2397
     - 0.1215 / 0.1197
   * - shift
     - slow
     - 1.3790 / 1.3553 (``irq``)
     - 0.3102 / 0.3093
   * - shift
     - fast
     - 5.2070 / 5.1983 (``irq``)
     - 0.1215 / 0.1197
   * - mbist
     - slow
     - 0.1918 / 0.2399 (-48.1 ps, cause listed)
     - 0.3100 / 0.3093
   * - mbist
     - fast
     - 1.2361 / 1.2397
     - 0.1215 / 0.1197

Every row is within the 25 ps tolerance but setup at the slow corner in func and mbist,
where the flow reads 48 ps less. Its cause is in ``grade/corner_causes.tsv``: the flow's
worst path, 39 cells deep from ``u_core.g_link[0].u_link.started`` into the tone A NCO's
``frac[31]``, which the sign-off times at +0.2533 ns. The flow's extraction gives its
nets 1.1% more capacitance (0.5261 against 0.5204 pF), about 1.4 ps a cell and 54 ps on
the data path, and the clock arrivals and pessimism removal add 8 ps. The sign-off's own
worst path, the SRAM read into ``u_candidates_a.dout[59]``, is within 3 ps of the flow's
(+0.2367 against +0.2399 ns). The flow errs on the safe side, and the 0.1 ns repair
margin covers it.

Project scripts inside the run
------------------------------

After the four runs, ``make signoff`` ran every configuration's scripts, the three
releases' checksums and the cases, all in the same command, all passing:

.. list-table::
   :header-rows: 1

   * - script
     - result in run K
   * - ``make signoff-schedule-case`` (first)
     - the failed, killed, partial and unstarted runs rejected
   * - ``make grade-antenna-strict antenna-markers-case`` (beside the runs)
     - ``antenna markers: 0 in 31 rule categories``; the one-marker report rejected
   * - grade: ``make scan-sim`` (final netlist)
     - ``scan shift: 20 passed, 0 failed``; ``irq in shift: 6 sources, 377 cycles
       checked, 114 with irq high, 0 wrong``
   * - grade: ``make xcheck``, ``xcheck-case``
     - ``xcheck: 7 passed, 0 failed`` on the RTL and the final netlist; both bad cases
       rejected
   * - grade: ``make ir-report``
     - PASS, the four lines above
   * - grade: ``make closure`` (grade's constraints)
     - passed; worst setup +0.2401 ns (func and mbist, slow), hold +0.1197 ns (fast)
   * - grade: ``make scan-irq-case``
     - the swapped gate rejected
   * - ``make grade-equiv``
     - equivalent: the final netlist against the grade's RTL, proof accepted
   * - ``make grade-irq-arrivals``, ``irq-arrivals-case``
     - spread 1.089 ns slow (1.093 with the skew between sources), 0.685 ns fast; both
       bad cases rejected
   * - ``make grade-corner-timing``
     - passed, with the cause of the two slow setup rows listed
   * - ``make grade-timing-bar-case``
     - ``FLOW-FAIL: timing_bar: worst setup 0.327 ns against 4.000 ns``: stopped as it must
   * - ``make grade-closure-case``
     - the loose bound rejected
   * - ``make grade-bench-115``
     - ``irq_sources logs equal at 8.695 ns (72 lines)``
   * - ``make grade-bench-83``
     - ``the grade's bench passes at 8.3 ns``
   * - ``make grade-bench-case``
     - release 1.1's RTL fails the grade's bench at 8.0 ns, as it must
   * - ``make grade-bist-enable-case``
     - the assertion "MBIST enable changed within two cycles of a macro access" fired in
       the ``mbist`` run, which stopped as it must
   * - ``make grade-mbist-enable``, ``grade-mbist-enable-case``
     - worst slack 9.653 ns slow, 13.518 ns fast; missing parasitics and a 2 ns bound
       both rejected
   * - ``make grade-held-nets-case``
     - the repair with no case settings refused
   * - release 1.0: ``make scan-sim xcheck``, ``ir-report``, ``closure``
     - 20 of 20 chains; 7 of 7 on both; VDD 0.290%, VSS 0.250%; passed
   * - release 1.1: the same and ``make eco1-equiv``
     - 20 of 20 chains; 7 of 7; VDD 0.290%, VSS 0.250%; passed; equivalent
   * - release 1.2: the same with ``xcheck-case``, ``eco2-equiv``, ``eco2-equiv-case`` and
       ``eco2-splice-case``
     - 20 of 20 chains, ``irq in shift: 6 sources, 291 cycles checked, 101 with irq
       high, 0 wrong``; 7 of 7; VDD 0.290%, VSS 0.250%; passed; equivalent; the
       cases rejected
   * - ``make eco1-checksums``, ``eco2-checksums``, ``release12-checksums`` and their cases
     - releases 1.0, 1.1 and 1.2 equal commits 7bb8edf, a32820b and e10c36c; each
       other final DEF rejected
   * - ``make ir-report-case``, ``check-backend-cases``, ``pad-load``, ``pad-load-case``,
       ``closure-case``
     - all passed; ``pad load: 69 of 69 pad corners pass``

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - run J
     - run K
   * - cells synthesized
     - 56,546
     - 57,212
   * - starting utilization (``make grade-check-floorplan``)
     - 53.30%
     - 53.48%, cells 953,999 um2, macros 843,693 um2, core 1833.60 x 1833.30 um
   * - cell area after layout (sign-off)
     - 1,263,900 um2
     - 1,266,800 um2
   * - wire length (sign-off)
     - 5,223,000 um
     - 5,623,900 um
   * - worst setup at placement and after the tree, slow corner (bar -0.400 ns)
     - +0.355 and +0.295 ns
     - +0.327 and +0.169 ns
   * - held nets, changed by the repair
     - not listed (``test_mode``'s tree strengthened by name)
     - 1,508, none changed

The utilization figure comes from ``make grade-check-floorplan`` on the pre-run's build
(same placement inputs); it was not run in run K's checkout, since it redoes the
floorplan and placement in the build.

The picture ``doc/img/layout_final_125.png`` is run K's final layout (``make
picture-grade`` in run K's checkout, 16:31); it equals, byte for byte, the picture made
from the pre-run's build.

Release run
-----------

``signoff run signoff/xpdr_125.toml --release -j 4 --out <own folder>`` ran once on run
K's build, from the same checkout at commit 5557c9a (c2344c3 with run K's
``runs/signoff.csv`` rows for the grade committed), after the grade's and release 1.0's
runs had ended, beside the two ECO runs and then the scripts. It ran from 16:07:45 to
16:43:37 (36 minutes) with at most 7.9 GB in its own process, and ended::

    FAIL  electrical   19 of 28 items passed, 1033 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
            ... the same pin in each of the nine capacitance items
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  lvs          25 of 25 items passed, 2143 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL xpdr_125 (not signed off): 29 passed; failed: electrical; not applicable: frozen,
                 rebuilt, levels, faults

A release lets no row stay open, so the ``spi_miso`` ``tool:`` row alone fails it, as
the pending list says; every other check passed, ``record`` among them, which holds the
run to the committed rows. Its DRC ran the main deck and the density deck; the sign-off
leaves the kit's extra rules out of a release of over 10,000 cells, and run K ran them.

CI
--

``.ci/run`` on a clean clone of commit 5557c9a, with ``env -i`` and an empty HOME
(``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` kept), ended ``ci:
passed`` with exit status 0 after 594 s (9 minutes 54 seconds), from 16:27:32, beside the
release run. It was not timed on an idle machine.

What failed or went unchecked
-----------------------------

* Release 2.0 is not signed off: run K's grade run ended SIGNOFF OPEN and its release run
  SIGNOFF FAIL, both on the ``spi_miso`` ``tool:`` row alone. Sign-off 1.6d still counts
  the pad's own capacitance twice (10.25 pF); ``make pad-load`` stands in with 10.00 pF.
  Releases 1.0 to 1.2 stay open on the same row.
* The first start of run K, on commit b7db88f, was stopped after 30 minutes when the
  stricter antenna deck wrote no report (a relative report path, see above). The deck's
  target had not run inside ``make signoff`` before; the fix is commit c2344c3, and run K
  ran from that commit.
* The pre-run of the target's steps (Before the run) ran on a build of commit b7db88f on
  another machine, which was lost; the ECO 2 and release 1.2 checksums and the cases
  were not finished there. All of them passed inside run K.
* The grade's layouts were built before ``make signoff`` in the same checkout, at commit
  b7db88f, so the command's timing leaves out those 10 minutes; ``make signoff`` checked
  every stage's inputs and found them unchanged.
* The held-net repair changed no net on release 2.0's layout, so its effect is shown only
  on an earlier layout of the grade.
* The MBIST enable assertion has been seen to fail only on an MBIST access too near the
  enable's change (``make grade-bist-enable-case``); no test makes a functional access
  there.
* The flow's slow-corner setup in func and mbist reads 48 ps below the sign-off, beyond
  the 25 ps tolerance; its cause is listed, not removed.
* The rtl check rests 348 of 32,667 compare points on random cycles, and three mutants
  survive (18, 94, 108), as in release 1.2.
* The starting utilization (53.48%) is from the pre-run's build, not from run K's
  checkout.
* Run J's setup and hold column above is copied from its run record, not recomputed.
* CI's 9 minutes 54 seconds were measured beside the release run, not on an idle machine.

Runs
====

The RTL is frozen at commit 43e41e4 (run record "RTL freeze").

The RTL of release 1.1 is release 1.0's with the patch of ECO 1 (run record "ECO 1"),
and that of release 1.2 release 1.1's with the patch of ECO 2 (run record "ECO 2").
Release 3.0's is release 1.2's with ``NUM_LINKS`` at 4 (run record "Release 3.0 run").
From release 1.3 on, ``rtl/`` holds release 1.2's function with the rate mends, and the
grade and the derivative patch it (run record "Releases 1.3, 2.1 and 3.1").

``signoff.csv`` is generated: the sign-off command wrote its ``xpdr`` rows with
``--record`` in run F (``make signoff SIGNOFF_FLAGS=--record``, run record "Closure") and
again, unchanged, in run G, which also wrote the ``xpdr_eco1`` rows (run record "ECO 1"),
and in run H, which also wrote the ``xpdr_eco2`` rows (run record "ECO 2"), and in run J,
which wrote the ``xpdr_125`` rows (run record "125 MHz grade"). Run K wrote all four
configurations' rows; those of releases 1.0 to 1.2 came out unchanged and those of
``xpdr_125`` new (run record "Release 2.0 run"). Run M wrote the ``xpdr_4link`` rows
(run record "Release 3.0 run"). Runs N and O rewrote the ``xpdr`` and ``xpdr_125`` rows
for releases 1.3 and 2.1 (run record "Releases 1.3, 2.1 and 3.1"). Run Q rewrote the ``xpdr_4link``
rows for release 3.1, and runs R and S left the others unchanged (run record "Whole
sign-off of releases 1.3, 2.1 and 3.1"). Runs T, U and V (releases 1.4, 2.2 and 3.2)
wrote all three configurations' rows again, ``setup_slack_ns`` of ``xpdr`` and
``xpdr_4link`` with one digit more and the rest unchanged (run record "TopMetal2 ring").
Its check ``record`` holds later runs to it.

One row per run that reached a stage and decided something. Slacks are at the slow
corner (1.08 V, 125 C) with 5% derates and the constraints' uncertainty; before the
clock tree, clocks are ideal. Overflow is the global placer's final density overflow.
Cells count every instance in the layout, pads and fillers of the ring included.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area
   * - synthesis, four links (`001 <001_first_synthesis.rst>`_)
     - 99a373b
     - synthesis
     - -1.76 (estimate)
     - -313
     - 
     - 
     - 
     - 71,156
     - 3.17 mm2 with macros
   * - synthesis, three links (`001 <001_first_synthesis.rst>`_)
     - 99a373b
     - synthesis
     - -0.28 (estimate)
     - 
     - 
     - 
     - 
     - 55,827
     - 2.79 mm2 with macros
   * - placement, link fences (`002 <002_placement.rst>`_)
     - 9d781f3
     - detailed placement failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - placement, hard band caps (`002 <002_placement.rst>`_)
     - 9d781f3
     - placement
     - -37.9
     - 
     - 
     - 
     - 
     - 
     - HPWL +90%
   * - placement, caps lifted for legalization (`002 <002_placement.rst>`_)
     - 9d781f3
     - placement
     - +0.84
     - 0
     - -0.46
     - 0.0999
     - 
     - 63,519
     - 53.0% at floorplan
   * - placement, bounded crossings (`003 <003_constraints.rst>`_)
     - e0f6b3b
     - placement
     - +0.93
     - 0
     - -0.48
     - 0.0999
     - 
     - 63,065
     - 53.0% at floorplan
   * - route, equal link bands (`004 <004_clock_tree_and_routing.rst>`_)
     - 42c38cb
     - detailed route, stopped
     - 
     - 
     - 
     - overflow beside free tracks
     - 4,000 to 6,000
     - 
     - 
   * - route, bands by links (`004 <004_clock_tree_and_routing.rst>`_)
     - 42c38cb
     - GDS
     - +0.85 (flow, after the tree)
     - 0
     - +0.10 (fast)
     - 
     - 0
     - 182,414 with fillers
     - 62% of the core
   * - sign-off run A (`005 <005_signoff.rst>`_)
     - before 43e41e4
     - sign-off
     - slack passed, 63 items
     - 
     - 
     - 
     - not finished
     - 
     - 
   * - sign-off run B (`005 <005_signoff.rst>`_)
     - 42c38cb
     - sign-off, no drc or lvs
     - +0.683
     - 0
     - +0.056
     - 
     - 
     - 55,616 synthesized
     - die 6.53 mm2
   * - sign-off run C, final layout (`005 <005_signoff.rst>`_)
     - 2358968
     - sign-off, no drc or lvs
     - +0.610
     - 0
     - +0.058
     - 
     - 
     - 55,616 synthesized
     - die 6.53 mm2

   * - route, ``clk`` trunk (`007 <007_second_pass.rst>`_)
     - bb35303
     - sign-off slack, electrical, clocks
     - +0.120
     - 0
     - +0.086
     - 
     - 
     - 
     - die 6.53 mm2
   * - route, trunk and buffers beside straps (`007 <007_second_pass.rst>`_)
     - 3509571
     - sign-off slack, electrical, clocks
     - +0.542
     - 0
     - +0.065
     - 
     - 
     - 
     - die 6.53 mm2
   * - sign-off run D, clean checkout (`007 <007_second_pass.rst>`_)
     - a8b4a30
     - whole sign-off
     - +0.542
     - 0
     - +0.065
     - 0.0999
     - 0
     - 55,616 synthesized, 69,544 in the core
     - die 6.53 mm2
   * - sign-off run E, clean checkout (`008 <008_closure.rst>`_)
     - 6eae4cb
     - whole sign-off, stopped in DRC
     - +0.542
     - 0
     - +0.065
     - 
     - not finished
     - 55,616 synthesized
     - die 6.53 mm2
   * - route, ``clk`` trunk held (`008 <008_closure.rst>`_)
     - f422f89
     - sign-off slack, electrical, clocks
     - +0.589
     - 0
     - +0.012
     - 
     - 
     - 
     - die 6.53 mm2
   * - route, trunk held, hold margin 0.15 ns (`008 <008_closure.rst>`_)
     - f422f89 with the margin changed
     - sign-off slack, electrical, clocks
     - +0.188
     - 0
     - +0.008
     - 
     - 
     - 
     - die 6.53 mm2
   * - sign-off run F, clean checkout (`008 <008_closure.rst>`_)
     - 7bb8edf
     - whole sign-off
     - +0.589
     - 0
     - +0.012
     - 0.0999
     - 0
     - 55,616 synthesized
     - die 6.53 mm2
   * - release run on run F's build (`009 <009_release.rst>`_)
     - 7bb8edf
     - release, SIGNOFF FAIL on electrical
     - +0.589
     - 0
     - +0.012
     - 
     - main and density decks, 0
     - 55,616 synthesized
     - die 6.53 mm2
   * - ECO 1 trials on a rebuilt release 1.0 (`010 <010_eco1.rst>`_)
     - before a32820b, in a work tree
     - ECO layout; frozen failed with the legaliser (81 start cells moved), passed with own sites
     - +0.590
     - 0
     - +0.070
     - 
     - main and density decks, 0
     - 55,890 synthesized
     - die 6.53 mm2
   * - sign-off run G, clean checkout, release 1.0 and ECO 1 (`010 <010_eco1.rst>`_)
     - a32820b
     - whole sign-off of both, SIGNOFF OPEN on electrical each
     - +0.589 / +0.590
     - 0
     - +0.012 / +0.070
     - 
     - 0 / 0
     - 55,616 / 55,890 synthesized
     - die 6.53 mm2
   * - release run on run G's build, ECO 1 (`011 <011_release11.rst>`_)
     - a32820b (checkout at 423c292)
     - release, SIGNOFF FAIL on electrical
     - +0.590
     - 0
     - +0.070
     - 
     - main and density decks, 0
     - 55,890 synthesized
     - die 6.53 mm2
   * - ECO 2 trials on run G's build (`012 <012_eco2.rst>`_)
     - before 834b162, in the project's build
     - metal-only ECO layout; five trials changed Metal5 or left faults, the sixth left
       0 router violations, ``frozen`` passed in a partial run
     - +0.585
     - 0
     - +0.070
     - 
     - router, 0
     - 56,005 synthesized
     - die 6.53 mm2
   * - sign-off run H, clean checkout, releases 1.0, 1.1 and 1.2 (`012 <012_eco2.rst>`_)
     - e10c36c
     - whole sign-off of all three, SIGNOFF OPEN on electrical each
     - +0.589 / +0.590 / +0.585
     - 0
     - +0.012 / +0.070 / +0.070
     - 
     - 0 / 0 / 0
     - 55,616 / 55,890 / 56,005 synthesized
     - die 6.53 mm2
   * - release run on run H's build, ECO 2 (`012 <012_eco2.rst>`_)
     - e10c36c's build, checkout at dbd4c71
     - release, SIGNOFF FAIL on electrical
     - +0.585
     - 0
     - +0.070
     - 
     - main and density decks, 0
     - 56,005 synthesized
     - die 6.53 mm2
   * - 125 MHz grade, trials A to E and D3 (`013 <013_grade125.rst>`_)
     - bdb3153 to 8d89a8f, in the project's build
     - layout at 8.0 ns and the sign-off's timing groups
     - -0.095 to +0.148
     - 
     - -0.007 to +0.139
     - 
     - router, 0
     - 
     - die 6.53 mm2
   * - sign-off run I, clean checkout, 125 MHz grade (`013 <013_grade125.rst>`_)
     - 72e39b0
     - stopped after 25 checks: slack passed, electrical failed on a held net's slew
     - +0.094
     - 0
     - +0.135
     - 
     - 
     - 56,546 synthesized
     - die 6.53 mm2
   * - sign-off run J, clean checkout, 125 MHz grade (`013 <013_grade125.rst>`_)
     - 8d89a8f (scripts from dcd58b8 and a126a2e)
     - whole sign-off, SIGNOFF OPEN on bench, coverage, mutants, gatesim (the locked
       bench's fault at 8.0 ns) and electrical
     - +0.096
     - 0
     - +0.135
     - 
     - 0
     - 56,546 synthesized
     - die 6.53 mm2
   * - release run on run J's build, 125 MHz grade (`013 <013_grade125.rst>`_)
     - 8d89a8f
     - release, SIGNOFF FAIL on bench, coverage, mutants, gatesim, electrical, record
     - +0.096
     - 0
     - +0.135
     - 
     - main and density decks, 0
     - 56,546 synthesized
     - die 6.53 mm2
   * - sign-off run K, clean checkout, all four configurations (`014 <014_release20.rst>`_)
     - c2344c3
     - whole ``make signoff`` with every script, exit 0; SIGNOFF OPEN on electrical
       (``spi_miso``) alone in each of the four
     - +0.240 (grade) / +0.589 / +0.590 / +0.585
     - 0
     - +0.120 (grade) / +0.012 / +0.070 / +0.070
     - 
     - 0 / 0 / 0 / 0; stricter antenna deck 0
     - 57,212 / 55,616 / 55,890 / 56,005 synthesized
     - die 6.53 mm2
   * - release run on run K's build, 125 MHz grade (`014 <014_release20.rst>`_)
     - 5557c9a
     - release, SIGNOFF FAIL on electrical (``spi_miso``) alone
     - +0.240
     - 0
     - +0.120
     - 
     - main and density decks, 0
     - 57,212 synthesized
     - die 6.53 mm2
   * - derivative, first synthesis, four links (`015 <015_release30.rst>`_)
     - 6d78fb8
     - synthesis
     - -0.28 (estimate of the layout)
     - 
     - 
     - 
     - 
     - 68,785 synthesized
     - die 7.49 mm2
   * - derivative placement trial 1, release 1.2's floorplan, 8 threads (`015 <015_release30.rst>`_)
     - uncommitted
     - placement
     - +0.536
     - 0
     - 
     - 
     - 
     - 
     - die 7.49 mm2
   * - derivative placement trial 2, candidate SRAMs centred (`015 <015_release30.rst>`_)
     - uncommitted
     - placement, stopped by the timing bar
     - -1.217
     - -49.67
     - 
     - 
     - 
     - 
     - die 7.49 mm2
   * - derivative placement trial A, bands reaching east (`015 <015_release30.rst>`_)
     - 6d78fb8
     - placement
     - +0.738
     - 0
     - 
     - 
     - 
     - 
     - die 7.49 mm2
   * - derivative placement trial B, loop unit region (`015 <015_release30.rst>`_)
     - uncommitted
     - placement
     - +0.668
     - 0
     - 
     - 
     - 
     - 
     - die 7.49 mm2
   * - derivative layout, trial A's floorplan (`015 <015_release30.rst>`_)
     - 6d78fb8
     - routed and filled; flow's slow corner after routing
     - +0.575
     - 0
     - +0.121 (fast)
     - 
     - router 0
     - 90,118 placed
     - die 7.49 mm2
   * - sign-off run L, pre-run on the project's build (`015 <015_release30.rst>`_)
     - 6d78fb8
     - whole sign-off, SIGNOFF FAIL on ``record`` (no row yet), electrical (``spi_miso``) open
     - +0.616
     - 0
     - +0.122
     - 
     - main and density decks, 0
     - 68,760 synthesized
     - die 7.49 mm2
   * - sign-off run M, clean checkout, the derivative (`015 <015_release30.rst>`_)
     - df8e3bf
     - whole ``make signoff SIGNOFF_CONFIGS=xpdr_4link`` with every script, exit 0; SIGNOFF
       OPEN on electrical (``spi_miso``) alone
     - +0.616
     - 0
     - +0.122
     - 
     - main and density decks, 0; stricter antenna deck 0
     - 68,760 synthesized
     - die 7.49 mm2
   * - release run on run M's build, the derivative (`015 <015_release30.rst>`_)
     - 1379252
     - release, SIGNOFF FAIL on electrical (``spi_miso``) alone
     - +0.616
     - 0
     - +0.122
     - 
     - main and density decks, 0
     - 68,760 synthesized
     - die 7.49 mm2
   * - placement trials, three links and grade (`016 <016_release13.rst>`_)
     - 06e9a50 to 79612d9
     - three links routed (held nets 0 over after the case lift); grade stopped at the bar
     - +0.874 (route, flow); -2.328 (grade, placed)
     - 
     - +0.066 (fast, flow)
     - 
     - 
     - 55,577 synthesized
     - 
   * - layouts of the mended RTL, three configurations (`016 <016_release13.rst>`_)
     - 4758ee4
     - routed and filled; route_limits and held nets 0 over in all three
     - +0.953 / +0.342 / +0.783 placed
     - 
     - 
     - 
     - router 0
     - 55,577 / 56,845 / 68,376 synthesized
     - 
   * - sign-off run N, release 1.3, project's build (`016 <016_release13.rst>`_)
     - 4758ee4
     - whole ``signoff run --record``; SIGNOFF OPEN on electrical (``spi_miso``) alone, 28 passed
     - +0.624
     - 0
     - +0.124
     - 
     - main, extra and density decks, 0
     - 55,577 synthesized
     - die 6.53 mm2
   * - sign-off run O, release 2.1, project's build (`016 <016_release13.rst>`_)
     - 4758ee4
     - whole ``signoff run --record``; SIGNOFF OPEN on electrical (``spi_miso``) alone, 28 passed
     - +0.206
     - 0
     - +0.138
     - 
     - main, extra and density decks, 0
     - 56,845 synthesized
     - die 6.53 mm2
   * - run P, release 3.1, project's build (`016 <016_release13.rst>`_)
     - 4758ee4
     - parasitics, slack, corners, crossings, electrical; SIGNOFF PARTIAL, electrical
       open on ``spi_miso`` alone
     - +0.474
     - 0
     - +0.121
     - 
     - not run
     - 68,376 synthesized
     - die 7.49 mm2
   * - sign-off run Q, release 3.1, clean checkout (`017 <017_whole_signoff.rst>`_)
     - c6ad194
     - whole ``make signoff SIGNOFF_FLAGS=--record``; SIGNOFF OPEN on electrical (``spi_miso``) alone, 28 passed
     - +0.474
     - 0
     - +0.121
     - 
     - main, extra and density decks, 0
     - 68,376 synthesized
     - die 7.49 mm2
   * - sign-off run R, release 2.1, clean checkout (`017 <017_whole_signoff.rst>`_)
     - c6ad194
     - the same make run; SIGNOFF OPEN on electrical (``spi_miso``) alone, 28 passed
     - +0.206
     - 0
     - +0.138
     - 
     - main, extra and density decks, 0
     - 56,845 synthesized
     - die 6.53 mm2
   * - sign-off run S, release 1.3, clean checkout (`017 <017_whole_signoff.rst>`_)
     - c6ad194
     - the same make run; SIGNOFF OPEN on electrical (``spi_miso``) alone, 28 passed
     - +0.624
     - 0
     - +0.124
     - 
     - main, extra and density decks, 0
     - 55,577 synthesized
     - die 6.53 mm2
   * - sign-off run T, release 1.4, project's build (`018 <018_topmetal2_ring.rst>`_)
     - 1d363d6
     - ``signoff run --record``; SIGNOFF OPEN on electrical (``spi_miso``) alone, 28 passed
     - +0.624
     - 0
     - +0.124
     - 
     - main, extra and density decks and the project's TopMetal2 deck, 0
     - 55,577 synthesized
     - die 6.53 mm2
   * - sign-off run U, release 2.2, project's build (`018 <018_topmetal2_ring.rst>`_)
     - 1d363d6
     - ``signoff run --record`` beside run T; SIGNOFF OPEN on electrical (``spi_miso``) alone, 28 passed
     - +0.206
     - 0
     - +0.138
     - 
     - main, extra and density decks and the project's TopMetal2 deck, 0
     - 56,845 synthesized
     - die 6.53 mm2
   * - sign-off run V, release 3.2, project's build (`018 <018_topmetal2_ring.rst>`_)
     - 1d363d6
     - ``signoff run --record``; SIGNOFF OPEN on electrical (``spi_miso``) alone, 28 passed
     - +0.474
     - 0
     - +0.121
     - 
     - main, extra and density decks and the project's TopMetal2 deck, 0
     - 68,376 synthesized
     - die 7.49 mm2

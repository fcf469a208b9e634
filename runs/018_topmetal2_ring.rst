TopMetal2 ring
==============

Releases 1.3, 2.1 and 3.1 break the kit's rule TM2.bR along the core ring
(``xpdr:drc:rule/TM2.bR``: 2 markers in release 1.3's ``xpdr_chip``, at (1276.80,
345.38) and (1276.80, 2213.68) um). The rule asks 5.0 um of space beside a TopMetal2
line wider than 5.0 um over a parallel run of more than 50 um. This record covers the
cause, the mend, the project's check of the rule and the sign-off runs T (release 1.4,
``xpdr``), U (release 2.2, ``xpdr_125``) and V (release 3.2, ``xpdr_4link``).

Cause
-----

The core ring is a VDD and a VSS line, each 10 um wide, on TopMetal1 up the west and east
sides and on TopMetal2 along the south and north edges, and the two lines stood 3.0 um
apart on both layers. Along each TopMetal2 edge the pair runs parallel over the inner
line's whole length (1,865.6 um in the three-link die, from x = 344.0 to 2209.6 um), so
each edge breaks the rule once. Each marker's centre lies in the middle of a 3.0 um gap:
the south one from y = 343.88 to 346.88 um, the north one from 2212.18 to 2215.18 um,
and x = 1276.80 um is the middle of the run. The
ring's settings have been the same since the first floorplan, so releases 1.0 to 3.0
have the same ring by their settings; their layouts were not checked.

The sign-off did not show it. It runs the kit's KLayout deck with its recommended rules,
TM2.bR among them, and that deck gives no marker of the rule:

* On two 10 um TopMetal2 lines 200 um long and 3.0 um apart (the case below), the kit's
  ``run_drc.py --table=topmetal2`` with recommended rules on (its log: "RECOMMENDED
  enabled: true", "Executing rule TM2.bR") gave 0 markers, in deep and in flat mode. In a
  KLayout script of the project's, the two-layer separation of that layer against its own
  parts wider than 5.0 um, as the deck checks the rule, gave 0 edge pairs with and
  without the projection limit, and a one-layer space check with the limit gave 1.
* On release 1.3's GDS, rebuilt in a worktree of commit d64ed9e (``make finish``), the
  same table gave 0 markers in 134 s.

Mend
----

The ring takes a spacing per layer (``ring_spacing`` in each configuration's flow
settings, commit c9e9f8d): 5.0 um on TopMetal2 and, as before, 3.0 um on TopMetal1. The
outer ring's TopMetal2 lines now lie 2.0 um further out (south edge 331.88 to 341.88 um,
the inner line 346.88 to 356.88 um), and the ring's TopMetal1 sides and the TopMetal1
straps reach 2.0 um further to meet them. The ring still fits the 40 um between the
pads and the core.

The three configurations were laid out again from synthesis at 4 threads (``make -j3
views grade-views derivative-views source``, 14:56 to 15:05). In a worktree of commit
d64ed9e, with the old spacing, ``make finish``, ``grade-finish`` and
``derivative-finish`` then ran at 4 threads, and the final DEF of each was compared with
its new one:

.. list-table::
   :header-rows: 1

   * - configuration
     - special nets
     - outside the special nets
     - netlist
   * - three links
     - 26 TopMetal1 wires moved (24 straps and the outer ring's two sides), 4 TopMetal2
       wires (the outer ring's two lines and two pad connections) and 56 TopVia2 vias
     - one line: the clock tree's non-default rule gives TopMetal2 2.75 um of spacing in
       place of 2.78 um
     - same MD5
   * - 125 MHz grade
     - the same counts
     - the same one line
     - same MD5
   * - four links
     - 28 TopMetal1 wires moved (26 straps and the outer ring's two sides), 2 TopMetal2
       wires (the outer ring's two lines) and 56 TopVia2 vias
     - the same line, and five pairs of hold buffers of the route's repair (``hold30275``
       and ``hold30276`` and four more) with their output nets have swapped names; every
       placed cell and every net's connections and wiring, taken by cell position, are
       the same
     - the same but for those names

No signal or clock wire lies on TopMetal1 or TopMetal2. Cells, placement, signal and
clock wiring are therefore those of releases 1.3, 2.1 and 3.1, and only the supply grid
above Metal5 changed.

The project's check
-------------------

``scripts/topmetal2_spacing.drc`` checks the rule on TopMetal2's drawn shapes and fill
together: the parts wider than 5.0 um (sized in by 2.5 um and out again), and every space
under 5.0 um over a projection of more than 50 um that touches such a part. It fails on a
layout with no wide part. Each configuration's sign-off runs it as the project's own
deck (``decks.own``, item ``own/topmetal2_spacing/TM2.bR``), and ``make
topmetal2-spacing`` runs it on a final GDS and fails on any marker:

.. list-table::
   :header-rows: 1

   * - layout
     - wide parts
     - markers
   * - release 1.3, rebuilt at d64ed9e
     - 209
     - 2, at (1276.80, 345.38) and (1276.80, 2213.68)
   * - release 2.1, rebuilt at d64ed9e
     - 209
     - 2, at the same places
   * - release 3.1, rebuilt at d64ed9e
     - 208
     - 2, at (1367.04, 345.38) and (1367.04, 2395.12)
   * - releases 1.4 and 2.2
     - 209
     - 0
   * - release 3.2
     - 208
     - 0

Each run of ``make topmetal2-spacing`` took about 14 s at 4 threads. ``make topmetal2-spacing-case``, in ``make ci``,
writes three small layouts and sees the script reject two 10 um lines 3.0 um apart with
one marker at (100.00, 11.50), pass them 5.0 um apart, and reject two 5.0 um lines,
which are not wide, as a layout with no wide part.

Sign-off runs
-------------

Each run was ``signoff run signoff/<level>.toml -j 5 --record`` on the project's build,
with the configurations of commit 1d363d6 (the own deck named; commit 8a901a3 later
changed only their comments). Runs T and U ran side by side (15:16 to 16:16 and 15:18 to
16:35), and run V from 16:17 to 17:32. An earlier start of runs T and U, before the
configurations named the deck, was stopped after 13 and 6 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run T, release 1.4
     - run U, release 2.2
     - run V, release 3.2
   * - verdict
     - SIGNOFF OPEN, 28 passed, open: electrical
     - SIGNOFF OPEN, 28 passed, open: electrical
     - SIGNOFF OPEN, 28 passed, open: electrical
   * - setup, worst of 60 items
     - +0.624 ns at 8.695 ns
     - +0.206 ns at 8.0 ns
     - +0.474 ns at 8.695 ns
   * - hold
     - +0.124 ns
     - +0.138 ns
     - +0.121 ns
   * - electrical
     - open, the ``spi_miso`` row alone (10.25 pF)
     - the same
     - the same
   * - power on the virus workload
     - 36.15 mW (clock 8.93, pads 10.80)
     - 37.53 mW (clock 9.07, pads 10.85)
     - 38.22 mW (clock 9.23, pads 10.24)
   * - drop, sign-off's own at virus power
     - VDD 0.238% (2.85 mV), VSS 0.219%
     - VDD 0.245% (2.94 mV), VSS 0.244%
     - VDD 0.280% (3.36 mV), VSS 0.275%
   * - drc
     - 4 of 4 items: ``own/topmetal2_spacing`` (1 rule ran, no marker), the GDS
       against the database, 863 rules of the kit's decks and density, 0 markers
     - the same
     - the same
   * - LVS, gatesim, rtl
     - 25 of 25, 24 of 24, 7 of 7
     - 25 of 25, 24 of 24, 7 of 7
     - 25 of 25, 24 of 24, 7 of 7
   * - mutants (all, control)
     - 28 of 30, 18 of 20 (survivors 17, 18, 94, 107)
     - the same
     - 29 of 30, 17 of 20 (survivors 18, 94, 95, 107)
   * - coverage (lines, branches)
     - 99.85%, 99.65%
     - 99.85%, 99.63%
     - 99.85%, 99.65%
   * - synthesized cells (sign-off's count)
     - 55,553
     - 56,821
     - 68,351

The figures of runs T, U and V equal those of runs S, R and Q on releases 1.3, 2.1 and
3.1, but for coverage. Runs T and V give 99.85% of lines and 99.65% of branches, where run
record "Whole sign-off of releases 1.3, 2.1 and 3.1" gives 99.6% and 99.1% for runs S and
Q on the same sources and bench (run U's 99.85% and 99.63% match run R's rounded 99.8%
and 99.6%). Those runs' reports are not in this build, and the difference was not
traced. The runs' ``--record`` wrote ``setup_slack_ns`` of ``xpdr`` and ``xpdr_4link``
to ``runs/signoff.csv`` with one digit more (0.623829 for 0.62383, 0.473508 for 0.47351)
and left the other rows as they were. The drc item of the project's deck passed in each
run.

To see that item fail, ``signoff run --only drc -j 5`` ran on release 1.3's layout,
rebuilt in the worktree of commit d64ed9e, with a copy of the three-link configuration
that names the deck (uncommitted, 17:40 to 18:35). It ended ``SIGNOFF FAIL`` on drc, 4
of 5 items, the one failed item being the project's::

    fail own/topmetal2_spacing/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um,
         over a run of more than 50.0 um, is 5.0 um' at (1276.80, 345.38) in xpdr_chip,
         (1276.80, 2213.68) in xpdr_chip

The kit's decks, with their recommended rules, gave no marker on that layout.

The ``spi_miso`` row was tried again in each run: the sign-off still judges
``u_pad_spi_miso/pad`` at 10.25 pF (10.24 pF at the typical and fast corners) in nine
mode and corner items, and the pending rows stay with version 1.6d named.

The project's scripts
---------------------

``make signoff-scripts-xpdr`` ran on release 1.4's final netlist and run T's files and
passed: scan shift 20 of 20, ``xcheck`` 7 of 7 in each netlist run and its case, drop at
1.25 times run T's power VDD 0.297% (3.57 mV) and VSS 0.273%, worst of 2,192 clock cells
0.297%, ``check-floorplan`` and its case, ``final-equiv`` EQUIVALENT, irq spread 0.896 ns
at slow and 0.594 ns at fast, ``corner-timing``, ``timing-bar-case``,
``held-nets-case``, ``rates-bench`` and ``rates-bench-case`` and ``irq-arrivals-case``.

``make signoff-scripts-xpdr_125`` passed on release 2.2's with run U's: scan shift 20 of
20, ``xcheck`` with its case, drop at 1.25 times run U's power VDD 0.307% and VSS 0.306%
(worst of 2,108 clock cells 0.307%), ``grade-equiv`` EQUIVALENT, irq spread 1.089 ns at
slow and 0.657 ns at fast, the MBIST enable report (worst slack 9.185 ns at slow and
13.390 ns at fast), the grade's benches at 8.695 and 8.3 ns, ``rates-bench`` at 8.0 ns
and every case.

``make signoff-scripts-xpdr_4link`` passed on release 3.2's with run V's: scan shift 20
of 20, ``xcheck`` with its case, drop at 1.25 times run V's power VDD 0.350% (4.20 mV) and
VSS 0.344% (worst of 2,722 clock cells 0.350%), ``derivative-check-floorplan``,
``derivative-equiv`` EQUIVALENT, irq spread 0.961 ns at slow and 0.604 ns at fast, the
band utilization (41.3% and 42.3% against 64%) and its case, the MBIST enable report
(worst slack 11.104 ns at slow and 14.920 ns at fast), the derivative's benches,
``rates-bench`` at four links and every case. All three drops equal those of runs S, R
and Q.

Then ``make ir-report-case check-backend-cases pad-load pad-load-case closure-case
topmetal2-spacing-case``, the tail of ``make signoff``, passed (``pad-load`` 69 of 69 pad
corners).

CI (``.ci/run`` on a clean clone of commit fdf6a30 with an empty HOME) passed in 788 s
beside run V, and in the same clone ``make -j3 finish grade-finish derivative-finish``
rebuilt the three final DEF files with the MD5 sums of the build that runs T, U and V
judged.

Not run
-------

* ``make signoff`` as one whole run, and on a clean checkout.
* No release run (``--release``); each would fail on the ``spi_miso`` row.
* Releases 1.0 to 3.0 were not rebuilt or checked for TM2.bR; they have the ring of
  releases 1.3 to 3.1 by their flow settings.
* Whether the kit's deck misses other rules as it misses TM2.bR was not checked; only
  TM2.bR has a deck of the project's.

Second pass: well spacing, clock trunk, fill and the whole sign-off
==================================================================

Run A's DRC decks, all but the first of the extra ones, had finished by the end of the
last session but were not read before its record was written. Besides the density
rules they marked 776 places of NW.b1 along the 1.44 um gap between link 1's and link 2's SRAMs,
which stand back to back: both draw their n-wells to the edge, and the rule wants
1.8 um of p-well between n-wells of different nets. The main deck's other markers were
Pad.fR, which sign-off notes and does not count. The front-end deck and five of the six
extra decks were clean; the first extra deck had not finished.

Changes
-------

* Floorplan. The upper SRAM of a back-to-back pair now starts on the first row that
  leaves 1.8 um, so the gap is 5.22 um.
* Clock trunk. ``clk`` now climbs from its south pad to the core's centre on four
  ``sg13g2_buf_16`` cells in the channel between link 0's SRAM and candidate SRAM A, and
  the tree builder branches from there. The tree is as balanced as the tool's own
  (latency 2.39 to 2.51 ns, skew 121 ps at the slow corner).
* Clock buffers over the link bands now stand beside the TopMetal1 straps: 515 of the
  1,999 tree buffers moved along their rows before legalization.
* Fill. Each metal is now filled in passes, from 5 um squares down to 1 um bars, each
  pass filling what the larger shapes left, at the kit's least filler spacing (0.42 um).
  Metal5's squares stand 1.5 um apart to stay under its 60% maximum. The front-end fill
  is a GatPoly square over an Activ square with the kit's 0.18 um end cap, kept off every
  placed cell. The kit's density deck, run alone on run C's layout with this fill, found
  no marker.
* Hand-off views. ``make views`` writes the LEF, a timing model for each corner (one
  session each), the netlist, the parasitics and the constraints of all three modes.

The trunk-only layout was built once at 8 threads and once at 4, and both final DEFs had
the same checksum; every later layout run used 4 threads, the Makefile's default.

Subset runs on the routed layout
--------------------------------

``signoff run --only slack,electrical,clocks`` on each routed layout:

=============================  ===============  ==============  ================
layout                         setup (ns)       hold (ns)       clock items
=============================  ===============  ==============  ================
run C (record 005)             +0.610           +0.058          27 of 27
trunk                          +0.120           +0.086          27 of 27
trunk, buffers beside straps   +0.542           +0.065          27 of 27
=============================  ===============  ==============  ================

With the trunk alone the worst setup path ran through the register file's read mux
(``target[3]`` to ``host_rdata[1]``). The layout with the buffers beside the straps has
a different tree and repair, and that path is no longer the worst.

Whole sign-off, run D
---------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit a8b4a30, with
its build folder under ``/var/cache``: synthesis to GDS in about 10 minutes at 4
threads, then every check. The final DEF equals the one of the last subset run above
(same checksum), so its slack figures hold here too. Excerpts::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       17 of 17 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   19 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  corners      15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       27 of 27 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          31 of 31 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          25 of 25 items passed
    FAIL  drc          3 of 4 items passed, 7620 s
          fail pending/*: nothing fails under the pending row xpdr:drc: remove the row
          note: not counted: 854 markers inside black boxes, where a bond pad meets
                its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    PASS  goals        3 of 3 items passed
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row xpdr:record: remove the row
          note: 18 figures were written to runs/signoff.csv, not compared
    figures (a selection): setup_slack_ns=0.541649 hold_slack_ns=0.064968 power_mw=34.834
    SIGNOFF FAIL xpdr (not signed off): 26 passed; failed: drc, record; open: electrical;
                 not applicable: lock, frozen, rebuilt, levels, faults

Its passing drc items are ``gds/wires`` (no shape of the database missing from the
GDS), ``gds/cells`` (no cell differs) and ``deck`` (863 KLayout rules and the density
deck, no marker; ``drc_violations`` = 0). The drc check failed only because its pending
row had become stale, and record failed on its stale row too, having written its 18
figures without comparing them. Both rows are removed and the written
``runs/signoff.csv`` is committed as the run left it. No whole run has been made since,
so the verdict OPEN that this should give is not yet shown. A subset run in the same
build at commit b262634 (``--only slack,record``) gave ``PASS  record  4 of 4 items
passed`` against the committed file, with slack 60 of 60 and the same figures. The drc check took 2 hours
7 minutes, most of it in the first of the six extra decks, and the whole ``make
signoff`` 2 hours 18 minutes.

The lock check printed N/A, since the clean checkout has no lock beside it; it was run
on its own in the working copy at commit c90ed27, whose locked files are those of
a8b4a30: ``PASS  lock  2 of 2 items passed``.

The kit's density deck inside the drc check, on the final GDS:

=========  ========  =============
layer      density   limits
=========  ========  =============
Activ      38.73%    35 to 55%
GatPoly    19.63%    at least 15%
Metal1     38.65%    35 to 60%
Metal2     40.89%    35 to 60%
Metal3     52.09%    35 to 60%
Metal4     55.31%    35 to 60%
Metal5     55.05%    35 to 60%
TopMetal1  48.49%    25 to 70%
TopMetal2  39.63%    25 to 70%
=========  ========  =============

No 800 um window fell under its minimum (the deck lists only failing windows). The main
deck marked only Pad.fR at the bond pads against their I/O cells (854 markers), which
sign-off notes and does not count, and the n-well deck nothing: the NW.b1 markers of run
A are gone.

The project's scripts on this build (``make scan-sim xcheck`` on the final netlist and
``make ir-report`` on the run's drop files):

::

    scan shift: 20 passed, 0 failed
    xcheck: 7 passed, 0 failed            (RTL and final netlist)
    PASS VDD worst drop at 1.25 x load: 0.302% (3.62 mV), limit 2.0%
    PASS VDD worst clock cell at 1.25 x load: 0.302% (clkbuf_leaf_36__000452_), limit 1.5%, 2110 clock cells
    PASS VSS worst drop at 1.25 x load: 0.260% (3.12 mV), limit 2.0%
    PASS VSS worst clock cell at 1.25 x load: 0.260% (clkbuf_0_clk_trunk_014717), limit 1.5%, 2110 clock cells

The four trunk buffers share the chip's worst VDD drop (3.62 mV at 1.25 times the
load), because the channel between the southern SRAMs has no macro grid. The clock
buffers moved beside the straps did not change the worst figure, which was 0.30% in run
C too.

Not run or open
---------------

* ``electrical`` stays open on the ``spi_miso`` pad load (10.25 pF against tables that
  end at 10 pF), as ``signoff/pending`` says.
* The fill script was checked by the kit's decks on the whole chip only as part of run
  D. A later variant that fills Metal3 to Metal5 with fewer bar sizes was tried outside
  the repository and not taken.
* Activ fill keeps 1.28 um from cell outlines; the kit's 1.5 um rule to PWell:block does
  not apply, because the design draws no PWell:block.

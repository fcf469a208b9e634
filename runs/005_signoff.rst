Whole sign-off runs on the routed chip
======================================

Three runs of the sign-off command judged the routed, filled and sealed chip.

* Run A (``build/signoff/full``): the first layout from the back end, every check.
* Run B (``build/signoff/full2`` and ``full2b``): the layout rebuilt after the reset
  fix below, every check but drc, lvs, rtl, coverage and mutants.
* Run C (``build/signoff/runc``): the final layout, which ``make finish`` builds from
  commit 2358968 (no layout script has changed since), every check but drc, lvs, rtl,
  coverage and mutants. Its DEF equals the one the back end left after its last round.

Run A
-----

::

    PASS  slack        63 of 63 items passed
    PASS  clocks       27 of 27 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          25 of 25 items passed
    FAIL  crossings    fail reset/rst_n: rst_n to u_core.g_link[0].u_link.active_q: stage 1 of 2 ...
    FAIL  gatesim      6 of 22 items passed
    FAIL  equiv        fail registers: 10241 of 10263 registers' next states differ ...
    FAIL  electrical   worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

Causes and fixes:

* Crossings. Synthesis had folded the reset synchronizer's test bypass into the logic
  that reads the reset, so the raw reset reached 1,175 flops of each link through mixed
  gates. The bypass is now a kit mux cell, which synthesis keeps, and the crossings are
  listed by scheme in the sign-off configuration.
* Equivalence and rtl compared the scan flops in test mode; the configuration now says
  that the layout inserts scan and holds ``scan_en`` and ``test_mode`` low.
* Gate-level simulation. The bench assumed that memories it had not written read zero,
  which holds only for a zero-initialized RTL simulation. Every run now clears the
  memories with MBIST first, and the chip reset now has a falling edge.
* Electrical. The three-state pad of ``spi_miso`` is characterized to 10 pF, and the
  board's 10 pF plus its own 0.25 pF lies beyond. This stays open.

Run B
-----

::

    PASS  crossings    14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       27 of 27 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    FAIL  electrical   u_pad_spi_miso/pad 10.25 pF; u_results.u_macro/A_WEN 0.607 ns (at most 0.595)
    figures: setup_slack_ns=0.68282 hold_slack_ns=0.055914 power_mw=35.331

The slew on the results SRAM's write enable was cleared by a larger repair margin at
global route; a later subset run on that layout gave slack 60 of 60, antenna passing and
electrical failing on the ``spi_miso`` load alone.

Run C
-----

::

    PASS  slack        60 of 60 items passed
    PASS  clocks       27 of 27 items passed
    PASS  crossings    14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    OPEN  electrical   worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    figures: setup_slack_ns=0.61023 hold_slack_ns=0.058351 power_mw=35.333
    SIGNOFF PARTIAL xpdr (not signed off): 23 passed; open: electrical

The results SRAM's write-enable slew of run B is gone: a larger repair margin at global
route cleared it.

IR drop
-------

Static drop at the measured virus power of 35.3 mW (run C; run B gave the same to
0.01 mV), and scaled to 1.25 times it by ``make ir-report``:

=====  ==================  =====================  =========================
rail   worst, measured     worst, 1.25 x load     worst clock cell, 1.25 x
=====  ==================  =====================  =========================
VDD    2.89 mV (0.24%)     3.61 mV (0.30%)        0.30% (clkbuf_leaf_57__000387_)
VSS    2.60 mV (0.22%)     3.25 mV (0.27%)        0.27% (clkbuf_0__000387_)
=====  ==================  =====================  =========================

The limits are 2% per rail and 1.5% at clock cells at 1.25 times the load. The maps are
``doc/img/ir_vdd.png`` and ``doc/img/ir_vss.png`` (blue for no drop, red for each
rail's own worst). The drop peaks in the centre east, between the loop unit and the
phase measurement, far from the pads.

Not run or open
---------------

* DRC ran only in run A. Its density deck, on the first fill, reported::

      GatPoly    Density % = 11.70%  [Min = 15.00%]
      Metal1     Density % = 34.90%  [Min = 35.00%,  Max = 60.00%]
      Metal2     Density % = 26.23%  [Min = 35.00%,  Max = 60.00%]

  with the fill shape rules M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h, AFil.g and GFil.g
  broken. Two of the six extra decks finished with no error; the main deck and the other
  extras had not finished when this record was written. The later fill measures Metal1
  at 40.1%, GatPoly at 16.5% and Metal2 at 34.3% by the project's own script, so Metal2 is still
  short; no deck has judged it.
* The rtl check, repeated on run B's layout after the scan entry was added
  (``build/signoff/rtl2``), passes; 345 of its 32,502 compare points rest on 20,000
  random cycles rather than a proof (mixer products in the links).
* The ``spi_miso`` load stays open (signoff/pending).

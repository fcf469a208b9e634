Release 1.1 run
===============

``signoff run signoff/xpdr_eco1.toml --release`` ran once on the build of sign-off run G
(commit a32820b, clean checkout beside the project's own, build under ``/var/cache``),
with its own output folder, after run G's two configurations had ended. The checkout
had moved to commit 423c292 for the closure and hand-off fixes, whose stages equal
a32820b's, so it judged run G's layout and ECO. It took about 40 minutes and ended::

    FAIL  electrical   19 of 28 items passed, 299 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad
               1.025e+04 fF (at most 1e+04) [open: tool: as for xpdr, ...]
    PASS  frozen       6 of 6 items passed, 712 s
    PASS  lvs          25 of 25 items passed, 2285 s
    PASS  drc          3 of 3 items passed, 2345 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL xpdr_eco1 (not signed off): 30 passed; failed: electrical;
                 not applicable: rebuilt, levels, faults

Every other check passed: lock, design, size, placement, structure, grid, antenna,
bench (17 of 17), parasitics, corners, slack (60 of 60), crossings, macros, equiv,
coverage, exceptions, clocks, constrained, sdc, mutants, gatesim (24 of 24), frozen,
routing, power, IR, rtl, LVS, DRC, goals and record. The record check held the run's
figures to the ``xpdr_eco1`` rows that run G wrote, and all 20 were within their
tolerances.

The electrical check failed on the nine capacitance items of ``spi_miso``, the same pin
and figures as in release 1.0 (run record "Release 1.0 run"). A release lets no row
stay open, so the ``tool:`` row that covers it in the whole run is no excuse here, and
the chip is not signed off. The release's DRC ran the main deck and the density deck
only; run G ran the kit's extra rules on the same GDS and found no marker.

Releases 1.3, 2.1 and 3.1
=========================

Verification of releases 1.2 and 3.0 found two faults in how the links and the return
take their rates, a DAC pad on the north midline, and a crossing reason that does not
hold when the chip reset ends in mid-frame. The rate faults need new registers in the
links, the loop unit and the return generator, and the spare sets of releases 1.0 to 1.2
hold no flip-flop, so every configuration was laid out anew from synthesis: three links
at 115 MHz (release 1.3, ``xpdr``), the 125 MHz grade (release 2.1, ``xpdr_125``) and the
four-link derivative (release 3.1, ``xpdr_4link``). This record covers the mends, the
layout trials and the sign-off runs on the project's build.

Sources
-------

``rtl/`` now holds release 1.2's function: ECO 1's and ECO 2's RTL patches are folded
in (commit 06e9a50), and ``make source`` applies only their locked bench patches to a
copy for the bench and the model. The model is the lock's, which keeps the carrier's
initial rate as the link took it.

* Carrier initial rate. The loop unit took the live ``CARRIER_RATE_INIT``, so a write
  while the link ran moved the running carrier at the next update. Each link's
  integrator now holds the initial rate plus ``carrier_int`` and loads the setting
  until the link's first sample (commit eb0a6fd).
* Apply sample. The link compared ``index + 1`` on sample A - 1 and let the next sample
  use the waiting rates whatever its index, and the return moved its rates on sample
  A - 1. A sample-path reset between A - 1 and A, with the next rate write in the gap,
  made period n + 2 run on later rates. The link now recomputes its hand-over every
  cycle from the next sample's index, and the return decides it on the bus copy two
  cycles ahead, blocked by the reset in both cycles.
* Synthesis at three links went from 56,029 to 55,577 cells; the locked bench's figures
  did not move (workload 44,840, 48,307 and 49,825 cycles).

``tb/rates_tb.sv`` drives both cases from the specification and the model and runs as the
sign-off's extra bench. On the RTL before the mend it failed in every configuration:

.. list-table::
   :header-rows: 1

   * - sources
     - init_write
     - apply_reset
   * - three links, before the mend
     - BENCH FAIL 12 errors
     - BENCH FAIL 115 errors
   * - grade at 8.0 ns, before the mend
     - BENCH FAIL 12 errors
     - BENCH FAIL 113 errors
   * - four links, before the mend
     - BENCH FAIL 16 errors
     - BENCH FAIL 115 errors
   * - each configuration, mended
     - BENCH PASS
     - BENCH PASS

::

    BENCH FAIL [...] four periods after the initial rates were written: link 0 rate word 0:
               got 0x2101a67c, expected 0x2001a67c
    BENCH FAIL [...] dump 6 after the release: link 0 dump 6 DUMP word 2: got 0x22a31,
               expected 0xfffff433

Pads and crossings
------------------

The north edge, east to west, is now VDD, ``dac_q[6:0]``, VSS, ``spi_sck``,
``spi_cs_n``, VDD, ``spi_mosi``, VSS, ``spi_miso``, IOVSS, ``irq`` in all three
floorplans. The check takes ``dac_q[0]`` below index 8, as the south rule does, and
rejects the old order by ``north halves`` alone (``tests/cases/middle_dac_pad``).

The crossing row that named ``u_core.u_spi_slave.*`` now names the held request and the
answer synchronizer, and a second row names the frame registers, released only by
``spi_cs_n`` falling. With the wildcard gone the first try failed (13 of 14 items:
``bit_count`` and 39 more fell to the reset row); with both rows ``crossings`` passes.

Layout trials
-------------

All trials at 4 threads, judged at placement or after routing in the flow's own timing.

.. list-table::
   :header-rows: 1

   * - trial
     - what
     - result
   * - three links, RTL before the mend
     - the grade's flow settings on ``flow/xpdr``
     - route stopped: held nets 1,499, 0 changed, 2 over (scan_en buffers of buf_1)
   * - same
     - case settings lifted for placement's repair
     - routed, held nets 0 over, setup +0.874 ns, hold +0.066 ns
   * - mended RTL, all three
     - same flow
     - three links -0.142 ns and held nets 1 over; grade -2.328 ns, stopped by the
       bar; derivative +0.783 ns
   * - mended RTL, all three
     - scan-enable nets held after repair, second repair after legalization
     - placement +0.953, +0.342 and +0.783 ns; routed, held nets 0 over
   * - grade
     - sign-off electrical on that layout
     - ``rebuffer5256/X`` 390 fF over 300 fF and a 2.511 ns slew over 2.507 ns
   * - all three
     - route repairs slew and load again on its final parasitics
     - grade's pass 2 fixed both pins; ``route_limits`` passes in all three

Two causes sat behind the placement losses. Placement's repair saw no slew on the
scan-enable nets, which case analysis holds, and ``repair_timing`` then sized their
buffers down for area; and the repair's rebuilt logic could land far from the pins it
joins (an ``a21oi_1`` drove 0.124 pF at 1.6 ns toward the results SRAM), which
legalization leaves as it is. The grade's electrical misses came from the incremental
route of the corner repair, which took one net from 0.177 to 0.389 pF.

Sign-off runs
-------------

Run N (``signoff run signoff/xpdr.toml -j 5 --record``, 1 h 45 min) and run O (the same for
``xpdr_125``) ran side by side on the project's build of commit 4758ee4 from 12:20 and
12:21, after ``make source``, and ended at 14:05 and 14:08. Run P (``--only parasitics,slack,corners,electrical,crossings``
on ``xpdr_4link``) ran beside them at the start. ``make front``, ``grade-front`` and
``derivative-front``'s checks had run on the same sources before.

::

    SIGNOFF OPEN xpdr (not signed off): 28 passed; open: electrical; not applicable: frozen,
                 rebuilt, levels, faults, record
    SIGNOFF OPEN xpdr_125 (not signed off): 28 passed; open: electrical; not applicable: frozen,
                 rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, run N
     - release 2.1, run O
     - release 3.1, run P and front
   * - setup, worst of 60 items
     - +0.624 ns
     - +0.206 ns
     - +0.474 ns
   * - hold
     - +0.124 ns
     - +0.138 ns
     - +0.121 ns
   * - electrical
     - open, ``spi_miso`` row alone
     - open, ``spi_miso`` row alone (19 of 28)
     - open, ``spi_miso`` row alone
   * - power on the virus workload
     - 36.15 mW
     - 37.53 mW
     - not run
   * - drop at 1.25 times that power (``make ir-report``)
     - VDD 0.297%, VSS 0.273%, clock cells 0.297%
     - VDD 0.307%, VSS 0.306%, clock cells 0.307%
     - not run
   * - DRC, LVS
     - 0 markers, 25 of 25
     - 0 markers, 25 of 25
     - not run
   * - mutants (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - coverage (lines, branches)
     - 99.6%, 99.1%
     - 99.8%, 99.6%
     - 99.6%, 99.1%
   * - cells (sign-off)
     - 55,553
     - 56,821
     - 68,376 synthesized

Run N's record rewrote the ``xpdr`` rows of ``runs/signoff.csv``, and run O's the
``xpdr_125`` rows. The survivors are the three of release 1.2 (the scan tail, the age
counter, the pass flag of the capture) and, at three links, the loop unit's ``kept``
stuck at 1, which no test at the pins can reach (run record "Whole sign-off of releases
1.3, 2.1 and 3.1" gives the reason). At four links the survivors are run M's less link 1's dump
request, which ``tb/derivative_tb.sv`` catches.

CI (``.ci/run`` on a clean clone of commit 0089748 with an empty HOME) passed in 1,458 s
beside runs N and O.

Not run
-------

* ``make signoff`` as one whole run on a clean checkout. The runs above used the
  project's build.
* Of the project's own scripts on these layouts, only ``make check-floorplan
  check-floorplan-case``, ``make rates-bench rates-bench-case`` and ``make ir-report``
  (runs N and O) ran. Scan shift, the reset-unknown check, the closure and corner timing
  reports, irq arrivals, the final netlist's equivalence by the project's own target,
  the MBIST enable reports and the stricter antenna deck were not run.
* Release 3.1's DRC, LVS, drop, power, gatesim and rtl checks: its whole sign-off did not
  fit beside runs N and O in memory or in the session.
* No release run (``--release``) was made; each would fail on the ``spi_miso`` row.
* A better test for the ``kept`` survivor.

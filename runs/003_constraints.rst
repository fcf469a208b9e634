Constraints against the early sign-off run
==========================================

The first early run of sign-off on the placed design (``--early``, all three modes)
failed three checks:

::

    FAIL  exceptions   4 of 26 exceptions match no path in any mode
    FAIL  sdc          no set_driving_cell for both edges, min and max
    FAIL  constrained  adc_clk to clk: no bound on the paths to ...accumulator_i[21]/SCD ...
                       spi_sck to clk: no bound on the paths to u_spi_slave.u_cs_sync.meta/D

Causes and fixes:

* Paths from the ADC pins to the first flop of each scan chain, and ``spi_cs_n`` into
  its ``clk`` synchronizer, had been cut with false paths, which leaves a crossing
  without a bound. Each now has a ``set_max_delay -ignore_clock_latency`` that counts
  the pin's budget plus the 8 ns of the other crossings, and ``set_false_path -hold``.
* Two false paths written with ``-through`` a port matched nothing; they went with the
  change above.
* Every input now has a driving cell (``sg13g2_buf_4``), and the sign-off configuration
  names that driver, because the specification gives none.

After the change the early run reads::

    PASS  lock
    PASS  constrained  26 of 26 items passed
    PASS  sdc          31 of 31 items passed
    PASS  exceptions   3 of 3 items passed
    SIGNOFF PARTIAL

and the placed netlist, with its 20 stitched chains, is proved equal to the RTL with
``scan_en`` and ``test_mode`` held low.

Integration notes
=================

Molfetta-XPDR is sold as a whole chip, so integration means the board and the test
program. These notes give what they must provide and what they can rely on. Pins,
registers and formats are in the interface document; behaviour is in the
specification.

Supplies
--------

* The core takes 1.2 V on six VDD and six VSS pads: two pairs each on the north and
  south edges and one pair each on the east and west edges. Every pad must be bonded,
  because the static drop budget assumes current enters through all twelve.
* The I/O ring takes 3.3 V on three IOVDD and three IOVSS pads. The ADC (west) and DAC
  (east) edges each have their own pair, because the 21 DAC outputs switch together at
  16 mA.

Clocks
------

* ``clk`` is the 115 MHz core clock. It has no relation to the sample clock.
* ``adc_clk`` comes from the ADC at 40 MHz with the data. The chip forwards it in phase
  to the DAC on ``dac_clk``; the DAC must capture on the rising edge.
* ``spi_sck`` runs at up to 10 MHz and may stop between frames.

Reset and start
---------------

#. Hold ``rst_n`` low for at least four cycles of ``clk`` and of ``adc_clk`` with both
   clocks running, then release it.
#. Raise ``spi_cs_n`` for at least 100 ns before the first frame; the SPI frame logic
   accepts nothing until it has seen ``spi_cs_n`` high after the reset.
#. Write the link settings, the epoch source and period, the return settings and the
   candidates, then enable the links. Soft resets in ``CTRL`` let a link, the sample
   path or the measurement unit be restarted alone.
#. Results arrive after each epoch, with ``irq`` high until ``IRQ_CLEAR`` is written.

A sample-path soft reset must be held for at least one SPI word (3.2 us at 10 MHz), which
any register write gives, so that both FIFO sides see it.

Board loads and timing
----------------------

Budgets at the pins, against the pin of the clock named:

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - budget
     - load
   * - ``adc_i``, ``adc_q``
     - ``adc_clk``
     - input delay 2 to 11 ns
     -
   * - ``dac_i``, ``dac_q``
     - ``dac_clk``
     - output delay 0 to 10 ns
     - 10 pF
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sck``
     - input delay 0 to 20 ns
     -
   * - ``spi_miso``
     - ``spi_sck``
     - output delay 0 to 20 ns
     - 10 pF
   * - ``irq``
     - none
     - level
     - 10 pF

``rst_n`` and ``pps`` are asynchronous and synchronized on chip. A PPS pulse must be
high for at least two ``clk`` periods.

Test
----

* Scan: hold ``test_mode`` and ``scan_en`` high, and drive ``clk``, ``adc_clk`` and
  ``spi_sck`` at up to 20 MHz. Chain *c* enters on ``adc_i[c]`` (c < 10) or
  ``adc_q[c - 10]`` and leaves on the DAC pin of the same number. Chains 0 to 17 are on
  ``clk``, chain 18 on ``adc_clk`` and chain 19 on ``spi_sck``; the tester budget is
  10 ns each way.
* ``test_mode`` bypasses the reset synchronizers, so the tester controls reset directly.
* MBIST runs from SPI in functional mode (``MBIST_CTRL``) and reports per macro in
  ``MBIST_STATUS``. It leaves every memory cleared, so candidates must be written again.

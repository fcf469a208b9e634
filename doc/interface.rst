Molfetta-XPDR interface
=======================

This document gives what the host, the ADC, the DAC and the tester see at the pins
and in the registers. Behaviour behind the registers is in the specification.

Pins
----

==============  =========  ========================  ==================================================
pin             direction  pad                       function
==============  =========  ========================  ==================================================
``clk``         in         sg13g2_IOPadIn            core clock, 115 MHz
``rst_n``       in         sg13g2_IOPadIn            chip reset, active low, asynchronous assertion
``pps``         in         sg13g2_IOPadIn            pulse per second; its rising edge is an epoch
``test_mode``   in         sg13g2_IOPadIn            1 in scan and in test; bypasses reset synchronizers
``scan_en``     in         sg13g2_IOPadIn            scan shift enable
``adc_clk``     in         sg13g2_IOPadIn            sample clock forwarded by the ADC, 40 MHz
``adc_i[9:0]``  in         sg13g2_IOPadIn            I sample, two's complement; scan in 0 to 9
``adc_q[9:0]``  in         sg13g2_IOPadIn            Q sample, two's complement; scan in 10 to 19
``dac_clk``     out        sg13g2_IOPadOut16mA       ``adc_clk`` forwarded to the DAC
``dac_i[9:0]``  out        sg13g2_IOPadOut16mA       I output, two's complement; scan out 0 to 9
``dac_q[9:0]``  out        sg13g2_IOPadOut16mA       Q output, two's complement; scan out 10 to 19
``spi_sck``     in         sg13g2_IOPadIn            SPI clock, up to 10 MHz, idle low
``spi_cs_n``    in         sg13g2_IOPadIn            SPI chip select, active low
``spi_mosi``    in         sg13g2_IOPadIn            SPI data in
``spi_miso``    out        sg13g2_IOPadTriOut16mA    SPI data out, driven while ``spi_cs_n`` is low
``irq``         out        sg13g2_IOPadOut16mA       results ready, high until cleared, and in release
                                                     1.2 also while any ``ERRORS`` bit is set
==============  =========  ========================  ==================================================

The ring also holds 6 core VDD, 6 core VSS, 3 IOVDD and 3 IOVSS pads, 70 pads in all.

Sample interfaces
-----------------

The ADC drives I and Q with ``adc_clk``, and the chip samples them on each rising
edge. They change between 2 ns and 11 ns after a rising edge of ``adc_clk`` at its
pin, and are captured on the next rising edge.

The DAC captures ``dac_i`` and ``dac_q`` on the rising edge of ``dac_clk``. The chip
drives them within an output delay of 10 ns maximum and 0 ns minimum against that
edge, into 10 pF. Each DAC sample is held for one ``adc_clk`` period. The delay from
an ADC sample at the pins to its return sample at the DAC pins is a fixed number of
``adc_clk`` cycles after every sample-path reset (specification, Turnaround delay): the
DAC captures the return sample of the ADC sample captured at ``adc_clk`` rise *n* at
rise *n* + 15.

SPI
---

SPI mode 0 (clock idle low, data sampled on the rising edge and changed on the falling
edge), MSB first, up to 10 MHz. Input and output budgets are 20 ns of the 50 ns half
cycle, into 10 pF.

A frame starts with ``spi_cs_n`` falling and ends with it rising:

#. Header, 16 bits: bit 15 is 1 for a read and 0 for a write; bits 14 to 0 are the
   word address.
#. Write: 32-bit data words follow. Each word is written at the current address when
   its 32nd bit is sampled, and the address then increments.
#. Read: eight dummy clocks follow the header, then 32-bit words from the current
   address, incrementing. ``spi_miso`` is 0 during the header and dummy bits.

A word that is not complete when ``spi_cs_n`` rises is not written. A frame that
starts while the chip reset is asserted, or that was running when the chip reset
ended, is ignored up to the next rise of ``spi_cs_n``; ``spi_miso`` is then driven
low. ``spi_cs_n`` must stay high for at least 100 ns between frames.

Register map
------------

Addresses are 32-bit word addresses. Unlisted addresses read zero and ignore writes.
A write to a read-only register is ignored, and write-only registers read zero. Fields
not named are zero.

Chip registers
~~~~~~~~~~~~~~

=======  ================  ====  ===========================================================
address  name              type  fields
=======  ================  ====  ===========================================================
0x0000   ``ID``            RO    0x5850_4452
0x0001   ``CTRL``          RW    [0] sample-path reset, [1] measurement reset,
                                 [7:4] link reset, one bit per link; reset value 0
0x0002   ``STATUS``        RO    [3:0] link_busy, [4] sample_busy, [5] meas_busy,
                                 [6] pass_active, [7] results_ready, [8] mbist_busy
0x0003   ``ERRORS``        W1C   [0] dac_underflow, [1] adc_overflow, [2] cand_write_refused,
                                 [3] cand_read_refused, [4] epoch_overrun; in release 1.2 any
                                 bit set holds ``irq`` high
0x0004   ``IRQ_CLEAR``     WO    writing bit 0 as 1 clears results_ready, and ``irq`` with it
                                 unless an ``ERRORS`` bit is set (release 1.2)
0x0005   ``EPOCH_CTRL``    RW    [0] source: 0 = ``pps``, 1 = internal counter
0x0006   ``EPOCH_PERIOD``  RW    [31:0] internal epoch period in samples, at least 2,048
0x0007   ``RETURN_CTRL``   RW    [0] enable, [2:1] return link; a write arms realignment
0x0008   ``TURNAROUND``    RW    [31:0] return carrier ratio, unsigned Q2.30
0x0009   ``CODE_TO_WL``    RW    [31:0] code half chips to wide-lane cycles, Q8.24
0x000A   ``RESULT_PTR``    RO    [7:0] next results SRAM word to be written
0x000B   ``EPOCH_COUNT``   RO    [15:0] epochs scored since the measurement reset
0x000C   ``MBIST_CTRL``    WO    writing bit 0 as 1 starts MBIST
0x000D   ``MBIST_STATUS``  RO    [0] done, [1] busy, [14:8] fail: links 0 to 3, candidate A,
                                 candidate B, results
0x000E   ``LINK_COUNT``    RO    NUM_LINKS
0x000F   ``SCORE_SPAN``    RO    [15:0] cycles from a link's first candidate read to its last,
                                 inclusive, in the last pass (the largest over its links)
0x0010   ``SCORE_FILL``    RO    [15:0] cycles from the epoch sample's arrival at the phase
                                 measurement to the first candidate read, in the last pass
0x0011   ``LOOP_LATENCY``  RO    [7:0] cycles from a dump strobe to the last rate register
                                 written for it, for the last dump whose rates were written
=======  ================  ====  ===========================================================

Reset values are zero except where stated. Bits and pages of links at or above
``LINK_COUNT`` (link 3 in this chip) read zero and ignore writes. ``ERRORS`` bits are set by the hardware and
cleared by writing 1. ``irq`` is high while ``STATUS.results_ready`` is set, and in release
1.2 also while any ``ERRORS`` bit is set. The cycles at which it changes are in the
specification (Interrupt).

Link registers
~~~~~~~~~~~~~~

Link *k* occupies 64 words from ``0x0100 + 0x40 * k``. Offsets:

======  ======================  ====  ======================================================
offset  name                    type  fields
======  ======================  ====  ======================================================
0x00    ``LINK_CTRL``           RW    [0] enable, [1] loop_closed
0x01    ``INT_LEN``             RW    [15:0] samples per period, 800 to 40,000
0x02    ``CARRIER_RATE_INIT``   RW    [31:0]
0x03    ``CODE_RATE_INIT``      RW    [31:0] half chips per sample, times 2^32
0x04    ``TONE_A_RATE_INIT``    RW    [31:0]
0x05    ``TONE_B_RATE_INIT``    RW    [31:0]
0x06    ``TONE_A_RATIO``        RW    [31:0] Q2.30 of the carrier rate
0x07    ``TONE_B_RATIO``        RW    [31:0] Q2.30
0x08    ``CODE_RATIO``          RW    [31:0] Q2.30
0x09    ``CARRIER_KP``          RW    [15:0] signed
0x0A    ``CARRIER_KI``          RW    [15:0] signed
0x0B    ``CODE_K``              RW    [15:0] signed
0x0C    ``PN_SEED``             RW    [9:0]; zero gives an all-zero code
0x10    ``CARRIER_RATE``        RO    rate in use
0x11    ``CODE_RATE``           RO
0x12    ``TONE_A_RATE``         RO
0x13    ``TONE_B_RATE``         RO
0x14    ``DUMP_COUNT``          RO    [15:0] dumps since enable
0x15    ``CARRIER_ERROR``       RO    [15:0] last carrier error, signed
0x16    ``TONE_A_RESIDUAL``     RO    [15:0] signed
0x17    ``TONE_B_RESIDUAL``     RO    [15:0] signed
0x18    ``CODE_ERROR``          RO    [15:0] signed
0x20    ``DUMP``                RO    0x20 to 0x29: early I, early Q, prompt I, prompt Q, late I,
                                      late Q, tone A I, tone A Q, tone B I, tone B Q; 28-bit
                                      sign-extended
======  ======================  ====  ======================================================

The settings registers (0x00 to 0x0C) are held in ``reg_file`` and keep their values
through the link's soft reset, but while link *k* is in reset every read of its page
returns zero and every write to it is dropped. The rates in use (0x10 to 0x13) change
on their apply sample to the rates that the loop unit wrote, and the host sets the
initial rates, which the link takes when it is enabled. A host write to an initial rate
while the link runs takes effect at the next enable.

Memory windows
~~~~~~~~~~~~~~

Each 64-bit SRAM word is two 32-bit registers: the low half at an even address, the high
half at the following odd one. A write to one half leaves the other unchanged.

==================  =====================================  =========================
addresses           memory                                 while busy
==================  =====================================  =========================
0x1000 + 0x400 * k  dump SRAM of link *k*, 1,024 halves    unit write wins, host waits
0x2000              candidate SRAM A, 1,024 halves         refused during a pass
0x2400              candidate SRAM B, 1,024 halves (at     refused during a pass
                    three links, words 256 to 511 are
                    ordinary memory that no pass reads)
0x2800              results SRAM, 512 halves               unit write wins, host waits
==================  =====================================  =========================

Requests that meet
------------------

==================================================  =========================================================
case                                                outcome
==================================================  =========================================================
host read of a candidate SRAM during a pass         zero; ``ERRORS.cand_read_refused`` set
host write of a candidate SRAM during a pass        dropped; ``ERRORS.cand_write_refused`` set
host access to a dump SRAM as the link dumps        the dump is written first; the host access follows within
                                                    two cycles and sees the new word if the address matches
host access to the results SRAM as results land     the same: the unit first, the host within three cycles
host read of a rate in use on its apply sample      either the old or the new rate; the order is free
host write of an initial rate while the link runs   kept; used at the next enable
host access to a link, the sample path or the       zero, with the matching ``STATUS`` busy bit; writes dropped
measurement unit in its soft reset
SPI frame during or across the chip reset           ignored up to the next rise of ``spi_cs_n``
host memory access while MBIST runs                 zero with ``STATUS.mbist_busy``; writes dropped
MBIST start during a pass                           MBIST waits for the pass to end. The pass sets
                                                    ``results_ready`` (and ``irq``), and MBIST then
                                                    overwrites the results SRAM, so those results are
                                                    lost (every release)
MBIST start during a link dump                      the dump word is written or dropped whole; the order is free
epoch in a pass or MBIST, no measurement reset      not scored; ``ERRORS.epoch_overrun`` set. Releases 1.1
                                                    and 1.2: no link and not the return latches it, and an
                                                    armed realignment waits. Release 1.0: every enabled link
                                                    and the return latch it, and an armed realignment takes
                                                    it
epoch during the measurement reset                  not scored and not an overrun; latched, and an armed
                                                    realignment takes it (every release)
two epoch requests before the epoch sample          one epoch
error event in the cycle of an ``ERRORS`` write     the bit stays set, whatever the write holds
pass end as ``IRQ_CLEAR`` takes effect              a pass whose last cycle is the one in which the clear
                                                    acts keeps ``STATUS.results_ready`` set. One that ends a
                                                    cycle earlier has it cleared, and ``EPOCH_COUNT`` shows
                                                    the pass
an ``ERRORS`` bit set with ``results_ready``        release 1.2: ``irq`` stays high until both are clear, in
                                                    either order. Releases 1.0 and 1.1: ``irq`` follows
                                                    ``results_ready`` alone
one ``irq`` source clears as another sets           release 1.2: ``irq`` can pulse low, over within the 8 ns
                                                    bound, so the host reads ``STATUS`` and ``ERRORS`` again
                                                    after each clearing write. Releases 1.0 and 1.1 have one
                                                    source
==================================================  =========================================================

A read frame prefetches its next word, so a read that is cut short can still set
``cand_read_refused``, which raises ``irq`` in release 1.2.

Result format
-------------

Four 64-bit words per link per epoch, in the results SRAM from ``RESULT_PTR``:

====  =========================================================================
word  contents
====  =========================================================================
0     [63:48] epoch count, [41:40] link, [39:32] best index, [31:0] best score
1     [47:0] carrier phase difference, 16-bit cycles and 32-bit fraction
2     [47:0] code phase difference, half chips
3     [47:0] wide-lane phase, cycles
====  =========================================================================

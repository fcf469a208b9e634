First synthesis and the number of links
=======================================

The whole chip was synthesized at the slow corner against the 8.695 ns clock, with
registers kept by name, from the first complete RTL.

===========  =======  =========  ===================  ======================
links        cells    registers  area with macros     estimate of the clock
===========  =======  =========  ===================  ======================
4            71,156   12,250     3,166,528 um2        0.29 ns short
3            55,827   10,257     2,793,804 um2        0.28 ns short
===========  =======  =========  ===================  ======================

The plan's estimate was 32,000 instances with four links. Units came out larger than
their estimates, mainly because the kit has no full-adder cell and every register
field of the host map is a flop:

=======================  ==========  ========
unit                     estimate    synthesized alone
=======================  ==========  ========
link (each)              4,000       9,860
loop unit                5,000       9,430
phase measurement        3,500       4,140
return generator         2,500       3,870
registers, SPI, MBIST    4,000       6,820
FIFOs and sample bus     1,000       3,900
=======================  ==========  ========

Three links come nearest the 32,000 estimate, so ``NUM_LINKS`` is 3, the default of
``xpdr_chip``. The chip then has six SRAM macros (three dump SRAMs, two candidate SRAMs
and the results SRAM) and nine mixers on each sample. Both counts lie under the locked
ceiling of 64,000.

The first synthesis with the constraints as then written also relaxed the whole clock:
``spi_cs_n`` was timed from ``spi_sck`` with 20 ns of input delay into an 8 ns crossing
bound, and one far miss relaxes every path in synthesis. Run 003 has the fix.

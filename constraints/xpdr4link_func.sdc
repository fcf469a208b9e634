# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name adc_clk -period 25.0 [get_ports adc_clk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

# dac_clk is adc_clk passed through one clock cell to its pad, so the DAC budget counts from that pin
create_generated_clock -name dac_clk -source [get_ports adc_clk] -divide_by 1 [get_ports dac_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# test_mode and scan_en are held low by the board in functional and MBIST operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCK DOMAIN CROSSINGS
# Gray pointers, two-flop synchronizers and held handshake data between the three
# asynchronous clocks are bounded to less than one core period instead of cut, so a
# long route across the die still shows; hold has no meaning between unrelated clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {adc_clk spi_sck}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {adc_clk spi_sck}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks {adc_clk spi_sck}]
set_false_path -hold -from [get_clocks {adc_clk spi_sck}] -to [get_clocks clk]

# ADC INTERFACE
set_input_delay -clock adc_clk -max 11.0 [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock adc_clk -min 2.0 [get_ports {adc_i[*] adc_q[*]}]

# DAC INTERFACE
set_output_delay -clock dac_clk -max 10.0 [get_ports {dac_i[*] dac_q[*]}]
set_output_delay -clock dac_clk -min 0.0 [get_ports {dac_i[*] dac_q[*]}]

# The forwarded clock pin itself is held to the data window against the adc_clk edge
# that makes each of its edges, so its path through the clock cell and the pad stays
# bounded.
set_output_delay -clock adc_clk -max 10.0 -rise [get_ports dac_clk]
set_output_delay -clock adc_clk -min 0.0 -rise [get_ports dac_clk]
set_output_delay -clock adc_clk -clock_fall -max 10.0 -fall -add_delay [get_ports dac_clk]
set_output_delay -clock adc_clk -clock_fall -min 0.0 -fall -add_delay [get_ports dac_clk]

# SPI INTERFACE
# The host changes MOSI and chip select after the falling edge and samples MISO on the
# rising edge, so each side has the 50 ns half cycle.
set_input_delay -clock spi_sck -clock_fall -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# spi_cs_n also enters a two-flop synchronizer on clk, for the frame-enable flag. Its
# bound counts the 20 ns budget at the pin and then the same 8 ns as other crossings.
set_max_delay 28.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# ASYNCHRONOUS PINS
# rst_n and pps are synchronized on chip, so each is bounded rather than timed to a
# clock edge. The zero input delay only lets the bound apply.
set_input_delay -clock clk 0.0 [get_ports {rst_n pps}]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n pps}]
set_false_path -hold -from [get_ports {rst_n pps}]

# irq is a level that the host reads. Since release 1.2 it is results_ready or any
# ERRORS bit through an OR without a register, which can pulse low when one source
# clears as another sets, so it is bounded rather than timed to a clock edge.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# SCAN DATA IN FUNCTIONAL MODE
# The ADC pins also feed the first flop of each scan chain, on clk or spi_sck. With
# scan_en held low that scan-data pin is never selected, so the path is only bounded:
# the 11 ns budget at the pin and then the 8 ns of other crossings.
set_max_delay 19.0 -ignore_clock_latency -from [get_ports {adc_i[*] adc_q[*]}] -to [get_clocks {clk spi_sck}]

# BOARD DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# MBIST ENABLE
# A_BIST_EN has no timing arc in the SRAMs' Liberty, so the enable's net to the seven
# macros would go untimed. MBIST holds two idle cycles on each side of a change of the
# enable (checked by the assertion on the MBIST enable in the derivative's RTL patch), so
# the net is bounded to two periods. The bound makes each A_BIST_EN pin an endpoint and
# counts the flop's clock latency but not the macro's, which leaves it on the safe side
# (design review, 125 MHz grade, G8).
set_max_delay 17.39 -to [get_pins */A_BIST_EN]

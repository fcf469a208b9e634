# CLOCKS
# the tester drives every clock pad at 20 MHz during shift
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name adc_clk -period 50.0 [get_ports adc_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
create_generated_clock -name dac_clk -source [get_ports adc_clk] -divide_by 1 [get_ports dac_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# shift holds test_mode and scan_en high, which bypasses the reset synchronizers,
# opens every clock gate and selects the chain tails onto the DAC pads
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCK DOMAIN CROSSINGS
# no chain mixes clocks, so only functional paths between domains remain; they are
# bounded as in functional mode
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {adc_clk spi_sck}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {adc_clk spi_sck}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks {adc_clk spi_sck}]
set_false_path -hold -from [get_clocks {adc_clk spi_sck}] -to [get_clocks clk]

# SCAN IN
# chains 0 to 17 are on clk, chain 18 (adc_q[8]) on adc_clk and chain 19 (adc_q[9]) on spi_sck
set clk_scan_in [get_ports {adc_i[*] adc_q[0] adc_q[1] adc_q[2] adc_q[3] adc_q[4] adc_q[5] adc_q[6] adc_q[7]}]
set_input_delay -clock clk -max 10.0 $clk_scan_in
set_input_delay -clock clk -min 0.0 $clk_scan_in
set_input_delay -clock adc_clk -max 10.0 [get_ports {adc_q[8]}]
set_input_delay -clock adc_clk -min 0.0 [get_ports {adc_q[8]}]
set_input_delay -clock spi_sck -max 10.0 [get_ports {adc_q[9]}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {adc_q[9]}]

# SCAN OUT
set clk_scan_out [get_ports {dac_i[*] dac_q[0] dac_q[1] dac_q[2] dac_q[3] dac_q[4] dac_q[5] dac_q[6] dac_q[7]}]
set_output_delay -clock clk -max 10.0 $clk_scan_out
set_output_delay -clock clk -min 0.0 $clk_scan_out
set_output_delay -clock adc_clk -max 10.0 [get_ports {dac_q[8]}]
set_output_delay -clock adc_clk -min 0.0 [get_ports {dac_q[8]}]
set_output_delay -clock spi_sck -max 10.0 [get_ports {dac_q[9]}]
set_output_delay -clock spi_sck -min 0.0 [get_ports {dac_q[9]}]

# FUNCTIONAL CAPTURE IN SHIFT
# With scan_en high the ADC capture flops take scan data, so the pins of the clk and
# spi_sck chains have no live path into the adc_clk capture registers. The path is only
# bounded: the 10 ns tester budget and then the 8 ns of other crossings.
set_max_delay 18.0 -ignore_clock_latency -from [get_ports {adc_i[*] adc_q[0] adc_q[1] adc_q[2] adc_q[3] adc_q[4] adc_q[5] adc_q[6] adc_q[7] adc_q[9]}] -to [get_clocks adc_clk]

# FORWARDED CLOCK
set_output_delay -clock adc_clk -max 10.0 -rise [get_ports dac_clk]
set_output_delay -clock adc_clk -min 0.0 -rise [get_ports dac_clk]
set_output_delay -clock adc_clk -clock_fall -max 10.0 -fall -add_delay [get_ports dac_clk]
set_output_delay -clock adc_clk -clock_fall -min 0.0 -fall -add_delay [get_ports dac_clk]

# OTHER PINS
# the tester drives every input from the start of its cycle, the rising edge
set_input_delay -clock spi_sck -max 10.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# the frame-enable synchronizer on clk samples spi_cs_n asynchronously; its bound counts
# the 10 ns tester budget at the pin
set_max_delay 18.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
set_output_delay -clock spi_sck -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# rst_n and pps stay asynchronous in shift
set_input_delay -clock clk 0.0 [get_ports {rst_n pps}]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n pps}]
set_false_path -hold -from [get_ports {rst_n pps}]

# irq carries no chain. It is a level, results_ready or any ERRORS bit through an OR
# without a register since release 1.2, and in shift it follows those flops as the
# chains pass through them, so it is bounded as in functional mode.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# BOARD DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

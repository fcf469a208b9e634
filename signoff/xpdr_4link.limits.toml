kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 instances with four links and seven SRAM macros; the ceiling is twice
# that. The first synthesis gave 71,156 cells with four links
cells = 64000

# CORNERS
# the project's configuration adds the pad Liberty to each corner by a second entry of the same name
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# IR DROP
# The target is 2% per rail at 1.25 times the power-virus power. Static drop is linear in the
# load current, so the bar at the measured virus power is 2% / 1.25 = 1.6%.
[limits]
ir_drop_pct = 1.6

# LAYERS
# signals on Metal1 to Metal5, supply up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# FILLED CHIP
[decks]
density = true

# CLOCKS, FUNCTIONAL AND MBIST MODES
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["adc_clk", "dac_clk"]
modes = ["func", "mbist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

# CLOCKS, SCAN SHIFT AT 20 MHZ
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# every other clock, every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# PORTS, FUNCTIONAL AND MBIST MODES
# ADC data against the forwarded ADC clock at its pad
[[timing.port]]
name = ["adc_i*", "adc_q*"]
modes = ["func", "mbist"]
input_ns = [2.0, 11.0]
against = "pin"

# DAC data against the forwarded DAC clock at its pad
[[timing.port]]
name = ["dac_i*", "dac_q*", "dac_clk"]
modes = ["func", "mbist"]
output_ns = [0.0, 10.0]
load_ff = 10000
against = "pin"

# SPI, 20 ns of the 50 ns half cycle
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

# PORTS, SCAN SHIFT
# scan data on the ADC and DAC data pads; the tester gives 10 ns of the 50 ns cycle each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000
against = "pin"

# every other output, every mode
[[timing.port]]
name = ["*"]
load_ff = 10000

# THROUGHPUT AND LATENCY
# candidate scoring: one candidate per cycle, 256 cycles per link per epoch
[[goal]]
figure = "bench_score_cycles_per_link"
max = 256

# coupled loop: epoch dump to new rates in both receive NCOs and the return, without contention
[[goal]]
figure = "bench_loop_latency_cycles"
max = 32

# power-virus workload under 50,000 cycles
[[goal]]
figure = "bench_workload_cycles"
max = 49999

# OUTLINE
# a square core at 53% starting utilization, fixed at the derivative's first synthesis. The
# first synthesis with four links gave about 1.161 mm2 of standard cells and 0.994 mm2 of
# macros, which needs a core of about 2016 um on a side and a die of about 7.50 mm2 with
# release 1.0's pad ring depth. The bounds let the cell area differ by about 6% either way,
# and a die at a higher utilization fails
[[goal]]
figure = "die_area_um2"
min = 7300000
max = 7700000

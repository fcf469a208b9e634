include = "signoff/xpdr_4link.limits.toml"
# The four-link derivative. The patched copy that make derivative-source writes; its
# design.json names the copied files.
design = "$source/design.json"
patience = 4

# The project's own deck: the kit's rule TM2.bR (TopMetal2 space beside lines wider than
# 5.0 um), of which the kit's deck finds no marker even where the rule is broken.
decks.own = ["scripts/topmetal2_spacing.drc"]

[vars]
source = "build/derivative/src"
final = "build/derivative/flow/final"
synthesis = "build/derivative/flow/synth"

[files]
synth = "$synthesis/xpdr_chip.v"
def = "$final/xpdr_chip.def"
gds = "$final/xpdr_chip.gds"

# PAD LIBERTY BY CORNER
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/xpdr4link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpdr_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/xpdr4link_mbist.sdc"]

# MACROS
# The SRAMs' simulation model is the kit's, with a fault layer bound to it that the
# bench's MBIST fault run sets through its package.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# The pad ring's views: the I/O library's LEF and GDS come in with its corner cell, and
# the bond pads have views of their own.
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib = { slow = "views/sg13g2_corner.lib", typical = "views/sg13g2_corner.lib", fast = "views/sg13g2_corner.lib" }
model = ["tb/corner_model.sv"]

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["tb/bondpad_model.sv"]

# BOARD LOADS ON OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_dac_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "The output pads' Liberty caps the pad pin at about 2.1 pF, below the 10 pF board load, while their timing tables reach 10 pF; the pins are held to the tables' range."

# BOARD DRIVERS
# The board's drivers are not in the specification; every input is taken as driven by a
# buffer of drive 4, which the constraints also state.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# RATE HANDOVER BENCH
# A bench of the project's own beside the locked one: a CARRIER_RATE_INIT write while a
# link runs, and a sample-path reset between a rate's last sample and its apply sample.
[[extra_bench]]
top = "rates_tb"
files = ["$source/model/xpdr_model_pkg.sv", "$source/tb/rates_tb.sv"]
plusargs = ["+test=init_write", "+test=apply_reset"]
timescale = "1ns/1ps"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pps", "spi_cs_n"]
reason = "outside pins: pps into its epoch detector and spi_cs_n into the frame-enable flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_fifo.wr_gray", "u_core.u_adc_fifo.rd_gray", "u_core.u_adc_fifo.live", "u_core.u_dac_fifo.wr_gray", "u_core.u_dac_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers and the write side's live flag, which travels with them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_fifo.overflow_toggle", "u_core.u_dac_fifo.underflow_toggle", "u_core.u_spi_slave.request", "u_core.u_spi_slave.answer"]
reason = "toggles: FIFO error events and the SPI request and answer handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.sample_rst"]
reason = "the sample-path soft reset, a level held for at least one SPI word"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_fifo.entries", "u_core.u_dac_fifo.entries"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.held_we", "u_core.u_spi_slave.held_addr", "u_core.u_spi_slave.held_wdata"]
reason = "the held SPI request, taken on the clk side only when the synchronized request toggle changes; it stays still until the next word"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.read_data"]
reason = "held read data, loaded into the SPI shifter at a word boundary only when the answer toggle synchronized on spi_sck matches the request"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.frame_enable"]
reason = "the frame-enable flag only rises while spi_cs_n is high, which holds the SPI frame logic in reset, so its change never meets a running frame"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.held_we", "u_core.u_spi_slave.held_addr", "u_core.u_spi_slave.held_wdata",
  "u_core.u_spi_slave.request", "u_core.u_spi_slave.u_answer_sync.*"]
reason = "the held request and the answer synchronizer on spi_sck take the chip reset directly, because a synchronizer on spi_sck, which is idle between frames, would lose the first bits. The reset may end in mid-frame against a running spi_sck. frame_rst_n then holds bit_count, header_done and words_started at zero until frame_enable rises, which happens only after spi_cs_n has been seen high, so header_edge, word_edge and prefetch_edge stay low and each held register's input equals its reset value. The synchronizer's input, answer, is held at zero by the core reset, which ends later."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.shift", "u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.header_done",
  "u_core.u_spi_slave.words_started", "u_core.u_spi_slave.spi_miso"]
reason = "the SPI frame logic's reset is frame_rst_n, the chip reset ANDed with frame_enable and with spi_cs_n inverted (test_mode is low in these modes). When rst_n rises, the core reset still holds frame_enable low, and frame_enable rises only while spi_cs_n is high, which holds frame_rst_n low as well. So frame_rst_n is released only by spi_cs_n falling at the start of a frame, with spi_sck idle low (SPI mode 0), and never by the chip reset."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the chip reset reaches the core through one reset synchronizer per clock domain"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the layout swaps flops for scan flops, stitches 20 chains and connects their tails to the scan-out muxes at the DAC pads; the netlist is compared with scan_en and test_mode low, as in functional mode"

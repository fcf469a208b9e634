include = "signoff/xpdr.limits.toml"
design = "design.json"
patience = 4

[vars]
final = "build/flow/final"

[files]
synth = "build/flow/synth/xpdr_chip.v"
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
sdc = ["constraints/xpdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpdr_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/xpdr_mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The pad ring's views: the I/O library's LEF and GDS come in with its corner cell, and
# the bond pads have views of their own.
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"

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

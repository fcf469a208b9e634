# LIBRARIES
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives the wire estimate, so the library's wire load model is not used.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# BARRED CELLS
# Scan flops stay out of the netlist because the layout swaps plain flops for them.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)

# The sign-off register check pairs registers by name, so none may be merged or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $::env(TOP)

# KIT CELLS OF THE RTL
foreach pattern {sg13g2_IOPad* sg13g2_slgcp_1 sg13g2_mux2_* sg13g2_tielo sg13g2_tiehi sg13g2_buf_*} {
  set_dont_touch [get_cells -hierarchical -filter "ref_name =~ $pattern"]
}

read_sdc $::env(SDC)

# BUILD
synthesize -stages $::env(OUT_DIR)/stages
report_results
report_results > $::env(OUT_DIR)/synth_results.txt
report_cell_usage -flat > $::env(OUT_DIR)/synth_cells.txt
report_checks -path_count 10 > $::env(OUT_DIR)/synth_paths.txt
write_netlist $::env(OUT_DIR)/$::env(TOP).v

# DESIGN
set ::design_top xpdr_chip
set ::design_core u_core
set ::platform_dir $::env(PLATFORM_DIR)
set ::build_dir $::env(BUILD_DIR)
set ::netlist $::build_dir/synth/$::design_top.v
set ::sdc_file constraints/xpdr125_func.sdc

# CORNERS
set ::corners {slow fast}
set ::liberty(slow) [list \
  $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $::platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $::platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
set ::liberty(fast) [list \
  $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $::platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $::platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $::platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]
set ::lef_files [list \
  $::platform_dir/lef/sg13g2_tech.lef \
  $::platform_dir/lef/sg13g2_stdcell.lef \
  $::platform_dir/lef/sg13g2_io.lef \
  $::platform_dir/lef/bondpad_70x70.lef \
  $::platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $::platform_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
set ::rc_script $::platform_dir/setRC.tcl

# FLOORPLAN
set ::target_utilization 0.53

# The core outline was fixed at RTL freeze, from the synthesized cell area and the
# macros at the target utilization (specification, Floorplan); later runs keep it and
# report the utilization it gives.
set ::core_outline {1833.60 1833.30}
set ::site CoreSite
set ::pad_depth 180.0
set ::pad_width 80.0
set ::corner_size 180.0
set ::bond_pad bondpad_70x70
set ::bond_pad_size 70.0
set ::seal_ring_space 70.0            ;# outside the bond pads
set ::pad_core_gap 40.0               ;# holds the core power ring
set ::keepout_fraction [expr {1.0 / 6.0}]
set ::macro_halo 10.0
set ::nwell_space 1.8                 ;# kit rule NW.b1, between SRAMs stacked back to back
set ::west_channel 60.0               ;# ADC capture, ADC FIFO and sample bus
set ::east_column 140.0               ;# return generator, DAC FIFO and DAC registers
set ::phase_band 240.0                ;# scorer between the candidate SRAMs

# ROUTING
set ::signal_layers {Metal2 Metal5}
set ::supply_top_layer TopMetal2

# POWER GRID
set ::ring_width 10.0
# Ring spacing on TopMetal1 and on TopMetal2. The kit's rule TM2.bR sets 5.0 um between
# TopMetal2 lines when one is wider than 5.0 um over a run of more than 50 um, which the
# ring's 10 um lines are along each edge.
set ::ring_spacing {3.0 5.0}
set ::ring_offset 6.0
set ::rail_width 0.44
set ::strap_width 2.2
set ::core_strap_pitch 75.6
# The IR run sets this; the bands carry the highest current.
set ::band_strap_pitch 37.8
set ::sram_stripe_width 2.0
set ::sram_stripe_pitch 20.0

# PLACEMENT
set ::place_density 0.62
set ::band_max_density 64             ;# percent, partial blockage over each link band
set ::place_seed 1
set ::place_repair_timing 1
set ::place_setup_margin 0.1           ;# as after the tree (flow/xpdr125/clock.tcl)
# Routing starts only when the slow corner is within 5% of the period at placement and
# after the tree.
set ::timing_bar_fraction 0.05

# SCAN
set ::scan_map {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::scan_domains {clk 18 adc_clk 1 spi_sck 1}
set ::scan_buffer sg13g2_buf_4
set ::scan_enable_fanout 8
set ::sync_first_stage_regexp {\.meta(\\?\[\d+\\?\])?\$}
set ::scan_mux_format {u_core.u_dac_out.g_scan\[%d\].u_scan_mux}
set ::scan_tail_format {u_core.u_dac_out.g_scan\[%d\].u_scan_tail}

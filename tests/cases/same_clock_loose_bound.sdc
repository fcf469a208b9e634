source constraints/xpdr125_func.sdc

# A register-to-register path inside clk, bounded longer than the 8 ns period, which
# relaxes it. The closure report must reject it, while the 2 ns bound on the
# synchronizer stages, which tightens, passes.
set_max_delay 9.0 -from [get_cells {u_core.u_reg_file.link_select[9]$_DFFE_PN0P_}] \
  -to [get_pins {u_core.u_reg_file.host_rdata[10]$_DFFE_PN0P_/D}]

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/legalize.tcl
source flow/lib/clock_checks.tcl
source $::flow_design/clock.tcl
source flow/lib/hooks.tcl
flow_start_checks cts

# DESIGN
flow_read_liberty
read_db $::build_dir/place.odb
read_sdc $::sdc_file
source $::rc_script
flow_dont_use
flow_hook after_read

# CLOCK TREE
source flow/lib/clock_trunk.tcl
clock_tree_synthesis -buf_list $::cts_buffers -root_buf $::cts_root_buffer \
  -sink_clustering_size $::cts_cluster_size {*}[flow_hook cts_options]
source flow/lib/clock_straps.tcl
flow_legalize

source flow/lib/modes.tcl
flow_read_modes

# SCAN ENABLE TREE
# The tree is held as built, since repair would take it for plain logic. Placement
# already holds it, so the hold is lifted for the swap of its trunk levels.
set trunk_master [[ord::get_db] findMaster $::scan_enable_trunk_buffer]
foreach inst [flow_insts {^scan_en_tree_\d+_\d+$}] {
  if {[lindex [split [$inst getName] _] 3] >= $::scan_enable_trunk_level} {
    $inst setDoNotTouch 0
    $inst swapMaster $trunk_master
  }
  $inst setDoNotTouch 1
}
foreach net [flow_scan_enable_nets] {
  $net setDoNotTouch 1
}

# REPAIR
# test_mode is held by case analysis, so placement left its net unbuffered.
estimate_parasitics -placement
repair_design {*}[flow_hook repair_design_options]
repair_timing -setup -hold -setup_margin $::setup_margin -hold_margin $::hold_margin
flow_legalize

# CHECKS
estimate_parasitics -placement
flow_check_scan_enable
flow_check_dac_clock
foreach {clock ports} $::port_registers {
  flow_check_port_registers $clock {*}$ports
}
flow_check_supply_pins
flow_report_modes cts

source flow/lib/report_timing.tcl
flow_save cts

# A database after the tree, with constraints that hold no net: the repair of
# held nets must refuse to run. CASE_DB names the database and CASE_SDC the constraints;
# the reports go to BUILD_DIR.
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/modes.tcl
source $::flow_design/clock.tcl
source $::flow_design/route.tcl
source flow/lib/hooks.tcl
source flow/lib/corner_timing.tcl
flow_start_checks held_nets_case

flow_read_liberty
read_db $::env(CASE_DB)
source $::rc_script
flow_dont_use
flow_hook after_read
set ::sdc_file $::env(CASE_SDC)
set ::hold_modes {}
flow_read_modes
estimate_parasitics -placement

flow_repair_held_nets $::build_dir/reports/held_nets.txt
puts "held nets case: the repair went on"

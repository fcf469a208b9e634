# A placed database held to a bar above its slack: the timing bar must stop
# the stage. CASE_DB names the placed database; the reports go to BUILD_DIR.
source flow/lib/common.tcl
source flow/lib/checks.tcl
flow_start_checks place

flow_read_liberty
read_db $::env(CASE_DB)
read_sdc $::sdc_file
source $::rc_script

# 50% of the period above zero: no placement of this chip meets it.
set ::timing_bar_fraction -0.5
source flow/lib/report_timing.tcl
puts "timing bar case: the stage went on"

source flow/lib/common.tcl
source flow/lib/checks.tcl
flow_start_checks place

# DESIGN
flow_read_liberty
read_db $::build_dir/floorplan.odb
read_sdc $::sdc_file
source $::rc_script
flow_dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::place_density -random_seed $::place_seed
flow_save global_place

source flow/lib/scan_stitch.tcl
flow_check_constraints

# REPAIR
# Case analysis holds scan_en and test_mode, so repair would see no slew on their nets
# and split them with its smallest buffers, which the scan-enable tree's dont_touch after
# the clock tree then keeps from every later repair. The constraints' case settings are
# lifted for this one repair and put back after it.
set handle [open $::sdc_file]
set case_lines [regexp -all -inline -line {^set_case_analysis\s.*$} [read $handle]]
close $handle
estimate_parasitics -placement
foreach line $case_lines {
  eval [regsub {^set_case_analysis\s+\S+\s+} $line {unset_case_analysis }]
}
repair_design
foreach line $case_lines {
  eval $line
}

# With the case settings back, the timer again sees no slew on the scan-enable nets, so
# repair_timing would size their buffers down for area. The nets and their buffers are
# held from here on, as the clock tree stage holds the tree.
source flow/lib/clock_checks.tcl
foreach net [flow_scan_enable_nets] {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

if {$::place_repair_timing} {
  repair_timing -setup -setup_margin $::place_setup_margin
}

# DETAILED PLACEMENT
# The legalizer and its check take a partial blockage for a full one and would empty the
# link bands, so the band caps are lifted while they run and put back after.
set caps {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend caps [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] \
      [flow_um [$box yMax]] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
set failed [catch {check_placement -verbose} result]
flow_verdict placement [expr {!$failed}] [expr {$failed ? $result : "legal"}] 1
foreach cap $caps {
  create_blockage -region [lrange $cap 0 3] -max_density [lindex $cap 4]
}
flow_check_supply_pins

# REPAIR AFTER LEGALIZATION
# The repair rebuilds logic whose new cells can land far from the pins they join, which
# legalization leaves as it is (in one trial an a21oi_1 drove 0.12 pF at 1.6 ns slew and
# took the slow corner from +0.96 to -0.14 ns). The timing is repaired once more on the
# legal placement and legalized again.
if {$::place_repair_timing} {
  source flow/lib/legalize.tcl
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $::place_setup_margin
  flow_legalize
}

source flow/lib/report_timing.tcl
flow_save place

# The floorplan with one SRAM moved onto another and one cell's VDD pin left open. The
# macro and supply checks must both fail on it.
source flow/lib/common.tcl
source flow/lib/checks.tcl
flow_start_checks broken_floorplan

# A failed check is recorded here instead of ending the run.
set ::caught {}
proc flow_fail {message} {
  lappend ::caught $message
}

flow_read_liberty
read_db $::build_dir/floorplan.odb
set block [ord::get_db_block]

set ::placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::placed_macros [list [$inst getName] [$inst getOrient]]
  }
}
lassign [lsort -command flow_compare_names [lmap entry $::placed_macros {$block findInst [lindex $entry 0]}]] first second
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

set ::keepout {0 0 0 0}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    set ::keepout [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
  }
}
flow_check_macros
flow_check_supply_pins

set handle [open $::build_dir/reports/checks_broken_floorplan.txt]
set verdicts [read $handle]
close $handle
puts $verdicts
if {[regexp {FAIL macros .*overlaps} $verdicts] && [regexp {FAIL supply_pins} $verdicts]} {
  puts "broken floorplan: both checks failed as they must"
  exit 0
}
puts "broken floorplan: a check passed the broken layout"
exit 1

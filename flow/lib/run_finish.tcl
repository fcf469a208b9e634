source flow/lib/common.tcl
source flow/lib/checks.tcl
source $::flow_design/route.tcl
source flow/lib/hooks.tcl
flow_start_checks finish

# DESIGN
flow_read_liberty
read_db $::build_dir/route.odb

# FILLERS
# The band caps served placement alone. The filler placer and the check take them for
# full blockages, so they go before the rows are filled.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $::fill_cells
global_connect
set failed [catch {check_placement -verbose} result]
flow_verdict placement [expr {!$failed}] [expr {$failed ? $result : "legal"}] 1
flow_check_supply_pins
flow_check_pad_gaps

# PORTS
# The ports lie on the bond pads, whose pins reach from Metal2 to TopMetal2. Each signal
# port's shape moves down to the top signal layer, so no signal net has a shape above it.
set top_signal [[[ord::get_db] getTech] findLayer [lindex $::signal_layers 1]]
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $top_signal {*}$box
    }
    $bpin setPlacementStatus $status
    incr moved
  }
}
puts "ports moved to [$top_signal getName]: $moved"

# FINAL FILES
file mkdir $::build_dir/final
write_db $::build_dir/final/$::design_top.odb
write_def $::build_dir/final/$::design_top.def
write_verilog $::build_dir/final/$::design_top.v

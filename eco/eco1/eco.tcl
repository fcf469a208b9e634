source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/modes.tcl
source flow/xpdr/clock.tcl
source flow/xpdr/route.tcl
source flow/xpdr/eco.tcl
source flow/lib/hooks.tcl
flow_start_checks eco1

foreach name {ECO_START ECO_PARASITICS ECO_ENDPOINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flow_fail "$name is not set"
  }
}
set reports $::build_dir/reports
set block_name xpdr_chip

# DESIGN
# Release 1.0's final database, timed on the sign-off's own extraction of it, one
# parasitics file for each corner. The pad-to-bond-pad nets are not in those files.
flow_read_liberty
read_db $::env(ECO_START)
source $::rc_script
flow_hook after_read
flow_read_modes
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$file
}
set ::timing_parasitics_ready 1
flow_report_modes eco1_start

set block [ord::get_db_block]
set db [ord::get_db]
set start_insts [$block getInsts]

# LOOKUP
# Objects are found by name, in the database's escaped form or the plain one.
proc eco_inst {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $form]
    if {$inst ne "NULL" && $inst ne ""} {
      return $inst
    }
  }
  flow_fail "no instance $name"
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
    flow_fail "[$inst getName]/$pin is not connected"
  }
  return $iterm
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  flow_fail "net [$net getName] has no driver"
}

# EDITS
# New cells stand at their target point, and the legaliser later moves them alone.
proc eco_cell {master name x y} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL" || $cell eq ""} {
    flow_fail "cannot create $name ($master)"
  }
  $cell setLocation [flow_dbu $x] [flow_dbu $y]
  $cell setPlacementStatus PLACED
  lappend ::eco_cells $cell
  return $cell
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL" || $net eq ""} {
    flow_fail "cannot create net $name"
  }
  return $net
}

proc eco_center {iterm} {
  set box [$iterm getBBox]
  return [list [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A two-input gate in front of one load pin: the pin's old net feeds input A, the
# new net from the gate's output feeds the pin.
proc eco_gate_pin {iterm master name side_net} {
  set old_net [$iterm getNet]
  lassign [eco_center $iterm] x y
  set gate [eco_cell $master $name $x $y]
  set new_net [eco_net ${name}_out]
  $iterm disconnect
  [$gate findITerm A] connect $old_net
  [$gate findITerm B] connect $side_net
  [$gate findITerm X] connect $new_net
  $iterm connect $new_net
  lappend ::eco_rerouted $old_net
  return $gate
}

set ::eco_cells {}
set ::eco_rerouted {}
remove_fillers
set_routing_layers -signal [join $::signal_layers -]
foreach {layer share} $::layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# EPOCH HOLD
# epoch_hold = !meas_rst && (pass_active || freeze), as in the patched phase_meas.
# The gates take its inverse, epoch_free.
set pass_active [eco_inst {u_core.u_phase_meas.pass_active$_DFFE_PN0P_}]
set freeze [eco_inst {u_core.u_mbist.freeze$_DFFE_PN0P_}]
set meas_rst [eco_inst {u_core.u_reg_file.meas_rst$_DFFE_PN0P_}]
lassign [eco_center [eco_iterm $pass_active Q]] x y

set busy [eco_net eco1_epoch_busy_n]
set nor [eco_cell sg13g2_nor2_1 eco1_epoch_busy_nor $x $y]
[$nor findITerm A] connect [[eco_iterm $pass_active Q] getNet]
[$nor findITerm B] connect [[eco_iterm $freeze Q] getNet]
[$nor findITerm Y] connect $busy

set free_local [eco_net eco1_epoch_free_local]
set or [eco_cell sg13g2_or2_1 eco1_epoch_free_or $x $y]
[$or findITerm A] connect $busy
[$or findITerm B] connect [[eco_iterm $meas_rst Q] getNet]
[$or findITerm X] connect $free_local

# One buffer between the unit and the links drives the long net.
set link_gates {}
foreach link {0 1 2} {
  lappend link_gates [eco_inst "u_core.g_link\[$link\].u_link.u_latch_gate.u_cell"]
}
set sum_x 0
set sum_y 0
foreach gate $link_gates {
  lassign [eco_center [eco_iterm $gate GATE]] gx gy
  set sum_x [expr {$sum_x + $gx}]
  set sum_y [expr {$sum_y + $gy}]
}
set epoch_free [eco_net eco1_epoch_free]
set buffer [eco_cell sg13g2_buf_8 eco1_epoch_free_buffer \
  [expr {($x + $sum_x / 3.0) / 2}] [expr {($y + $sum_y / 3.0) / 2}]]
[$buffer findITerm A] connect $free_local
[$buffer findITerm X] connect $epoch_free

# Each link's latch gate enable is (take && epoch) || clear, an a21o whose A2 input
# is the epoch bit of the link's copy of the sample bus. The epoch bit alone is gated.
foreach link {0 1 2} gate $link_gates {
  set enable [eco_driver [[eco_iterm $gate GATE] getNet]]
  set a21o [$enable getInst]
  if {[[$a21o getMaster] getName] ni {sg13g2_a21o_1 sg13g2_a21o_2}} {
    flow_fail "link $link: latch enable comes from [[$a21o getMaster] getName], not an a21o"
  }
  set epoch_pin [eco_iterm $a21o A2]
  set epoch_flop [[eco_driver [$epoch_pin getNet]] getInst]
  if {![regexp {link_sample\\?\[(\d+)\\?\]} [$epoch_flop getName] -> bit] || ($bit - 36) % 38 != 0} {
    flow_fail "link $link: A2 of [$a21o getName] comes from [$epoch_flop getName], not an epoch bit"
  }
  eco_gate_pin $epoch_pin sg13g2_and2_1 eco1_link${link}_epoch $epoch_free
}

# The return's copy: return_delay.epoch loads meas_sample.epoch && !epoch_hold.
set return_delay [eco_inst {u_core.u_sample_bus.return_delay[36]$_DFF_PN0_}]
eco_gate_pin [eco_iterm $return_delay D] sg13g2_and2_1 eco1_return_epoch $epoch_free
puts "epoch hold: [llength $::eco_cells] cells"

# HOLD MARGIN
# Every endpoint under the margin at the fast corner, in any mode, on the sign-off's
# parasitics. A delay cell goes in front of the pin where setup can pay for it.
set functional_cells [llength $::eco_cells]
set handle [open $::env(ECO_ENDPOINTS)]
set hold_pins {}
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] pin hold setup cell
  lappend hold_pins $pin $hold $setup $cell
}
close $handle
set count 0
foreach {pin hold setup master} $hold_pins {
  if {$master eq "none"} {
    puts "hold margin: $pin left at $hold ns, setup $setup ns"
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set old_net [$iterm getNet]
  lassign [eco_center $iterm] x y
  set delay [eco_cell $master eco1_hold_$count $x $y]
  set new_net [eco_net eco1_hold_${count}_out]
  $iterm disconnect
  [$delay findITerm A] connect $old_net
  [$delay findITerm X] connect $new_net
  $iterm connect $new_net
  lappend ::eco_rerouted $old_net

  # A diode beside a macro pin moves with the pin to the new net.
  if {[[[$iterm getInst] getMaster] isBlock]} {
    foreach load [$old_net getITerms] {
      set diode [$load getInst]
      if {[[$diode getMaster] getName] ne $::antenna_cell} {
        continue
      }
      lassign [eco_center $load] dx dy
      if {abs($dx - $x) + abs($dy - $y) < 30.0} {
        $load disconnect
        $load connect $new_net
      }
    }
  }
  puts "hold margin: $master before $pin (hold $hold ns, setup $setup ns)"
  incr count
}

# SPARE CELLS
# Sets of the masters in flow/xpdr/eco.tcl, each with a tie-low cell that holds every
# input. Outputs stay open until a metal change uses them.
proc eco_unit_box {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 10} {
    flow_fail "spares: no unit matches $pattern"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] * 9 / 10}]
  return [list [flow_um [lindex $xs $low]] [flow_um [lindex $ys $low]] \
    [flow_um [lindex $xs $high]] [flow_um [lindex $ys $high]]]
}

# Points in a box, as a grid of columns by rows.
proc eco_grid {box columns rows} {
  lassign $box x1 y1 x2 y2
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [expr {$x1 + ($x2 - $x1) * ($column + 0.5) / $columns}] \
        [expr {$y1 + ($y2 - $y1) * ($row + 0.5) / $rows}]
    }
  }
  return $points
}

# A point inside a macro's halo or the keep-out moves just past the nearer side.
proc eco_free_point {x y} {
  set boxes [list $::keepout_box]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[flow_um [$box xMin]] - $::macro_halo}] \
        [expr {[flow_um [$box yMin]] - $::macro_halo}] \
        [expr {[flow_um [$box xMax]] + $::macro_halo}] [expr {[flow_um [$box yMax]] + $::macro_halo}]]
    }
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x1 - 5.0}] $y [expr {$x - $x1}]] \
        [list [expr {$x2 + 5.0}] $y [expr {$x2 - $x}]] \
        [list $x [expr {$y1 - 5.0}] [expr {$y - $y1}]] \
        [list $x [expr {$y2 + 5.0}] [expr {$y2 - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
  }
  return [list $x $y]
}

set core [$block getCoreArea]
set core_box [list [flow_um [$core xMin]] [flow_um [$core yMin]] [flow_um [$core xMax]] [flow_um [$core yMax]]]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal1"} {
    set ::keepout_box [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
  }
}

set points [eco_grid $core_box {*}$::spare_grid]
foreach link {0 1 2} {
  set box [eco_unit_box "^u_core\\.g_link\\\\?\\\[$link\\\\?\\\]\\."]
  lappend points {*}[eco_grid $box {*}$::spare_link_grid]
}
lappend points {*}[eco_grid [eco_unit_box {^u_core\.u_loop_unit\.}] {*}$::spare_unit_grid]
lappend points {*}[eco_grid [eco_unit_box {^u_core\.u_phase_meas\.}] {*}$::spare_unit_grid]
if {[llength $points] != 2 * $::spare_sets} {
  flow_fail "spares: [expr {[llength $points] / 2}] places for $::spare_sets sets"
}

set hold_cells [expr {[llength $::eco_cells] - $functional_cells}]
set set_number 0
foreach {x y} $points {
  lassign [eco_free_point $x $y] x y
  set prefix [format spare_%02d $set_number]
  set low [eco_net ${prefix}_low]
  set tie [eco_cell sg13g2_tielo ${prefix}_tie $x $y]
  [$tie findITerm L_LO] connect $low
  set offset 0.0
  foreach master $::spare_masters {
    set offset [expr {$offset + 3.0}]
    set spare [eco_cell $master ${prefix}_[string map {sg13g2_ {}} $master] [expr {$x + $offset}] $y]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $spare setDoNotTouch 1
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
  incr set_number
}
puts "spares: $set_number sets, [expr {[llength $::eco_cells] - $functional_cells - $hold_cells}] cells"

# PLACEMENT
# The legaliser may push legal cells aside, so the new cells take free sites of their
# own: the nearest stretch of a row, nearest to their point, that no start cell, macro
# halo or blockage covers. Fill cells are out, so every gap between cells is free.
proc eco_occupied {} {
  set block [ord::get_db_block]
  set ::eco_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::eco_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
      [[$row getSite] getWidth]]
  }
  set ::eco_rows [lsort -integer -index 0 $::eco_rows]
  set halo [flow_dbu $::macro_halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[[$inst getMaster] isCore]} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Rows split round a macro share their y, so what is taken is kept by y.
  set ::eco_taken [dict create]
  foreach row $::eco_rows {
    dict set ::eco_taken [lindex $row 0] {}
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach row $::eco_rows {
      lassign $row ry1 ry2
      if {$ry1 < $y2 && $ry2 > $y1} {
        dict lappend ::eco_taken $ry1 [list $x1 $x2]
      }
    }
  }
}

# The free stretch of one row nearest to x for a cell of the given width, or "".
proc eco_row_place {index x width} {
  lassign [lindex $::eco_rows $index] ry1 ry2 rx1 rx2 orient site
  set best ""
  set edge $rx1
  foreach span [concat [lsort -integer -index 0 [dict get $::eco_taken $ry1]] [list [list $rx2 $rx2]]] {
    lassign $span x1 x2
    set x1 [expr {min($x1, $rx2)}]
    if {$x1 - $edge >= $width} {
      set want [expr {$rx1 + round(double($x - $rx1) / $site) * $site}]
      set place [expr {min(max($want, $edge), $x1 - $width)}]
      set place [expr {$rx1 + (($place - $rx1) / $site) * $site}]
      if {$place >= $edge && $place + $width <= $x1} {
        if {$best eq "" || abs($place - $x) < abs($best - $x)} {
          set best $place
        }
      }
    }
    set edge [expr {max($edge, $x2)}]
    if {$edge > $rx1} {
      set edge [expr {$rx1 + (($edge - $rx1 + $site - 1) / $site) * $site}]
    }
  }
  return $best
}

proc eco_place {inst} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set order {}
  set index 0
  foreach row $::eco_rows {
    lappend order [list [expr {abs([lindex $row 0] - $y)}] $index]
    incr index
  }
  set best ""
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry distance index
    if {$best ne "" && $distance >= [lindex $best 0]} {
      break
    }
    set place [eco_row_place $index $x $width]
    if {$place ne ""} {
      set cost [expr {$distance + abs($place - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $place]
      }
    }
  }
  if {$best eq ""} {
    flow_fail "no free site for [$inst getName]"
  }
  lassign $best cost index place
  lassign [lindex $::eco_rows $index] ry1 ry2 rx1 rx2 orient
  $inst setOrient $orient
  $inst setLocation $place $ry1
  $inst setPlacementStatus PLACED
  dict lappend ::eco_taken $ry1 [list $place [expr {$place + $width}]]
  return [flow_um $cost]
}

proc eco_place_new {cells} {
  set farthest 0.0
  set far_cell ""
  foreach cell $cells {
    $cell setPlacementStatus NONE
  }
  eco_occupied
  foreach cell $cells {
    set distance [eco_place $cell]
    if {$distance > $farthest} {
      set farthest $distance
      set far_cell [$cell getName]
    }
  }
  puts "eco placement: [llength $cells] cells, farthest $far_cell at [format %.1f $farthest] um from its point"
  set failed [catch {check_placement -verbose} result]
  flow_verdict placement_eco1 [expr {!$failed}] [expr {$failed ? $result : "legal"}] 1
}

eco_place_new $::eco_cells
global_connect

# ROUTING
foreach net [lsort -unique $::eco_rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
detailed_route -output_drc $reports/eco1_drc.rpt \
  -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]
set violations [check_antennas -report_file $reports/eco1_antenna.rpt]
if {$violations > 0} {
  set before [llength [$block getInsts]]
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known $inst 1
  }
  repair_antennas $::antenna_cell -ratio_margin $::antenna_ratio_margin
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $known $inst]} {
      lappend diodes $inst
    }
  }
  eco_place_new $diodes
  global_connect
  detailed_route -output_drc $reports/eco1_drc.rpt \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]
  set violations [check_antennas -report_file $reports/eco1_antenna.rpt]
  puts "antennas: [expr {[llength [$block getInsts]] - $before}] diodes added"
}
flow_verdict antenna [expr {$violations == 0}] "$violations nets"

# FILL
filler_placement $::fill_cells
global_connect
set failed [catch {check_placement -verbose} result]
flow_verdict placement [expr {!$failed}] [expr {$failed ? $result : "legal"}] 1
flow_check_supply_pins

# FINAL FILES
file mkdir $::build_dir/final
write_db $::build_dir/eco1.odb
write_db $::build_dir/final/$block_name.odb
write_def $::build_dir/final/$block_name.def
write_verilog $::build_dir/final/$block_name.v
flow_check_route $reports/eco1_drc.rpt $::build_dir/final/$block_name.def

# TIMING ON EXTRACTED WIRES
# As after routing: the router's extraction, without the pad-to-bond-pad nets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::extraction_rules
write_spef $::build_dir/eco1.spef
exec python3 scripts/spef_core_nets.py $::build_dir/eco1.spef $::build_dir/eco1_core.spef
read_spef $::build_dir/eco1_core.spef
flow_report_modes eco1
source flow/lib/report_timing.tcl

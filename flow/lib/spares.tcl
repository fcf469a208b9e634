# SPARE SETS
# Box of the middle 80% of a unit's cells in x and in y.
proc spare_unit_box {pattern} {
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

proc spare_grid {box columns rows} {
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
proc spare_free_point {x y boxes} {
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

proc flow_place_spare_sets {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Places
  set core [$block getCoreArea]
  set core_box [list [flow_um [$core xMin]] [flow_um [$core yMin]] [flow_um [$core xMax]] [flow_um [$core yMax]]]
  set points [spare_grid $core_box {*}$::spare_grid]
  foreach link {0 1 2} {
    set box [spare_unit_box "^u_core\\.g_link\\\\?\\\[$link\\\\?\\\]\\."]
    lappend points {*}[spare_grid $box {*}$::spare_link_grid]
  }
  lappend points {*}[spare_grid [spare_unit_box {^u_core\.u_loop_unit\.}] {*}$::spare_unit_grid]
  lappend points {*}[spare_grid [spare_unit_box {^u_core\.u_phase_meas\.}] {*}$::spare_unit_grid]
  if {[llength $points] != 2 * $::spare_sets} {
    flow_fail "spares: [expr {[llength $points] / 2}] places for $::spare_sets sets"
  }

  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal1"} {
      lappend boxes [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
    }
  }
  if {[llength $boxes] != 1} {
    flow_fail "spares: [llength $boxes] keep-out obstructions on Metal1"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[flow_um [$box xMin]] - $::macro_halo}] \
        [expr {[flow_um [$box yMin]] - $::macro_halo}] \
        [expr {[flow_um [$box xMax]] + $::macro_halo}] [expr {[flow_um [$box yMax]] + $::macro_halo}]]
    }
  }

  # Cells
  # Every input of a set, the flop's clock, data and reset included, hangs on the set's
  # tie-low net. Reset held low keeps the flop cleared, so its output is 0 from power-up
  # and never toggles.
  set cells {}
  set places {}
  set count [dict create]
  set set_number 0
  foreach {x y} $points {
    lassign [spare_free_point $x $y $boxes] x y
    lappend places $x $y
    set prefix [format spare_%02d $set_number]
    set low [odb::dbNet_create $block ${prefix}_low]
    set offset 0.0
    foreach master [concat sg13g2_tielo $::spare_masters] {
      set master_object [$db findMaster $master]
      if {$master_object eq "NULL" || $master_object eq ""} {
        flow_fail "spares: no master $master"
      }
      set cell [odb::dbInst_create $block $master_object ${prefix}_[string map {sg13g2_ {}} $master]]
      $cell setLocation [flow_dbu [expr {$x + $offset}]] [flow_dbu $y]
      $cell setPlacementStatus PLACED
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] || ($master eq "sg13g2_tielo" && [$iterm isOutputSignal])} {
          $iterm connect $low
        }
      }
      $cell setDoNotTouch 1
      lappend cells $cell
      dict incr count $master
      set offset [expr {$offset + 3.0}]
    }
    $low setDoNotTouch 1
    incr set_number
  }

  # Placement
  # The legalizer moves only the spares: every other placed cell is locked while it
  # runs, so the tree and the stitched chains stay where they are.
  set spare [dict create]
  foreach cell $cells {
    dict set spare $cell 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spare $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  flow_legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set farthest 0.0
  set far_cell ""
  set cells_in_set [expr {[llength $cells] / $set_number}]
  set set_distances {}
  set index 0
  foreach cell $cells {
    set number [expr {$index / $cells_in_set}]
    lassign [lrange $places [expr {2 * $number}] end] x y
    lassign [$cell getLocation] cx cy
    set distance [expr {abs([flow_um $cx] - $x) + abs([flow_um $cy] - $y)}]
    if {$index % $cells_in_set == 0} {
      lappend set_distances 0.0
    }
    lset set_distances $number [expr {max([lindex $set_distances $number], $distance)}]
    if {$distance > $farthest} {
      set farthest $distance
      set far_cell [$cell getName]
    }
    incr index
  }

  # Report
  set handle [open $::build_dir/reports/spares.txt w]
  puts $handle "spare sets: $set_number"
  puts $handle "points: core grid $::spare_grid, each link band $::spare_link_grid,\
    loop unit and phase measurement $::spare_unit_grid"
  puts $handle "cells: [llength $cells]"
  foreach master [concat sg13g2_tielo $::spare_masters] {
    puts $handle [format "  %-18s %d" $master [dict get $count $master]]
  }
  puts $handle [format "farthest from its point: %s at %.1f um" $far_cell $farthest]
  puts $handle ""
  puts $handle "set       x (um)    y (um)  farthest cell (um)"
  set number 0
  foreach {x y} $places distance $set_distances {
    puts $handle [format "spare_%02d %9.1f %9.1f %10.1f" $number $x $y $distance]
    incr number
  }
  close $handle
  puts "spares: $set_number sets, [llength $cells] cells, farthest $far_cell at [format %.1f $farthest] um"
}

# CLOCK CELLS BESIDE STRAPS
# Clock buffers over the link bands see the most static drop, so each one moves along
# its row to the nearest TopMetal1 strap, where the vias reach the rails. The legalizer
# then makes room for it.
set block [ord::get_db_block]
set strap_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set site_width [flow_um [[flow_site] getWidth]]
set core_x1 [flow_um [[$block getCoreArea] xMin]]

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $strap_layer && [$box getDY] > [$box getDX]} {
        lappend straps [list [flow_um [$box xMin]] [flow_um [$box xMax]]]
      }
    }
  }
}

set bands {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set moved 0
foreach inst [flow_insts $::clock_cell_regexp] {
  lassign [$inst getLocation] x y
  set inside 0
  foreach band $bands {
    lassign $band x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set inside 1
    }
  }
  if {!$inside} {
    continue
  }
  set width [flow_um [[$inst getMaster] getWidth]]
  set left [flow_um $x]
  set best {}
  foreach strap $straps {
    lassign $strap strap_x1 strap_x2
    foreach target [list [expr {$strap_x1 - $width}] $strap_x2] {
      if {$best eq {} || abs($target - $left) < abs($best - $left)} {
        set best $target
      }
    }
  }
  set best [expr {$core_x1 + [flow_snap [expr {$best - $core_x1}] $site_width]}]
  $inst setLocation [flow_dbu $best] $y
  incr moved
}
puts "clock cells moved beside straps: $moved of [llength [flow_insts $::clock_cell_regexp]]"

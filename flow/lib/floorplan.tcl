# CELL AND MACRO AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE AND DIE
# The core is square to within one row, sized for the target utilization, and its
# corner sits on the cell grid.
set site_object [flow_site]
set site_width [flow_um [$site_object getWidth]]
set row_height [flow_um [$site_object getHeight]]
if {[info exists ::core_outline]} {
  lassign $::core_outline core_width core_height
} else {
  set side [expr {sqrt(($cell_area + $macro_area) / $::target_utilization)}]
  set core_width [expr {round($side / $site_width) * $site_width}]
  set core_height [expr {round($side / $row_height) * $row_height}]
}
set ring_depth [expr {$::seal_ring_space + $::bond_pad_size + $::pad_depth + $::pad_core_gap}]
set margin_x [expr {ceil($ring_depth / $site_width) * $site_width}]
set margin_y [expr {ceil($ring_depth / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 use the site width
# across and the Metal1 pitch along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal [join $::signal_layers -]

# KEEP-OUT
# The north-east corner of the core holds no cell, macro or signal wire. Its rows go,
# so no rail enters it either.
set core [$block getCoreArea]
set keepout_side [expr {[flow_um [$core dx]] * $::keepout_fraction}]
set keepout_side [expr {ceil($keepout_side / $row_height) * $row_height}]
set ::keepout [list \
  [expr {[flow_um [$core xMax]] - $keepout_side}] [expr {[flow_um [$core yMax]] - $keepout_side}] \
  [flow_um [$core xMax]] [flow_um [$core yMax]]]
lassign $::keepout kx1 ky1 kx2 ky2

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[flow_um [$box yMin]] >= $ky1 - 1e-3 && [flow_um [$box xMax]] > $kx1} {
    set name [$row getName]
    set row_site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {round(($kx1 - [flow_um [lindex $origin 0]]) / $site_width)}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient \
      HORIZONTAL $sites [$row_site getWidth]
  }
}

create_blockage -region $::keepout
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [flow_dbu $kx1] [flow_dbu $ky1] [flow_dbu $kx2] [flow_dbu $ky2]
}

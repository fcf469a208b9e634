# PAD ROWS
set block [ord::get_db_block]
set pad_offset [expr {$::seal_ring_space + $::bond_pad_size}]
make_fake_io_site -name PadSite -width 1 -height $::pad_depth
make_fake_io_site -name PadCornerSite -width $::corner_size -height $::corner_size
make_io_sites -horizontal_site PadSite -vertical_site PadSite -corner_site PadCornerSite -offset $pad_offset

# SUPPLY PADS
# A supply pad is the next unused one of its kind named for the edge, else any unused
# one of its kind, else a new one.
proc supply_pad {kind edge} {
  set master_name [dict get $::supply_pad_masters $kind]
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && ![info exists ::pad_used([$inst getName])]} {
      lappend candidates $inst
    }
  }
  set candidates [lsort -command flow_compare_names $candidates]
  foreach inst $candidates {
    if {[string match "*_${edge}*" [$inst getName]]} {
      return $inst
    }
  }
  if {[llength $candidates] > 0} {
    return [lindex $candidates 0]
  }
  set count 0
  while {[$block findInst "u_pad_[string tolower $kind]_${edge}_$count"] ne "NULL"} {
    incr count
  }
  set master [[ord::get_db] findMaster $master_name]
  return [odb::dbInst_create $block $master "u_pad_[string tolower $kind]_${edge}_$count"]
}

# PLACEMENT
# Pads share each edge evenly between the corners, in the order of the edge table.
set die [$block getDieArea]
set rows {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH}
foreach edge {west south east north} {
  set entries [dict get $::pad_edges $edge]
  set count [llength $entries]
  if {$edge eq "west" || $edge eq "east"} {
    set length [flow_um [$die dy]]
  } else {
    set length [flow_um [$die dx]]
  }
  set first [expr {$pad_offset + $::corner_size}]
  set pitch [expr {($length - 2 * $first) / $count}]
  set slot 0
  foreach entry $entries {
    if {[dict exists $::supply_pad_masters $entry]} {
      set inst [supply_pad $entry $edge]
    } else {
      set inst [pad_of_port $entry]
    }
    set ::pad_used([$inst getName]) 1
    if {$edge eq "west" || $edge eq "north"} {
      set position [expr {$length - $first - ($slot + 1) * $pitch + ($pitch - $::pad_width) / 2}]
    } else {
      set position [expr {$first + $slot * $pitch + ($pitch - $::pad_width) / 2}]
    }
    place_pad -row [dict get $rows $edge] -location [expr {round($position)}] [$inst getName]
    incr slot
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![info exists ::pad_used([$inst getName])]} {
    flow_fail "pad [$inst getName] is in no edge table"
  }
}

# CORNERS, FILLERS AND BOND PADS
# The ring's supply nets exist before the pads abut, so abutment joins them.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$::io_fillers
}
connect_by_abutment
global_connect

set bond_offset [list [expr {($::pad_width - $::bond_pad_size) / 2}] [expr {-$::bond_pad_size}]]
place_bondpad -bond $::bond_pad -offset $bond_offset [lsort [array names ::pad_used]]
remove_io_rows

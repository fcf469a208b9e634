# BAND UTILIZATION
# Each band's placed cell area over its free area, from the density caps that the
# floorplan left in the placed DEF, and the share of each link's registers that lies in
# the band of its pair. A band over its cap by more than REGION_SLACK points fails.
proc region_fail {message} {
  puts "REGION-FAIL: $message"
  exit 1
}

foreach name {REGION_DEF REGION_LEFS REGION_REPORT REGION_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    region_fail "$name is not set"
  }
}
if {![file readable $::env(REGION_DEF)]} {
  region_fail "missing: $::env(REGION_DEF)"
}
foreach lef $::env(REGION_LEFS) {
  read_lef $lef
}
read_def $::env(REGION_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CAPS BY BAND
# A band is the cap beside the link SRAMs, the first cap at its height; the caps east
# of it at the same heights belong to it.
set caps {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend caps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$blockage getMaxDensity]]
  }
}
if {[llength $caps] == 0} {
  region_fail "no density cap in $::env(REGION_DEF)"
}
set west [tcl::mathfunc::min {*}[lmap cap $caps {lindex $cap 0}]]
set bands {}
foreach cap [lsort -real -index 1 $caps] {
  if {abs([lindex $cap 0] - $west) < 0.01} {
    lappend bands [list [lindex $cap 1] [lindex $cap 3]]
  }
}
proc band_of {x y} {
  foreach cap $::caps {
    lassign $cap x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set index 0
      foreach band $::bands {
        lassign $band by1 by2
        if {$y1 >= $by1 - 0.01 && $y2 <= $by2 + 0.01} {
          return $index
        }
        incr index
      }
    }
  }
  return -1
}

# PLACED CELLS
set used [lrepeat [llength $bands] 0.0]
set link_total [dict create]
set link_home [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set band [band_of $x $y]
  if {$band >= 0} {
    lset used $band [expr {[lindex $used $band] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {[regexp {^u_core\.g_link\\?\[(\d+)\\?\]\.} [$inst getName] -> link] && [string match sg13g2_sdf* [$master getName]]} {
    dict incr link_total $link
    if {$band == $link / 2} {
      dict incr link_home $link
    }
  }
}

# REPORT
set handle [open $::env(REGION_REPORT) w]
set failures 0
set index 0
foreach band $bands {
  set area 0.0
  set cap 0
  foreach entry $caps {
    lassign $entry x1 y1 x2 y2 density
    if {$y1 >= [lindex $band 0] - 0.01 && $y2 <= [lindex $band 1] + 0.01} {
      set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
      set cap $density
    }
  }
  set percent [expr {100.0 * [lindex $used $index] / $area}]
  set verdict [expr {$percent <= $cap + $::env(REGION_SLACK) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set line [format "%s band %d: %.0f um2 of cells in %.0f um2, %.1f%% against a cap of %.0f%%" \
    $verdict $index [lindex $used $index] $area $percent $cap]
  puts $line
  puts $handle $line
  incr index
}
foreach link [lsort -integer [dict keys $link_total]] {
  set home [expr {[dict exists $link_home $link] ? [dict get $link_home $link] : 0}]
  set line [format "link %d: %d of %d registers (%.1f%%) in band %d" $link $home [dict get $link_total $link] \
    [expr {100.0 * $home / [dict get $link_total $link]}] [expr {$link / 2}]]
  puts $line
  puts $handle $line
}
close $handle
if {$failures} {
  region_fail "$failures bands over their cap"
}
puts "region utilization: report in $::env(REGION_REPORT)"

# MACRO GEOMETRY
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [flow_um [$core xMin]]
set core_y1 [flow_um [$core yMin]]
set core_x2 [flow_um [$core xMax]]
set core_y2 [flow_um [$core yMax]]
set site_object [flow_site]
set site_width [flow_um [$site_object getWidth]]
set row_height [flow_um [$site_object getHeight]]

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [flow_um [$master getWidth]] [flow_um [$master getHeight]]]
}

proc row_snap {y} {
  upvar row_height row_height core_y1 core_y1
  return [expr {$core_y1 + [flow_snap [expr {$y - $core_y1}] $row_height]}]
}

# Pins of these SRAMs lie on their bottom edge: R0 faces them down, MX up.
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend ::placed_macros [list [$inst getName] $orient]
}

set ::placed_macros {}

# LINK SRAMS
# Two links share a band. The lower SRAM of the pair faces up into it and the upper
# one faces down, so the stack from the south is SRAM, band, SRAM, SRAM, band, SRAM.
set link_srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp -- $::link_sram_regexp [$inst getName] -> link]} {
    dict set link_srams $link $inst
  }
}
set link_count [dict size $link_srams]
if {$link_count == 0} {
  flow_fail "no link SRAM matches $::link_sram_regexp"
}
lassign [macro_size [dict get $link_srams 0]] sram_width sram_height
set band_count [expr {($link_count + 1) / 2}]

# The height left beside the SRAMs is shared by the links each band holds, so with an
# odd count the last band, which holds one link, is half as tall as the others. With
# equal bands the SRAM above the first band came level with the results SRAM, and the
# wires between the first band and the centre met in a corner the router could not clear.
set free_height [expr {$core_y2 - $core_y1 - $link_count * $sram_height}]
set west_x [expr {$core_x1 + [flow_snap $::west_channel $site_width]}]
set ::bands {}
set base $core_y1
for {set band 0} {$band < $band_count} {incr band} {
  set lower [dict get $link_srams [expr {2 * $band}]]
  put_macro $lower $west_x [row_snap $base] MX
  set band_y1 [expr {[row_snap $base] + $sram_height + $::macro_halo}]
  set upper_link [expr {2 * $band + 1}]
  if {[dict exists $link_srams $upper_link]} {
    set band_height [expr {$free_height * 2 / $link_count}]
    set upper_y [row_snap [expr {$base + $sram_height + $band_height}]]
    if {$upper_y + $sram_height > $core_y2} {
      set upper_y [row_snap [expr {$core_y2 - $sram_height}]]
    }
    put_macro [dict get $link_srams $upper_link] $west_x $upper_y R0
    set band_y2 [expr {$upper_y - $::macro_halo}]

    # The next pair starts back to back with this SRAM, on the first row that leaves
    # the kit's least p-well width between n-wells of different nets (rule NW.b1), as
    # both SRAMs draw their n-wells to the edge. One row's gap of 1.44 um broke it.
    set base [expr {[row_snap [expr {$upper_y + $sram_height + $::nwell_space}]] + $row_height}]
  } else {
    set band_y2 $core_y2
  }
  lappend ::bands [list $west_x $band_y1 [expr {$west_x + $sram_width}] $band_y2]
}

# CANDIDATE AND RESULTS SRAMS
# The scorer's band lies between candidate SRAM A (facing up) and B (facing down). The
# results SRAM sits above B and faces up to the register file.
set candidate_a [flow_insts $::candidate_a_regexp]
set candidate_b [flow_insts $::candidate_b_regexp]
set results [flow_insts $::results_regexp]
if {[llength $candidate_a] != 1 || [llength $candidate_b] != 1 || [llength $results] != 1} {
  flow_fail "candidate and results SRAMs not found once each"
}
lassign [macro_size $candidate_a] east_width east_height
lassign [macro_size $results] results_width results_height
set east_x [expr {$core_x1 + [flow_snap [expr {$core_x2 - $::east_column - $east_width - $core_x1}] $site_width]}]
put_macro $candidate_a $east_x $core_y1 MX
set b_y [row_snap [expr {$core_y1 + $east_height + $::phase_band}]]
put_macro $candidate_b $east_x $b_y R0
set results_y [expr {[row_snap [expr {$b_y + $east_height + 2 * $::macro_halo}]] + $row_height}]
put_macro $results $east_x $results_y MX

if {$results_y + $results_height + $::macro_halo > [lindex $::keepout 1] && $east_x + $east_width > [lindex $::keepout 0]} {
  flow_fail "results SRAM reaches the keep-out"
}

# BAND CAPS
# Each band's density cap covers the band beside its SRAMs. Bands that reach east also
# take the free core east of the centre channel at the same height, up to the east
# edge of the candidate SRAMs, around the macros (with their halo) and the keep-out.
set ::band_caps $::bands
if {[info exists ::band_reach_east] && $::band_reach_east} {
  set obstacles [list $::keepout]
  foreach inst [list $candidate_a $candidate_b $results] {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[flow_um [$box xMin]] - $::macro_halo}] [expr {[flow_um [$box yMin]] - $::macro_halo}] \
      [expr {[flow_um [$box xMax]] + $::macro_halo}] [expr {[flow_um [$box yMax]] + $::macro_halo}]]
  }
  set east_limit [expr {$east_x + $east_width}]
  set ::band_caps {}
  foreach band $::bands {
    lassign $band x1 y1 x2 y2
    lappend ::band_caps $band
    set xs [list $x2 $east_limit]
    set ys [list $y1 $y2]
    foreach obstacle $obstacles {
      lassign $obstacle ox1 oy1 ox2 oy2
      foreach x [list $ox1 $ox2] {
        if {$x > $x2 && $x < $east_limit} {
          lappend xs $x
        }
      }
      foreach y [list $oy1 $oy2] {
        if {$y > $y1 && $y < $y2} {
          lappend ys $y
        }
      }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set start ""
      foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        set free 1
        foreach obstacle $obstacles {
          lassign $obstacle ox1 oy1 ox2 oy2
          if {($xa + $xb) / 2 > $ox1 && ($xa + $xb) / 2 < $ox2 && ($ya + $yb) / 2 > $oy1 && ($ya + $yb) / 2 < $oy2} {
            set free 0
          }
        }
        if {$free && $start eq ""} {
          set start $xa
        } elseif {!$free && $start ne ""} {
          lappend ::band_caps [list $start $ya $xa $yb]
          set start ""
        }
      }
      if {$start ne ""} {
        lappend ::band_caps [list $start $ya $east_limit $yb]
      }
    }
  }
}

cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo

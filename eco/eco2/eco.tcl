source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/modes.tcl
source flow/xpdr/clock.tcl
source flow/xpdr/route.tcl
source flow/xpdr/eco.tcl
source flow/lib/hooks.tcl
flow_start_checks eco2

foreach name {ECO_START ECO_PARASITICS ECO_SCRATCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flow_fail "$name is not set"
  }
}
set reports $::build_dir/reports

# DESIGN
# Release 1.1's final database, timed on the sign-off's own extraction of it, one
# parasitics file for each corner.
flow_read_liberty
read_db $::env(ECO_START)
source $::rc_script
flow_hook after_read
flow_read_modes
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$file
}
set ::timing_parasitics_ready 1
flow_report_modes eco2_start
flow_capture $reports/eco2_start_irq.rpt {
  report_checks -to [get_ports irq] -path_delay max -corner slow -format full -digits 3
  report_checks -to [get_ports irq] -path_delay max -corner fast -format full -digits 3
}

set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]

# LOOKUP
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

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    flow_fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_net_of {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    flow_fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  flow_fail "net [$net getName] has no driver"
}

proc eco_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# SOURCES
# The five ERRORS flops and the results_ready flop, each with one output net.
set errors {}
foreach bit {0 1 2 3 4} {
  lappend errors [eco_net_of [eco_inst "u_core.u_reg_file.errors\[$bit\]\$_DFF_PN0_"] Q]
}
set ready_flop [eco_inst {u_core.u_phase_meas.results_ready$_DFFE_PN0P_}]

# IRQ CHAIN
# From the pad back to the results_ready flop, release 1.1 drives irq through buffers
# and inverters alone. The OR goes in front of the last chain cell, seen from the pad,
# whose nets serve the pad alone: its input net also feeds other loads, which must keep
# results_ready.
set pad_pin [eco_pin [eco_inst u_pad_irq] c2p]
set net [$pad_pin getNet]
set join ""
set inverters 0
set chain 0
while {1} {
  set driver [eco_driver $net]
  set cell [$driver getInst]
  if {$cell eq $ready_flop} {
    break
  }
  set master [[$cell getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
    flow_fail "irq chain: [$cell getName] is a $master"
  }
  incr chain
  set input [eco_net_of $cell A]
  if {$join eq ""} {
    if {$kind eq "inv"} {
      incr inverters
    }
    if {[llength [$input getITerms]] > 2} {
      set join $cell
      set ready_net $input
    }
  } elseif {$kind eq "inv"} {
    flow_fail "irq chain: [$cell getName] inverts results_ready ahead of the join"
  }
  set net $input
}
if {$join eq "" || $inverters % 2 != 0} {
  flow_fail "irq chain: no join point with an even number of inverters to the pad"
}
set join_pin [eco_pin $join A]
puts "irq chain: $chain cells; the OR joins at [$join getName]/A, $inverters inverters from there to the pad; results_ready arrives on [$ready_net getName]"

# SPARE SETS
# A set is whole when every input of its six gates still sits on its tie net.
proc eco_whole_sets {} {
  set sets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_\d+)_tie$} [$inst getName] -> prefix]} {
      set low [eco_net_of $inst L_LO]
      set whole 1
      foreach master $::spare_masters {
        set gate [eco_inst ${prefix}_[string map {sg13g2_ {}} $master]]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
            set whole 0
          }
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
            set whole 0
          }
        }
      }
      if {$whole} {
        lappend sets $prefix
      }
    }
  }
  if {[llength $sets] != $::spare_sets} {
    flow_fail "spares: [llength $sets] whole sets, not $::spare_sets"
  }
  return $sets
}

proc eco_set_center {prefix} {
  return [eco_center [eco_inst ${prefix}_nand2_2]]
}

proc eco_pick {sets points} {
  set costs {}
  foreach prefix $sets {
    set center [eco_set_center $prefix]
    set cost 0
    foreach point $points {
      incr cost [eco_distance $center $point]
    }
    lappend costs [list $cost $prefix]
  }
  set costs [lsort -integer -index 0 $costs]
  foreach entry [lrange $costs 0 2] {
    lassign $entry cost prefix
    puts "  $prefix: [format %.1f [flow_um $cost]] um"
  }
  return [lindex $costs 0 1]
}

# The first set takes ERRORS bits 0 to 3 and the second bit 4, results_ready and the
# join pin, so each set is picked by its summed distance to those pins.
set whole [eco_whole_sets]
set points {}
foreach net [lrange $errors 0 3] {
  lappend points [eco_center [eco_driver $net]]
}
puts "spares: first set, by distance to ERRORS bits 0 to 3"
set first [eco_pick $whole $points]
set points [list [eco_center [eco_driver [lindex $errors 4]]] [eco_center [eco_driver $ready_net]] \
  [eco_center $join_pin] [eco_set_center $first]]
puts "spares: second set, by distance to ERRORS bit 4, results_ready, the join pin and the first set"
set second [eco_pick [lsearch -all -inline -not -exact $whole $first] $points]
puts "spares: $first and $second"

# THE OR
# irq = results_ready || |errors, as a tree of NOR and NAND gates in which each source
# enters once, so a single source that changes can't glitch it:
#   first set:  n01 = nor(e0, e1), n23 = a21oi(e2, e2, e3), d = nand(n01, n23), dn = inv(d)
#   second set: c = nor(e4, ready), irq = nand(dn, c)
set ::eco_changed {}
set ::eco_gates {}
proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL" || $net eq ""} {
    flow_fail "cannot create net $name"
  }
  lappend ::eco_changed $net
  return $net
}

# A spare input leaves its tie net for a signal; the gate stays dont_touch.
proc eco_wire {gate pin net} {
  set iterm [eco_pin $gate $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    $old setDoNotTouch 0
    lappend ::eco_changed $old
  }
  $gate setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $gate setDoNotTouch 1
  lappend ::eco_changed $net
  if {$gate ni $::eco_gates} {
    lappend ::eco_gates $gate
  }
}

foreach {name} {n01 n23 d dn c irq} {
  set eco($name) [eco_net eco2_$name]
}
set gate [eco_inst ${first}_nor2_2]
eco_wire $gate A [lindex $errors 0]
eco_wire $gate B [lindex $errors 1]
eco_wire $gate Y $eco(n01)
set gate [eco_inst ${first}_a21oi_2]
eco_wire $gate A1 [lindex $errors 2]
eco_wire $gate A2 [lindex $errors 2]
eco_wire $gate B1 [lindex $errors 3]
eco_wire $gate Y $eco(n23)
set gate [eco_inst ${first}_nand2_2]
eco_wire $gate A $eco(n01)
eco_wire $gate B $eco(n23)
eco_wire $gate Y $eco(d)
set gate [eco_inst ${first}_inv_4]
eco_wire $gate A $eco(d)
eco_wire $gate Y $eco(dn)
set gate [eco_inst ${second}_nor2_2]
eco_wire $gate A [lindex $errors 4]
eco_wire $gate B $ready_net
eco_wire $gate Y $eco(c)
set gate [eco_inst ${second}_nand2_2]
eco_wire $gate A $eco(dn)
eco_wire $gate B $eco(c)
eco_wire $gate Y $eco(irq)
$join_pin disconnect
$join_pin connect $eco(irq)
lappend ::eco_changed $ready_net
set ::eco_changed [lsort -unique $::eco_changed]
puts "or: [llength $::eco_gates] spare gates, [llength $::eco_changed] nets changed"

foreach prefix [list $first $second] {
  set low [eco_net_of [eco_inst ${prefix}_tie] L_LO]
  $low setDoNotTouch 1
}
if {[llength [$block getInsts]] != $start_insts} {
  flow_fail "the cell count changed"
}

# ROUTING
# Metal5 and above must stay as they are. A net that only gains a load keeps its wire,
# held as fixed shapes of its own, and is routed from the new pin to a tap on that wire:
# its old pins are lifted for the route, because the held metal covers them. Nets that
# lose a pin and the new nets are routed whole. All of them keep to Metal2 to Metal4.
proc eco_wire_shapes {net} {
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# The tap stands on a via of the old wire, a node of its path, on the via's upper
# layer: a route that ends inside a pin patch would join it by the patch alone.
proc eco_tap {net pin} {
  lassign [eco_center $pin] px py
  set best ""
  foreach shape [eco_wire_shapes $net] {
    lassign $shape kind via x y
    if {$kind ne "via"} {
      continue
    }
    set layer [$via getTopLayer]
    if {[$layer getName] ni {Metal2 Metal3 Metal4}} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $layer $x $y]
    }
  }
  if {$best eq ""} {
    flow_fail "no via of [$net getName] up to Metal2, Metal3 or Metal4"
  }
  lassign $best distance layer x y
  set half [expr {[$layer getWidth] / 2}]
  set name eco2_tap_[regsub -all {[^0-9A-Za-z]+} [$net getName] _]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
  puts "tap: [$net getName] on [$layer getName] at ([format %.3f [flow_um $x]] [format %.3f [flow_um $y]]), [format %.1f [flow_um $distance]] um from [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  return $name
}

proc eco_hold {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach shape [eco_wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
    incr count
  }
  odb::dbWire_destroy [$net getWire]
  return $count
}

global_route -start_incremental
set branches {}
set whole_nets {}
foreach net $::eco_changed {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set new {}
  set old {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $::eco_gates} {
      lappend new $iterm
    } else {
      lappend old $iterm
    }
  }
  if {$net ne $ready_net && [llength $new] > 0 && [llength $old] > 0} {
    set tap [eco_tap $net [lindex $new 0]]
    set count [eco_hold $net]
    foreach iterm $old {
      $iterm disconnect
    }
    lappend branches [$net getName] $tap
    puts "branch: [$net getName], $count shapes held, [llength $old] pins lifted for the route"
  } else {
    foreach shape [eco_wire_shapes $net] {
      if {[lindex $shape 0] eq "rect" && [[lindex $shape 1] getRoutingLevel] > 4} {
        flow_fail "[$net getName] would be routed anew but has wire on [[lindex $shape 1] getName]"
      }
    }
    odb::dbWire_destroy $wire
    lappend whole_nets [$net getName]
  }
}
puts "routing: [expr {[llength $branches] / 2}] branches, whole: $whole_nets"
set_net_routing -layers Metal2-Metal4 [lmap net $::eco_changed {$net getName}]
global_route -end_incremental -congestion_report_file $reports/eco2_congestion.rpt
detailed_route -output_drc $reports/eco2_scratch_drc.rpt -skip_antennas

# SCRATCH FILES
# The branch nets' held metal and lifted pins go back in when the routes are spliced
# into release 1.1's DEF.
file mkdir $::env(ECO_SCRATCH)
write_def $::env(ECO_SCRATCH)/routed.def
set handle [open $::env(ECO_SCRATCH)/branches.tsv w]
foreach {name tap} $branches {
  puts $handle "$name\t$tap"
}
close $handle
set handle [open $::env(ECO_SCRATCH)/changed.txt w]
foreach net $::eco_changed {
  puts $handle [$net getName]
}
close $handle
set handle [open $::env(ECO_SCRATCH)/spares.txt w]
foreach gate $::eco_gates {
  puts $handle "[$gate getName]\t[[$gate getMaster] getName]"
}
close $handle

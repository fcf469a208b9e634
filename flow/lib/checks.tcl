# VERDICTS
# Each check writes one line to the stage's verdict file; the CI target fails on any
# FAIL line. Faults that spoil later stages also stop the stage at once.
proc flow_verdict {check ok detail {hard 0}} {
  set handle [open $::build_dir/reports/checks_$::stage.txt a]
  puts $handle "[expr {$ok ? {PASS} : {FAIL}}] $check $detail"
  close $handle
  if {!$ok && $hard} {
    flow_fail "$check: $detail"
  }
}

proc flow_start_checks {stage} {
  set ::stage $stage
  file mkdir $::build_dir/reports
  close [open $::build_dir/reports/checks_$stage.txt w]
}

# SUPPLY PINS
proc flow_check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || [$iterm getNet] eq "")} {
        if {$open < 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  flow_verdict supply_pins [expr {$open == 0}] "$open supply pins on no net" 1
}

proc flow_check_grid {} {
  foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -error_file $::build_dir/reports/grid_$net.rpt} result]
    flow_verdict grid_$net [expr {!$failed}] [expr {$failed ? $result : "connected"}] 1
  }
}

# MACROS
# Each macro is placed and fixed, lies in the core and off the keep-out, sits on the
# site grid, overlaps no other macro and has the orientation that faces its logic.
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_object [flow_site]
  lassign [lmap v $::keepout {flow_dbu $v}] kx1 ky1 kx2 ky2
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {$x2 > $kx1 && $y2 > $ky1} {
      lappend faults "$name enters the keep-out"
    }
    if {($x1 - [$core xMin]) % [$site_object getWidth] != 0 || ($y1 - [$core yMin]) % [$site_object getHeight] != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach entry $::placed_macros {
      if {[lindex $entry 0] eq $name && [lindex $entry 1] ne [$inst getOrient]} {
        lappend faults "$name is [$inst getOrient], planned [lindex $entry 1]"
      }
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
  if {[llength $boxes] != [llength $::placed_macros]} {
    lappend faults "[llength $boxes] macros, [llength $::placed_macros] placed by the plan"
  }
  flow_verdict macros [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {; }] : "[llength $boxes] legal"}] 1
}

# CONSTRAINTS
# Every endpoint must be timed. The SDC's warnings about names that match nothing are
# judged from the log by the make rule, since they are printed while it is read.
proc flow_check_constraints {} {
  set text [flow_capture $::build_dir/reports/unconstrained.rpt {
    check_setup -verbose -unconstrained_endpoints
  }]
  set endpoints {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
      lappend endpoints $endpoint
    }
  }
  set ok [expr {![regexp -nocase {unconstrained} $text]}]
  set shown [lrange $endpoints 0 9]
  if {[llength $endpoints] > 10} {
    lappend shown "and [expr {[llength $endpoints] - 10}] more"
  }
  flow_verdict unconstrained $ok [expr {$ok ? "none" : [join $shown " "]}]
}

# ROUTING
# The router's own violations must be none, and no signal wire may enter the keep-out,
# which carries obstructions on every signal layer.
proc flow_check_route {drc_file def_file} {
  if {![file exists $drc_file]} {
    flow_verdict router_violations 0 "no report $drc_file"
  } else {
    set handle [open $drc_file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    flow_verdict router_violations [expr {$count == 0}] "$count violations"
  }
  set boxes {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal1"} {
      lappend boxes [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
    }
  }
  if {[llength $boxes] != 1} {
    flow_verdict keepout_wires 0 "[llength $boxes] keep-out obstructions on Metal1"
    return
  }
  set failed [catch {exec python3 flow/lib/check_keepout.py $def_file {*}[lindex $boxes 0] \
    "Metal1 Metal2 Metal3 Metal4 Metal5"} result]
  flow_verdict keepout_wires [expr {!$failed}] [lindex [split $result "\n"] 0]
}

# PAD RING GAPS
# Some supply pads break the kit's rules where they abut another pad, so no two pads may
# touch along an edge: an I/O filler or a gap must lie between them.
proc flow_check_pad_gaps {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edges [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [string match *bondpad* [$master getName]] || [string match *Filler* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distances [list \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    if {$edge in {south north}} {
      dict lappend edges $edge [list [$box xMin] [$box xMax] [$inst getName]]
    } else {
      dict lappend edges $edge [list [$box yMin] [$box yMax] [$inst getName]]
    }
  }
  set touching {}
  set pads 0
  dict for {edge entries} $edges {
    set entries [lsort -integer -index 0 $entries]
    incr pads [llength $entries]
    foreach a [lrange $entries 0 end-1] b [lrange $entries 1 end] {
      if {[lindex $b 0] <= [lindex $a 1]} {
        lappend touching "[lindex $a 2]|[lindex $b 2]"
      }
    }
  }
  flow_verdict pad_gaps [expr {[llength $touching] == 0 && $pads > 0}] \
    [expr {[llength $touching] ? [join $touching { }] : "$pads pads, none abut"}]
}

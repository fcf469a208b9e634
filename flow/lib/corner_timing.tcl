# EXTRACTION AT EACH CORNER
# The platform's RC script sets the via cuts in the database to a tenth of the kit's
# resistance, and extraction reads them there. The kit's values stand while the wires
# are extracted, and the script's come back after, for the estimates of repair.
set ::cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::corner_extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Wire capacitance of each corner against the nominal extraction, as the sign-off scales it.
set ::corner_cap_scale {slow 1.12 fast 0.88}

# One extraction as NAME.spef, and for each corner NAME_CORNER.spef without the
# pad-to-bond-pad nets and with its capacitance scaled.
proc flow_corner_parasitics {name} {
  set tech [ord::get_db_tech]
  set restore {}
  dict for {layer ohms} $::cut_resistance {
    set cut [$tech findLayer $layer]
    lappend restore $cut [$cut getResistance]
    $cut setResistance $ohms
  }
  flow_hook before_corner_extraction
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::corner_extraction_rules
  flow_hook after_corner_extraction
  foreach {cut ohms} $restore {
    $cut setResistance $ohms
  }
  write_spef $::build_dir/$name.spef
  foreach corner $::corners {
    puts [exec python3 scripts/spef_core_nets.py $::build_dir/$name.spef $::build_dir/${name}_$corner.spef \
      [dict get $::corner_cap_scale $corner]]
  }
}

# Each scene takes the parasitics of its corner: slow and fast are the functional
# scenes, the other modes' scenes carry the corner in their name.
proc flow_read_corner_parasitics {name} {
  foreach corner $::corners {
    set file $::build_dir/${name}_$corner.spef
    read_spef -corner $corner $file
    foreach {mode sdc} $::hold_modes {
      read_spef -corner ${mode}_$corner $file
    }
  }
  set ::timing_parasitics_ready 1
}

# TREES OF HELD PORTS
# Every buffer and inverter below drive 4 in the fan-out of a port's pad, through buffers
# and inverters alone, is swapped for the drive-4 cell of its kind. Cells grow in place,
# so the caller legalizes and routes.
proc flow_strengthen_port_tree {port} {
  set db [ord::get_db]
  set nets [list [pad_core_net $port]]
  set swapped {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind drive]} {
        continue
      }
      if {$drive < 4} {
        $inst swapMaster [$db findMaster sg13g2_${kind}_4]
        lappend swapped [$inst getName]
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  puts "held port $port: [llength $swapped] cells to drive 4: $swapped"
  return $swapped
}

# HELD NETS
# A net that case analysis holds constant in some mode carries no slew in the timer, so
# repair passes it by, while the sign-off still judges its slew and load. The case
# settings of every mode are taken off for one repair_design and put back after it.
# The caller legalizes and routes; the report lists what the pass changed.
proc flow_repair_held_nets {report} {
  set modes [lmap mode [get_modes] {get_name $mode}]

  # Case settings as the timer holds them
  set settings [dict create]
  foreach mode $modes {
    set copy $::build_dir/held_nets_$mode.sdc
    write_sdc -mode $mode $copy
    if {![file readable $copy]} {
      flow_fail "held nets: the constraints of mode $mode were not written"
    }
    set handle [open $copy]
    set lines [regexp -all -inline -line {^set_case_analysis\s.*$} [read $handle]]
    close $handle
    dict set settings $mode $lines
  }
  if {[llength [concat {*}[dict values $settings]]] == 0} {
    flow_fail "held nets: no mode sets case analysis"
  }

  set held_on [flow_constant_nets $modes]
  flow_case_settings $settings unset
  set tied [flow_constant_nets $modes]
  set held [dict create]
  dict for {net driver} $held_on {
    if {![dict exists $tied $net]} {
      dict set held $net $driver
    }
  }
  if {[dict size $held] == 0} {
    flow_fail "held nets: with the case settings off no net switches that they held"
  }
  set before [dict create]
  dict for {net driver} $held {
    dict set before $net [flow_net_load $net]
  }

  # Repair with every held net switching
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -slew_margin $::design_margin -cap_margin $::design_margin {*}[flow_hook repair_design_options]

  # Each change, charged to the net it was made on: a new buffer to the net of the first
  # driver above it that existed before, a resized cell to the net it drives. The
  # repair may leave a net's name on either side of a new buffer, so nets are matched
  # by their driver.
  set held_driver [dict create]
  dict for {net driver} $held {
    dict set held_driver $driver $net
  }
  set changes [dict create]
  set tree [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name]} {
      if {[dict get $masters $name] ne $master} {
        dict lappend changes [flow_charged_net $inst $held_driver] "resized $name [dict get $masters $name] to $master"
      }
      continue
    }
    set driver $inst
    while {$driver ne "" && ![dict exists $masters [$driver getName]]} {
      set driver [flow_net_driver [flow_input_net $driver]]
    }
    set root [expr {$driver eq "" ? [flow_input_net $inst] : [flow_charged_net $driver $held_driver]}]
    dict lappend changes $root "inserted $name $master"
    dict lappend tree $root [flow_output_net $inst]
  }
  set gone [lmap name [dict keys $masters] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]

  set after [dict create]
  dict for {net items} $changes {
    if {[dict exists $before $net] && [$block findNet $net] ne "NULL"} {
      set load [flow_net_load $net]
      foreach branch [expr {[dict exists $tree $net] ? [dict get $tree $net] : {}}] {
        lset load 2 [expr {max([lindex $load 2], [lindex [flow_net_load $branch] 2])}]
      }
      dict set after $net $load
    }
  }
  set over [flow_limit_violators]

  # Case settings back, and every held net held again
  flow_case_settings $settings set
  set held_again [flow_constant_nets $modes]
  set lost {}
  dict for {net driver} $held {
    if {[$block findNet $net] ne "NULL" && ![dict exists $held_again $net]} {
      lappend lost $net
    }
  }
  if {[llength $lost]} {
    flow_fail "held nets: [llength $lost] nets not held again after the repair: [lrange $lost 0 9]"
  }
  set held_over {}
  foreach {check pin} $over {
    set pins [get_pins -quiet $pin]
    if {![llength $pins]} {
      if {[llength [get_ports -quiet $pin]]} {
        continue
      }
      flow_fail "held nets: pin $pin of the limit report not found"
    }
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] && [dict exists $held_again [get_full_name $net]]} {
      lappend held_over "$check $pin"
    }
  }

  # REPORT
  set handle [open $report w]
  puts $handle "Held nets of the route stage, repaired with the case settings of every mode taken off"
  puts $handle ""
  dict for {mode lines} $settings {
    foreach line $lines {
      puts $handle "$mode: $line"
    }
  }
  set changed_held [llength [lmap net [dict keys $changes] {expr {[dict exists $before $net] ? $net : [continue]}}]]
  puts $handle ""
  puts $handle "held nets: [dict size $held], changed by the repair: $changed_held"
  puts $handle "values with the case settings off: fanout, capacitance (pF) and worst slew on the net and its new buffers (ns)"
  puts $handle ""
  puts $handle [format "%-36s %-44s %13s %17s %17s  %s" net driver fanout capacitance slew change]
  foreach net [lsort [dict keys $changes]] {
    if {![dict exists $before $net]} {
      continue
    }
    lassign [dict get $before $net] fanout cap slew
    lassign [expr {[dict exists $after $net] ? [dict get $after $net] : {0 0 0}}] fanout_after cap_after slew_after
    set first 1
    foreach item [dict get $changes $net] {
      if {$first} {
        puts $handle [format "%-36s %-44s %5d -> %-5d %7.4f -> %-7.4f %7.3f -> %-7.3f  %s" $net [dict get $held $net] \
          $fanout $fanout_after $cap $cap_after $slew $slew_after $item]
      } else {
        puts $handle [format "%-36s %-44s %13s %17s %17s  %s" "" "" "" "" "" $item]
      }
      set first 0
    }
  }
  puts $handle ""
  puts $handle "held nets of the highest slew before the repair"
  set ranked [lsort -real -decreasing -index 1 [lmap {net load} $before {list $net [lindex $load 2]}]]
  foreach item [lrange $ranked 0 9] {
    set net [lindex $item 0]
    lassign [dict get $before $net] fanout cap slew
    puts $handle [format "  %-36s %-44s fanout %4d  %7.4f pF  %6.3f ns" $net [dict get $held $net] $fanout $cap $slew]
  }
  set others [lmap net [dict keys $changes] {expr {[dict exists $before $net] ? [continue] : $net}}]
  puts $handle ""
  puts $handle "changes on nets that no case setting holds: [llength $others]"
  foreach net [lsort $others] {
    foreach item [dict get $changes $net] {
      puts $handle "  $net: $item"
    }
  }
  foreach name $gone {
    puts $handle "removed $name"
  }
  puts $handle ""
  puts $handle "pins of held nets over a limit after the repair: [llength $held_over]"
  foreach item $held_over {
    puts $handle "  $item"
  }
  close $handle
  puts "held nets: [dict size $held] held, $changed_held changed, [llength $held_over] over a limit; report in $report"
  flow_verdict held_nets [expr {[llength $held_over] == 0}] \
    "[dict size $held] held, $changed_held changed, [llength $held_over] pins over a limit" 1
}

# Nets whose driver the timer holds constant in some mode, with that driver.
proc flow_constant_nets {modes} {
  set found [dict create]
  foreach mode $modes {
    set_mode $mode
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [sta::pin_sim_logic_value [get_pins [$iterm getName]]] ne "X"} {
          dict set found [$net getName] [$iterm getName]
        }
      }
    }
  }
  set_mode [lindex $modes 0]
  return $found
}

proc flow_case_settings {settings action} {
  dict for {mode lines} $settings {
    set_mode $mode
    foreach line $lines {
      if {$action eq "unset"} {
        regsub {^set_case_analysis\s+\S+\s+} $line {unset_case_analysis } line
      }
      if {[catch {uplevel #0 $line} message]} {
        flow_fail "held nets: $mode: $line: $message"
      }
    }
  }
  set_mode [lindex [dict keys $settings] 0]
}

# Fanout, capacitance (pF) and worst slew (ns) of a net.
proc flow_net_load {name} {
  set net [[ord::get_db_block] findNet $name]
  set fanout 0
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [$iterm getName]]
    if {[$iterm isInputSignal]} {
      incr fanout
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  incr fanout [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
  set cap [get_property [get_nets -of_objects [get_pins [[lindex [$net getITerms] 0] getName]]] capacitance]
  return [list $fanout $cap $slew]
}

proc flow_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc flow_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc flow_net_driver {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$name eq "" || $net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The held net that a cell drove before the repair, or the net it drives now.
proc flow_charged_net {inst held_driver} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $held_driver [$iterm getName]]} {
      return [dict get $held_driver [$iterm getName]]
    }
  }
  return [flow_output_net $inst]
}

# Pins over their slew, capacitance or fanout limit, as check and pin name.
# Slew and load violators of every mode on standard cells, as kind and pin pairs. Pads
# face the board, and the SRAMs' outputs carry a load limit of zero in their Liberty.
proc flow_core_limit_violators {} {
  set block [ord::get_db_block]
  set found {}
  foreach mode [lmap mode [get_modes] {get_name $mode}] {
    set_mode $mode
    foreach {kind pin} [flow_limit_violators] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL" && ![[$inst getMaster] isCore]} {
        continue
      }
      if {$kind ne "fanout" && [lsearch -exact $found $pin] < 0} {
        lappend found $kind $pin
      }
    }
  }
  set_mode [lindex [lmap mode [get_modes] {get_name $mode}] 0]
  return $found
}

proc flow_limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
  set text [sta::redirect_string_end]
  set found {}
  set check ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      set check $kind
    } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {$check eq ""} {
        flow_fail "held nets: limit report not understood: $line"
      }
      lappend found $check $pin
    }
  }
  return $found
}

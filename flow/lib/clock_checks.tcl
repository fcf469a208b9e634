# SCAN ENABLE TREE
# The nets of the enable tree, from the pad down through buffers and inverters.
proc flow_scan_enable_nets {} {
  set found {}
  set nets [list [pad_core_net scan_en]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Every scan enable pin must hang on the tree, no tree net may drive more than the
# fanout limit, and the tree must not invert.
proc flow_check_scan_enable {} {
  set faults {}
  set pins 0
  set parity [dict create [[pad_core_net scan_en] getName] 0]
  foreach net [flow_scan_enable_nets] {
    set loads 0
    set inverted [dict get $parity [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCE"} {
        incr pins
        if {$inverted} {
          lappend faults "[$inst getName]/SCE inverted"
        }
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict set parity [[$output getNet] getName] \
              [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
          }
        }
      } else {
        lappend faults "[$inst getName]/$pin"
      }
    }
    if {$loads > $::scan_enable_fanout} {
      lappend faults "[$net getName] drives $loads pins"
    }
  }
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCE] ne ""} {
      incr flops
    }
  }
  if {$pins != $flops} {
    lappend faults "$pins of $flops enable pins on the tree"
  }
  flow_verdict scan_enable_tree [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] : "$pins pins"}]
}

# FORWARDED CLOCK
# The DAC clock cell drives its pad alone, and its input hangs on the adc_clk tree.
proc flow_check_dac_clock {} {
  set cell [[ord::get_db_block] findInst $::dac_clock_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    flow_verdict dac_clock 0 "no cell $::dac_clock_cell"
    return
  }
  set loads {}
  foreach iterm [[[$cell findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set pad [pad_of_port dac_clk]
  set ok [expr {[llength $loads] == 1 && [string match "[$pad getName]/*" [lindex $loads 0]]}]
  flow_verdict dac_clock $ok "loads: $loads"
}

# PORT REGISTERS
# The registers on each clock's port paths must arrive within the window of their mean
# clock arrival, at every corner: the fixed window or 2 % of the period, whichever is wider.
proc port_register_pins {clock ports direction} {
  set pins {}
  if {$direction eq "in"} {
    foreach pin [get_fanout -flat -endpoints_only -from [get_ports $ports]] {
      set port [get_property $pin liberty_port]
      if {[get_property $pin is_port] || $port eq "NULL" || [get_name $port] in {SCD SCE}} {
        continue
      }
      lappend pins [get_pins -quiet "[get_full_name [get_property $pin instance]]/CLK"]
    }
  } else {
    foreach pin [get_fanin -flat -startpoints_only -to [get_ports $ports]] {
      if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  set names {}
  foreach pin $pins {
    if {[llength $pin] && $clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -unique $names]
}

# Clock arrival at a register's clock pin after its launching edge, read from its
# launch path.
proc clock_pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_checks -from [get_pins $pin] -path_delay max -corner $corner -format full_clock_expanded \
    -digits 4 -unconstrained
  set text [sta::redirect_string_end]
  set edge ""
  foreach line [split $text "\n"] {
    if {$edge eq "" && [regexp {\s(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> edge]} {
      continue
    }
    if {$edge ne "" && [string first " $pin (" $line] >= 0 && [regexp {\s(-?[0-9.]+)\s+[v^]\s} $line -> time]} {
      return [expr {$time - $edge}]
    }
  }
  flow_fail "no clock arrival found at $pin"
}

proc flow_check_port_registers {name in_ports out_ports} {
  set pins [concat [port_register_pins $name $in_ports in] [port_register_pins $name $out_ports out]]
  if {[llength $pins] == 0} {
    flow_verdict port_registers_$name 0 "no registers found"
    return
  }
  set report [open $::build_dir/reports/${::stage}_port_registers_$name.txt w]
  set ok 1
  set window [expr {max($::port_register_window, 0.02 * [get_property [get_clocks $name] period])}]
  set detail [list [format "window %.3f" $window]]
  foreach corner $::corners {
    set arrivals {}
    foreach pin $pins {
      set arrival [clock_pin_arrival $pin $corner]
      lappend arrivals $arrival
      puts $report "$corner $pin $arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
    lappend detail [format "%s mean %.3f, farthest %.3f off" $corner $mean $spread]
    if {$spread > $window} {
      set ok 0
    }
  }
  close $report
  flow_verdict port_registers_$name $ok "[llength $pins] registers, [join $detail {, }]"
}

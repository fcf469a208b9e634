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

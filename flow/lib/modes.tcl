# TIMING AFTER THE TREE
# Port budgets count from the clock pins once the tree stands, so the constraints are
# read again with the tree built. The other modes join as scenes, so that hold repair
# sees them too.
proc flow_read_modes {} {
  # Naming the first mode drops the constraints read so far, so func is named first.
  set_mode func
  set ::clock_tree_built 1
  source $::sdc_file
  set_propagated_clock [all_clocks]
  foreach {mode file} $::hold_modes {
    read_sdc -mode $mode $file
    set_mode $mode
    set_propagated_clock [all_clocks]
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::liberty($corner)
    }
  }
  set_mode func
  puts "modes: [lmap mode [get_modes] {get_name $mode}]"
}

# Worst setup and hold slack in every scene (mode and corner).
proc flow_report_modes {name} {
  set handle [open $::build_dir/reports/${name}_modes.rpt w]
  foreach scene [lmap scene [sta::scenes] {get_name $scene}] {
    set line [format "%-12s" $scene]
    foreach side {max min} {
      sta::redirect_string_begin
      report_checks -scenes $scene -path_delay $side -format slack_only -digits 3
      set text [sta::redirect_string_end]
      set worst ""
      foreach {match group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[0-9]+\.[0-9]+)\s*$} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      append line [format "  %s %8s" [dict get {max setup min hold} $side] $worst]
    }
    puts $handle $line
    puts $line
  }
  close $handle
}

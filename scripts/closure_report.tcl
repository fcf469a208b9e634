# SESSION
proc closure_fail {message} {
  puts "CLOSURE-FAIL: $message"
  exit 1
}

foreach name {CLOSURE_BUILD CLOSURE_MODE CLOSURE_SDC CLOSURE_CORNER CLOSURE_OUT PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    closure_fail "$name is not set"
  }
}
set build $::env(CLOSURE_BUILD)
set mode $::env(CLOSURE_MODE)
set corner $::env(CLOSURE_CORNER)
set out $::env(CLOSURE_OUT)
set functional [expr {[info exists ::env(CLOSURE_FUNCTIONAL)] && $::env(CLOSURE_FUNCTIONAL) eq "1"}]
set do_exceptions [expr {[info exists ::env(CLOSURE_EXCEPTIONS)] && $::env(CLOSURE_EXCEPTIONS) eq "1"}]
set do_clocks [expr {[info exists ::env(CLOSURE_CLOCKS)] && $::env(CLOSURE_CLOCKS) eq "1"}]
set threads [expr {[info exists ::env(CLOSURE_THREADS)] ? $::env(CLOSURE_THREADS) : 1}]
set_thread_count $threads
file mkdir $out

proc closure_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    closure_fail "missing or empty: $path"
  }
  return $path
}

# LIBRARIES
# The sign-off's set: the kit's cells, the I/O library of the kit, the SRAMs and the
# project's own views of the corner cell and bond pad.
set platform $::env(PLATFORM_DIR)
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
switch $corner {
  slow {
    set libraries [list \
      $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
      $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list \
      $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
      $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    closure_fail "unknown corner $corner"
  }
}
lappend libraries views/sg13g2_corner.lib views/bondpad_70x70.lib
foreach lib $libraries {
  read_liberty [closure_file $lib]
}

# LAYOUT AND PARASITICS
foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef
    RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef} {
  read_lef [closure_file $platform/lef/$lef]
}
set def [closure_file [expr {[info exists ::env(CLOSURE_DEF)] && $::env(CLOSURE_DEF) ne "" ?
  $::env(CLOSURE_DEF) : "$build/flow/final/xpdr_chip.def"}]]
read_def $def
set spef [expr {[info exists ::env(CLOSURE_SPEF)] && $::env(CLOSURE_SPEF) ne "" ? $::env(CLOSURE_SPEF) : "$build/flow/route.spef"}]
read_spef [closure_file $spef]

# The sign-off's extraction leaves out the nets between the I/O cells and their bond
# pads, so drivers on those nets are counted apart and never fail the session. So are
# outputs that drive nothing, such as those of spare cells, which carry no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  closure_fail "parasitic annotation report not understood: $annotation"
}
set unannotated 0
set pad_side 0
set open_outputs 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found } $name] || [regexp {unannotated} $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    if {[llength [get_ports -quiet $name]] == 0} {
      closure_fail "unannotated driver not found: $name"
    }
    incr pad_side
    continue
  }
  set nets [get_nets -quiet -of_objects $pins]
  set loads {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "output"} {
        lappend loads $pin
      }
    }
  }
  if {[llength $loads] == 0} {
    incr open_outputs
    continue
  }
  set on_pad 0
  foreach net $nets {
    foreach load [get_pins -quiet -of_objects $net] {
      set master [get_property [get_property $load instance] ref_name]
      if {[regexp {^(sg13g2_IOPad|bondpad_)} $master]} {
        set on_pad 1
      }
    }
  }
  if {$on_pad} {
    incr pad_side
  } else {
    incr unannotated
  }
}
if {$unannotated + $pad_side + $open_outputs != $listed} {
  closure_fail "unannotated drivers: $listed listed, [expr {$unannotated + $pad_side + $open_outputs}] read"
}

# CONSTRAINTS
# Exception commands are recorded on their way into the timer, with the file and
# line that gave them, so that each can be counted and removed later.
set ::exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}
set ::records {}
foreach command [concat $::exception_commands set_case_analysis set_disable_timing] {
  rename $command ::closure_timer_$command
  proc $command {args} [format {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : "?"}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    set text [expr {[dict exists $frame cmd] ? [dict get $frame cmd] : "%1$s $args"}]
    lappend ::records [list %1$s $file $line $text $args]
    uplevel 1 [list ::closure_timer_%1$s {*}$args]
  } $command]
}
set ::clock_tree_built 1
source [closure_file $::env(CLOSURE_SDC)]
set_propagated_clock [all_clocks]

set header [open $out/session.txt w]
puts $header "mode $mode"
puts $header "corner $corner"
puts $header "sdc $::env(CLOSURE_SDC)"
puts $header "def $def"
puts $header "spef $spef"
puts $header "unannotated_drivers $unannotated"
puts $header "pad_side_drivers_without_parasitics $pad_side"
puts $header "open_outputs_without_load $open_outputs"
foreach lib $libraries {
  puts $header "liberty $lib"
}
close $header

# HELPERS
proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "-"
  }
  return [get_full_name $object]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

# Registers and the clock pin of each; SRAMs count as registers.
set ::register_clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
  dict set ::register_clock_pin [get_full_name [get_property $pin instance]] $pin
}

# Clock arrival at a register clock pin, less the time of the source clock edge that
# makes it, and that edge. The timer's tag names the clock and its edge.
proc clock_arrival {pin clock min_max} {
  set edges [$clock waveform]
  set vertex [lindex [$pin vertices] 0]
  set best {}
  set iterator [$vertex path_iterator rise $min_max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v])} [$path tag] -> tag_clock tag_edge]} {
      $iterator finish
      closure_fail "timer tag not understood at [get_full_name $pin]: [$path tag]"
    }
    if {$tag_clock ne [get_name $clock]} {
      continue
    }
    set edge [expr {$tag_edge eq "^" ? "rise" : "fall"}]
    set latency [expr {[$path arrival] - [lindex $edges [expr {$edge eq "rise" ? 0 : 1}]]}]
    if {![llength $best] || ($min_max eq "max" && $latency > [lindex $best 0])
        || ($min_max eq "min" && $latency < [lindex $best 0])} {
      set best [list $latency $edge]
    }
  }
  $iterator finish
  if {![llength $best]} {
    return {}
  }
  return [list [ns [lindex $best 0]] [lindex $best 1]]
}

proc clock_latency {pin clock min_max} {
  return [lindex [clock_arrival $pin $clock $min_max] 0]
}

# The launching register's clock pin for a path end, or nothing for a port.
proc launch_clock_pin {path_end} {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    return ""
  }
  set instance [get_full_name [get_property $start instance]]
  if {[dict exists $::register_clock_pin $instance]} {
    return [dict get $::register_clock_pin $instance]
  }
  return ""
}

# Kind of an end pin: asynchronous, scan, output port or data.
set ::scan_pins {SCD SCE}
proc end_kind {path_end} {
  set end [get_property $path_end endpoint]
  set role [$path_end check_role]
  if {$role in {recovery removal}} {
    return async
  }
  if {[get_property $end is_port]} {
    return port
  }
  if {[get_property $end lib_pin_name] in $::scan_pins} {
    return scan
  }
  if {[string match *gating* $role]} {
    return gate
  }
  return data
}

# One line per path end, shared by the path and exception tables.
proc path_fields {path_end min_max} {
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  set launch_pin [launch_clock_pin $path_end]
  set launch_latency ""
  if {$launch_pin ne "" && $launch ne "" && $launch ne "NULL"} {
    set launch_latency [clock_latency $launch_pin $launch $min_max]
  }
  # The capturing side is early for setup and late for hold; a port takes the
  # latency of its delay's clock.
  set capture_latency ""
  set capture_pin ""
  set end [get_property $path_end endpoint]
  if {![get_property $end is_port]} {
    set instance [get_full_name [get_property $end instance]]
    if {[dict exists $::register_clock_pin $instance]} {
      set capture_pin [dict get $::register_clock_pin $instance]
    }
  }
  if {$capture_pin ne "" && $capture ne "" && $capture ne "NULL"} {
    set capture_latency [clock_latency $capture_pin $capture [expr {$min_max eq "max" ? "min" : "max"}]]
  } elseif {$capture ne "" && $capture ne "NULL"} {
    set capture_latency [ns [$path_end target_clk_delay]]
  }
  set note [expr {[$path_end is_path_delay] ? "bound" : "clock"}]
  return [list [name_of [get_property $path_end startpoint]] [name_of [get_property $path_end endpoint]] \
    [clock_name $launch] [clock_name $capture] \
    [expr {$launch_latency eq "" ? "-" : $launch_latency}] \
    [expr {$capture_latency eq "" ? "-" : $capture_latency}] \
    [$path_end path_group_name] [$path_end check_role] [end_kind $path_end] $note]
}

# WORST PATHS
# Every path group, sorted together: the worst path and the next endpoints. Each
# group gives as many as are wanted, so the merged list is never short.
set wanted 11
foreach min_max {max min} {
  set path_ends [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count $wanted \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $path_ends] == 0} {
    closure_fail "no $min_max paths in $mode"
  }
  set table [open $out/paths_$min_max.tsv w]
  puts $table "rank\tslack\tstart\tend\tlaunch_clock\tcapture_clock\tlaunch_arrival\tcapture_arrival\tgroup\tcheck\tend_kind\tconstraint"
  set seen [dict create]
  set rank 0
  foreach path_end $path_ends {
    set end [name_of [get_property $path_end endpoint]]
    if {[dict exists $seen $end]} {
      continue
    }
    dict set seen $end 1
    incr rank
    puts $table [join [concat $rank [format %.4f [get_property $path_end slack]] [path_fields $path_end $min_max]] "\t"]
    if {$rank == 1} {
      set worst_start [get_property $path_end startpoint]
      set worst_end [get_property $path_end endpoint]
    }
    if {$rank == $wanted} {
      break
    }
  }
  close $table

  # The worst path in full, with the clock network on both sides.
  set from [expr {[get_property $worst_start is_port] ? $worst_start : [get_property $worst_start instance]}]
  sta::redirect_file_begin $out/worst_$min_max.rpt
  report_checks -path_delay $min_max -from $from -to $worst_end -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4
  sta::redirect_file_end

  # The worst path of each group, for comparison with reports kept by group.
  set table [open $out/groups_$min_max.tsv w]
  puts $table "group\tslack\tstart\tend"
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    puts $table [join [list [$path_end path_group_name] [format %.4f [get_property $path_end slack]] \
      [name_of [get_property $path_end startpoint]] [name_of [get_property $path_end endpoint]]] "\t"]
  }
  close $table
}

# TIMED ENDPOINTS
# Every endpoint's worst slack on each side, to show how many sit near the worst.
set timed [dict create]
set near [open $out/slack_counts.tsv w]
puts $near "side\tendpoints\tworst\tbelow_0\tbelow_0.1\tbelow_0.25\tbelow_0.5\tbelow_1"
foreach min_max {max min} {
  set worst_slack [dict create]
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set end [name_of [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    dict set timed $end 1
    if {![dict exists $worst_slack $end] || $slack < [dict get $worst_slack $end]} {
      dict set worst_slack $end $slack
    }
  }
  set slacks [dict values $worst_slack]
  set row [list $min_max [llength $slacks] [format %.4f [tcl::mathfunc::min {*}$slacks]]]
  foreach limit {0 0.1 0.25 0.5 1} {
    lappend row [llength [lmap slack $slacks {expr {$slack < $limit ? 1 : [continue]}}]]
  }
  puts $near [join $row "\t"]
}
close $near

# CLOCKS
# Arrival at every register clock pin, late and early, from the source clock edge.
if {$do_clocks} {
  # Registers on the falling edge (spi_miso) are summed apart, since their latency
  # counts from the other edge.
  set pins_table [open $out/clock_pins.tsv w]
  puts $pins_table "clock\tedge\tpin\tlate\tearly"
  set summary [open $out/clocks.tsv w]
  puts $summary "clock\tedge\tregisters\tlate_min\tlate_max\tlate_mean\tearly_min\tearly_max\tearly_mean\tskew_late\tskew_early"
  foreach clock [all_clocks] {
    set late [dict create]
    set early [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      lassign [clock_arrival $pin $clock max] late_latency edge
      set early_latency [clock_latency $pin $clock min]
      if {$late_latency eq "" || $early_latency eq ""} {
        closure_fail "no arrival of [get_name $clock] at [get_full_name $pin]"
      }
      dict lappend late $edge $late_latency
      dict lappend early $edge $early_latency
      puts $pins_table "[get_name $clock]\t$edge\t[get_full_name $pin]\t$late_latency\t$early_latency"
    }
    if {![dict size $late]} {
      puts $summary "[get_name $clock]\t-\t0\t-\t-\t-\t-\t-\t-\t-\t-"
      continue
    }
    foreach edge [lsort [dict keys $late]] {
      set late_values [dict get $late $edge]
      set early_values [dict get $early $edge]
      set late_min [tcl::mathfunc::min {*}$late_values]
      set late_max [tcl::mathfunc::max {*}$late_values]
      set early_min [tcl::mathfunc::min {*}$early_values]
      set early_max [tcl::mathfunc::max {*}$early_values]
      puts $summary [join [list [get_name $clock] $edge [llength $late_values] $late_min $late_max \
        [format %.4f [expr {[tcl::mathop::+ {*}$late_values] / [llength $late_values]}]] $early_min $early_max \
        [format %.4f [expr {[tcl::mathop::+ {*}$early_values] / [llength $early_values]}]] \
        [format %.4f [expr {$late_max - $late_min}]] [format %.4f [expr {$early_max - $early_min}]]] "\t"]
    }
  }
  close $summary
  close $pins_table

  # The timer's own skew, between registers that share paths, with pessimism removed.
  sta::redirect_file_begin $out/clock_skew.rpt
  foreach clock [all_clocks] {
    if {[llength [all_registers -clock $clock -clock_pins]]} {
      report_clock_skew -setup -clock $clock -digits 4
      report_clock_skew -hold -clock $clock -digits 4
    }
  }
  sta::redirect_file_end

  # CLOCK TRUNK
  # The pad, then the trunk buffers from the pad to the core centre in the order the
  # clock reaches them. The tree builder's root buffer and any copy made by repair
  # carry the trunk's name too.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clk [get_clocks clk]
  set trunk [open $out/trunk.tsv w]
  puts $trunk "instance\tcell\tx\ty\tpin\tlate\tearly"
  set stages {}
  foreach inst [$block getInsts] {
    if {[regexp {(^|_)clk_trunk_} [$inst getName]] || [$inst getName] eq "u_pad_clk"} {
      lappend stages $inst
    }
  }
  if {[llength $stages] < 2} {
    closure_fail "no clock trunk found"
  }
  set rows {}
  foreach inst $stages {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin direction] ne "output" || ![llength [get_property $pin clocks]]} {
        continue
      }
      set late [clock_latency $pin $clk max]
      set early [clock_latency $pin $clk min]
      if {$late eq ""} {
        closure_fail "no arrival of clk at [get_full_name $pin]"
      }
      lappend rows [list $name $master [format %.1f [expr {double($x) / $units}]] \
        [format %.1f [expr {double($y) / $units}]] [get_full_name $pin] $late $early]
    }
  }
  foreach row [lsort -real -index 5 $rows] {
    puts $trunk [join $row "\t"]
  }
  close $trunk

  # PORT REGISTERS
  # Registers that take pad data or launch it, with their clock's arrival. Scan data
  # pins are left out, because the scan-in pads share the ADC pins.
  set port_table [open $out/port_registers.tsv w]
  puts $port_table "clock\tports\tregister\tedge\tlate\tearly"
  foreach {clock_name ports direction} {
    adc_clk {adc_i[*] adc_q[*]} in
    adc_clk {dac_i[*] dac_q[*]} out
    spi_sck {spi_mosi spi_cs_n} in
    spi_sck {spi_miso} out
  } {
    set clock [get_clocks $clock_name]
    set registers [dict create]
    if {$direction eq "in"} {
      foreach pin [get_fanout -flat -endpoints_only -from [get_ports $ports]] {
        if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in $::scan_pins} {
          continue
        }
        set instance [get_full_name [get_property $pin instance]]
        if {[dict exists $::register_clock_pin $instance]} {
          dict set registers $instance [dict get $::register_clock_pin $instance]
        }
      }
    } else {
      foreach pin [get_fanin -flat -startpoints_only -to [get_ports $ports]] {
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
          dict set registers [get_full_name [get_property $pin instance]] $pin
        }
      }
    }
    # A synchronizer on another clock is a crossing and stays out.
    dict for {instance pin} $registers {
      if {[get_name $clock] ni [lmap other [get_property $pin clocks] {get_name $other}]} {
        dict unset registers $instance
      }
    }
    if {[dict size $registers] == 0} {
      closure_fail "no registers of $clock_name on $ports"
    }
    foreach instance [lsort [dict keys $registers]] {
      set pin [dict get $registers $instance]
      lassign [clock_arrival $pin $clock max] late edge
      set early [clock_latency $pin $clock min]
      if {$late eq ""} {
        closure_fail "no arrival of $clock_name at [get_full_name $pin]"
      }
      puts $port_table "$clock_name\t$ports\t$instance\t$edge\t$late\t$early"
    }
  }

  # The forwarded clock on its way out: the clock cell and the pad.
  set adc_clk [get_clocks adc_clk]
  foreach name {u_core.u_dac_out.u_dac_clk_cell/X u_pad_dac_clk/c2p u_pad_dac_clk/pad} {
    set pin [get_pins $name]
    lassign [clock_arrival $pin $adc_clk max] late edge
    if {$late eq ""} {
      closure_fail "no arrival of adc_clk at $name"
    }
    puts $port_table "dac_clk\tdac_clk\t$name\t$edge\t$late\t[clock_latency $pin $adc_clk min]"
  }
  close $port_table
}

# EXCEPTIONS
# Each exception is counted on the paths that its own from, through and to lists
# match, once every exception is removed, so overlaps and precedence don't hide any.
# An excepted path that launches and captures on one clock at a register's data pin is
# bounded or cut where it should be timed, which fails the report in functional modes.
proc object_list {items} {
  set objects {}
  foreach item $items {
    if {[regexp {_p_(Clock|Pin|Port|Instance)$} $item]} {
      lappend objects $item
      continue
    }
    set found ""
    foreach getter {get_clocks get_ports get_pins get_cells} {
      set found [$getter -quiet $item]
      if {[llength $found]} {
        break
      }
    }
    if {![llength $found]} {
      closure_fail "exception object not found: $item"
    }
    lappend objects {*}$found
  }
  return $objects
}

proc object_kind {object} {
  regexp {_p_(\w+)$} $object -> kind
  return $kind
}

# The from, through and to lists and the sides of one recorded exception.
proc parse_exception {command arguments} {
  set spec [dict create command $command sides {} from {} through {} to {} setup 0 hold 0 groups {} \
    value {} ignore_latency 0]
  set index 0
  while {$index < [llength $arguments]} {
    set word [lindex $arguments $index]
    switch -regexp -- $word {
      {^-(rise_|fall_)?from$} {
        dict set spec from [object_list [lindex $arguments [incr index]]]
      }
      {^-(rise_|fall_)?through$} {
        dict lappend spec through [object_list [lindex $arguments [incr index]]]
      }
      {^-(rise_|fall_)?to$} {
        dict set spec to [object_list [lindex $arguments [incr index]]]
      }
      {^-setup$} { dict set spec setup 1 }
      {^-hold$} { dict set spec hold 1 }
      {^-(group|name|comment)$} {
        if {$word eq "-group"} {
          dict lappend spec groups [object_list [lindex $arguments [incr index]]]
        } else {
          incr index
        }
      }
      {^-ignore_clock_latency$} { dict set spec ignore_latency 1 }
      {^-(rise|fall|start|end|reset_path|asynchronous|logically_exclusive|physically_exclusive|allow_paths)$} {}
      {^-?[0-9.]+$} { dict set spec value $word }
      default {
        closure_fail "$command: argument not understood: $word"
      }
    }
    incr index
  }
  switch $command {
    set_max_delay { dict set spec sides max }
    set_min_delay { dict set spec sides min }
    set_clock_groups { dict set spec sides {max min} }
    default {
      set sides {}
      if {[dict get $spec setup] || ![dict get $spec hold]} {
        lappend sides max
      }
      if {[dict get $spec hold] || ![dict get $spec setup]} {
        lappend sides min
      }
      dict set spec sides $sides
    }
  }
  return $spec
}

proc filter_options {from through to} {
  set options {}
  if {[llength $from]} {
    lappend options -from $from
  }
  foreach list $through {
    lappend options -through $list
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  return $options
}

proc exception_lines {} {
  set file [file join $::out exceptions_left.sdc]
  write_sdc -no_timestamp $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [regexp -all -line -inline {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_clock_groups)\M.*$} $text]
}

# The comment that governs a command: the block of comment lines above the group of
# commands it belongs to, or the comment after it on its own line. Section titles in
# capitals are left out.
proc comment_above {file line} {
  if {![file readable $file]} {
    closure_fail "cannot read $file for the comment of line $line"
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  if {[regexp {;#\s*(.*)$} [lindex $lines [expr {$line - 1}]] -> after]} {
    return $after
  }
  set text {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set current [string trim [lindex $lines $index]]
    if {$current eq ""} {
      break
    }
    if {[string match #* $current]} {
      set words [string trim [string trimleft $current #]]
      if {$words ne [string toupper $words]} {
        set text [linsert $text 0 $words]
      }
    } elseif {[llength $text]} {
      break
    }
  }
  return [join $text " "]
}

# Pins of a list that no timing check ends at: no arc of their cell leads to them.
proc unchecked_pins {objects} {
  set found {}
  foreach object $objects {
    if {[object_kind $object] ne "Pin" || [get_property $object direction] ne "input"} {
      continue
    }
    set name [get_full_name $object]
    set checked 0
    foreach edge [get_timing_edges -of_objects [get_property $object instance]] {
      if {[get_full_name [get_property $edge to_pin]] eq $name} {
        set checked 1
        break
      }
    }
    if {!$checked} {
      lappend found $object
    }
  }
  return $found
}

# Class of an excepted path; the order decides a path that fits two.
proc path_class {path_end} {
  set kind [end_kind $path_end]
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  set start [get_property $path_end startpoint]
  if {$kind eq "async"} {
    return asynchronous_pin
  }
  if {$kind eq "scan"} {
    return scan_pin
  }
  if {[get_property $start is_port]} {
    return input_port
  }
  if {$kind eq "port"} {
    return output_port
  }
  if {$launch eq "-" || $capture eq "-"} {
    return unclocked
  }
  if {$launch ne $capture} {
    return crossing
  }
  if {[launch_clock_pin $path_end] eq ""} {
    return same_clock_other
  }
  return same_clock_data
}

if {$do_exceptions} {
  set exceptions {}
  set number 0
  foreach record $::records {
    lassign $record command file line text arguments
    incr number
    # Tables hold one line a command.
    regsub -all {\\?\s*\n\s*} $text " " text
    set entry [dict create id $number command $command file $file line $line \
      text [string map {"\t" " "} $text] comment [string map {"\t" " "} [comment_above $file $line]]]
    if {$command in $::exception_commands} {
      dict set entry spec [parse_exception $command $arguments]
    }
    lappend exceptions $entry
  }

  # A pin without a timing check ends a path only through an exception, so the paths to
  # such pins are found while the exceptions stand.
  set many 10000000
  set unchecked_pins [dict create]
  set unchecked_paths [dict create]
  foreach entry $exceptions {
    if {![dict exists $entry spec]} {
      continue
    }
    set spec [dict get $entry spec]
    set unchecked [unchecked_pins [dict get $spec to]]
    if {![llength $unchecked]} {
      continue
    }
    set id [dict get $entry id]
    dict set unchecked_pins $id $unchecked
    dict set unchecked_paths $id {}
    foreach side [dict get $spec sides] {
      foreach path_end [find_timing_paths -path_delay $side \
          {*}[filter_options [dict get $spec from] [dict get $spec through] $unchecked] \
          -group_path_count $many -endpoint_path_count 4 -unique_paths_to_endpoint] {
        dict lappend unchecked_paths $id [list $side [path_fields $path_end $side] [path_class $path_end] \
          [end_kind $path_end]]
      }
    }
  }

  # Remove every exception, then check that the timer holds none.
  foreach entry $exceptions {
    if {![dict exists $entry spec]} {
      continue
    }
    set spec [dict get $entry spec]
    if {[dict get $spec command] eq "set_clock_groups"} {
      unset_clock_groups -asynchronous -all
      unset_clock_groups -logically_exclusive -all
      unset_clock_groups -physically_exclusive -all
      continue
    }
    set flags {}
    if {[dict get $spec command] eq "set_max_delay" || ([dict get $spec setup] && ![dict get $spec hold])} {
      lappend flags -setup
    }
    if {[dict get $spec command] eq "set_min_delay" || ([dict get $spec hold] && ![dict get $spec setup])} {
      lappend flags -hold
    }
    unset_path_exceptions {*}$flags {*}[filter_options [dict get $spec from] [dict get $spec through] [dict get $spec to]]
  }
  set left [exception_lines]
  if {[llength $left]} {
    closure_fail "exceptions left after removal: [join $left {; }]"
  }

  set endpoints_table [open $out/excepted.tsv w]
  puts $endpoints_table "exception\tside\tend\tstart\tlaunch_clock\tcapture_clock\tend_kind\tclass"
  set summary [open $out/exceptions.tsv w]
  puts $summary "exception\tfile\tline\tcommand\tcomment\tendpoints\tclasses"
  set violations [open $out/violations.tsv w]
  puts $violations "exception\tside\tstart\tend\tclock\tend_kind"
  set tightened [open $out/tightened.tsv w]
  puts $tightened "exception\tside\tstart\tend\tclock\tend_kind"
  set excepted [dict create]
  set failed 0
  foreach entry $exceptions {
    set id [dict get $entry id]
    set file [file tail [dict get $entry file]]
    set row [list $id $file [dict get $entry line] [dict get $entry text] [dict get $entry comment]]
    if {![dict exists $entry spec]} {
      puts $summary [join [concat $row - -] "\t"]
      continue
    }
    set spec [dict get $entry spec]
    set filters {}
    if {[dict get $spec command] eq "set_clock_groups"} {
      foreach group [dict get $spec groups] {
        foreach other [dict get $spec groups] {
          if {$group ne $other} {
            lappend filters [list $group {} $other]
          }
        }
      }
    } else {
      lappend filters [list [dict get $spec from] [dict get $spec through] [dict get $spec to]]
    }

    # Coverage and classes; a few paths an endpoint show the other launch points.
    set covered [dict create]
    set classes [dict create]
    foreach side [dict get $spec sides] {
      foreach filter $filters {
        lassign $filter from through to
        # A bound is the only constraint on some ends (irq), so unconstrained paths count.
        set found {}
        foreach path_end [find_timing_paths -path_delay $side {*}[filter_options $from $through $to] \
            -group_path_count $many -endpoint_path_count 4 -unique_paths_to_endpoint -unconstrained] {
          lappend found [list [path_fields $path_end $side] [path_class $path_end] [end_kind $path_end]]
        }
        if {[dict exists $unchecked_paths $id]} {
          foreach item [dict get $unchecked_paths $id] {
            if {[lindex $item 0] eq $side} {
              lappend found [lrange $item 1 end]
            }
          }
        }
        foreach item $found {
          lassign $item fields class kind
          lassign $fields start end launch capture
          set key [list $end $class $launch $capture $kind]
          if {![dict exists $covered $key]} {
            dict set covered $key 1
            dict incr classes "$class $launch>$capture $kind"
          }
          dict set excepted $end 1
          puts $endpoints_table [join [list $id $side $end $start $launch $capture $kind $class] "\t"]
        }
      }
    }
    set ends [lsort -unique [lmap key [dict keys $covered] {lindex $key 0}]]
    set class_text [join [lmap {class count} $classes {format "%s %d" $class $count}] "; "]
    puts $summary [join [concat $row [llength $ends] [list $class_text]] "\t"]

    # Same-clock check: from each clock's own registers, in the exception's range.
    foreach side [dict get $spec sides] {
      foreach filter $filters {
        lassign $filter from through to
        foreach clock [all_clocks] {
          set registers [all_registers -clock $clock -clock_pins]
          if {![llength $registers]} {
            continue
          }
          set from_kinds [lsort -unique [lmap object $from {object_kind $object}]]
          if {![llength $from] || ("Clock" in $from_kinds && $clock in $from)} {
            set launch $registers
          } else {
            set register_names [lmap pin $registers {get_full_name [get_property $pin instance]}]
            set launch {}
            foreach object $from {
              switch [object_kind $object] {
                Pin { set instance [get_full_name [get_property $object instance]] }
                Instance { set instance [get_full_name $object] }
                default { continue }
              }
              set index [lsearch -exact $register_names $instance]
              if {$index >= 0} {
                lappend launch [lindex $registers $index]
              }
            }
          }
          if {![llength $launch]} {
            continue
          }
          set capture $to
          set to_kinds [lsort -unique [lmap object $to {object_kind $object}]]
          if {![llength $to]} {
            set capture $clock
          } elseif {$to_kinds eq "Clock"} {
            if {$clock ni $to} {
              continue
            }
            set capture $clock
          }
          # A pin without a timing check is otherwise unconstrained, so a bound to it only
          # tightens, whatever its value. Its paths are listed apart and the pin leaves
          # the search below.
          if {[dict exists $unchecked_pins $id]} {
            foreach item [dict get $unchecked_paths $id] {
              lassign $item item_side fields
              if {$item_side eq $side && [lindex $fields 2] eq [get_name $clock]} {
                puts $tightened [join [list $id $side [lindex $fields 0] [lindex $fields 1] [get_name $clock] \
                  no_check] "\t"]
              }
            }
            set unchecked [dict get $unchecked_pins $id]
            set capture [lmap object $capture {expr {$object in $unchecked ? [continue] : $object}}]
            if {![llength $capture]} {
              continue
            }
          }
          # A bound below the clock's period, clock latency counted, only tightens the
          # path: it relaxes nothing and is listed apart.
          set tightens [expr {[dict get $spec command] eq "set_max_delay" && [dict get $spec value] ne ""
            && ![dict get $spec ignore_latency] && [dict get $spec value] < [get_property $clock period]}]
          foreach path_end [find_timing_paths -path_delay $side {*}[filter_options $launch $through $capture] \
              -group_path_count $many -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {[$path_end is_unconstrained] || [path_class $path_end] ne "same_clock_data"} {
              continue
            }
            set fields [path_fields $path_end $side]
            set line [join [list $id $side [lindex $fields 0] [lindex $fields 1] [get_name $clock] \
              [end_kind $path_end]] "\t"]
            if {$tightens} {
              puts $tightened $line
              continue
            }
            puts $violations $line
            if {$functional} {
              set failed 1
            }
          }
        }
      }
    }
  }
  close $violations
  close $tightened
  close $summary
  close $endpoints_table

  set counts [open $out/endpoints.txt w]
  set all_ends [dict merge $timed $excepted]
  puts $counts "timed_endpoints [dict size $all_ends]"
  puts $counts "excepted_endpoints [dict size $excepted]"
  close $counts
  if {$failed} {
    puts "CLOSURE-FAIL: an exception in $mode bounds or cuts a same-clock path into a register data pin; see $out/violations.tsv"
    exit 2
  }
}
puts "closure: $mode $corner done"

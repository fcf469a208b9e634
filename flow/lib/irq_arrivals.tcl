proc irq_fail {message} {
  puts "IRQ-FAIL: $message"
  exit 1
}

foreach name {IRQ_LAYOUT IRQ_SPEF IRQ_CORNER IRQ_SDC IRQ_REPORT PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    irq_fail "$name is not set"
  }
}

proc irq_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    irq_fail "missing or empty: $path"
  }
  return $path
}

set corner $::env(IRQ_CORNER)
set report $::env(IRQ_REPORT)
set port irq
set_thread_count 1

# LIBRARIES
# The sign-off's set for one corner: the kit's cells, the kit's I/O library, the SRAMs
# and the project's own views of the corner cell and bond pad.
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
    irq_fail "unknown corner $corner"
  }
}
lappend libraries views/sg13g2_corner.lib views/bondpad_70x70.lib
foreach lib $libraries {
  read_liberty [irq_file $lib]
}

# LAYOUT, CONSTRAINTS AND PARASITICS
set layout [irq_file $::env(IRQ_LAYOUT)]
set spef [irq_file $::env(IRQ_SPEF)]
set sdc [irq_file $::env(IRQ_SDC)]
read_db $layout
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
if {[llength [get_ports -quiet $port]] != 1} {
  irq_fail "no port $port in $layout"
}

# SOURCES
# Every start point of the fan-in that the timer traces in this mode. Walking every
# delay arc as well names the start points that case analysis hides, which are listed
# but not timed.
set registers {}
set others {}
set timed {}
foreach pin [get_fanin -to [get_ports $port] -flat -startpoints_only] {
  set name [get_full_name $pin]
  if {$name eq $port} {
    continue
  }
  lappend timed $name
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    dict set registers $name $pin
  } else {
    lappend others $name
  }
}
set hidden {}
foreach pin [get_fanin -to [get_ports $port] -flat -startpoints_only -trace_arcs all] {
  set name [get_full_name $pin]
  if {$name ni $timed && $name ne $port} {
    lappend hidden $name
  }
}
if {[dict size $registers] == 0} {
  irq_fail "no register reaches $port at the $corner corner (start points: [expr {[llength $timed] ? $timed : {none}}])"
}

# PARASITICS OF THE CONE
# A driver of the cone without parasitics fails the session, except the pad's own pin,
# whose net to the bond pad the sign-off's extraction leaves out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  irq_fail "parasitic annotation report not understood"
}
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    lappend unannotated $name
  }
}
set bare {}
foreach pin [get_fanin -to [get_ports $port] -flat] {
  if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
    continue
  }
  set name [get_full_name $pin]
  set cell [get_property [get_property $pin instance] ref_name]
  if {$name in $unannotated && ![string match sg13g2_IOPad* $cell]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  irq_fail "[llength $bare] drivers of the $port cone have no parasitics in $spef: [lrange $bare 0 9]"
}

# ARRIVALS
# The constraints bound irq and cut its hold side, so its exceptions are taken back and
# both sides are reported unconstrained. A path's first row is the launching clock pin,
# and its delay is counted from there. Early and late derates of the constraints apply.
unset_path_exceptions -to [get_ports $port]

proc irq_path {pin port side} {
  set from [get_full_name $pin]
  sta::redirect_string_begin
  report_checks -from $pin -to [get_ports $port] -path_delay $side -unconstrained \
    -format full -digits 3 -no_line_splits
  set text [sta::redirect_string_end]
  if {![regexp {clocked by (\S+?)\)} $text -> clock]
      || ![regexp -line {^\s+-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $text -> launch first]
      || $first ne $from
      || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    irq_fail "no $side path from $from to $port at the $::corner corner"
  }
  set edge [expr {[regexp {\(falling edge} $text] ? "fall" : "rise"}]
  return [list $clock $edge $launch [expr {$arrival - $launch}]]
}

set rows {}
dict for {name pin} $registers {
  lassign [irq_path $pin $port min] clock edge clock_early earliest
  lassign [irq_path $pin $port max] - - clock_late latest
  lappend rows [list [file dirname $name] $clock $edge $clock_early $clock_late $earliest $latest]
}

# REPORT
# The spread bounds a low pulse on irq when one source clears as another sets. The
# skew between the sources' clock pins is added with both ends taken on the same side
# of the clock's derate, because the clock path they share can't be early and late at
# once.
set handle [open $report w]
puts $handle "$port sources at the $corner corner"
puts $handle "layout $layout"
puts $handle "parasitics $spef"
puts $handle "constraints $sdc"
puts $handle ""
puts $handle [format "%-52s %-8s %-4s %8s %8s %9s %9s" source clock edge clk_early clk_late earliest latest]
set earliest_all {}
set latest_all {}
foreach row [lsort -index 0 $rows] {
  lassign $row source clock edge clock_early clock_late earliest latest
  puts $handle [format "%-52s %-8s %-4s %8.3f %8.3f %9.3f %9.3f" $source $clock $edge \
    $clock_early $clock_late $earliest $latest]
  lappend earliest_all $earliest
  lappend latest_all $latest
}
set latest_max [tcl::mathfunc::max {*}$latest_all]
set earliest_min [tcl::mathfunc::min {*}$earliest_all]
set spread [expr {$latest_max - $earliest_min}]
puts $handle ""
puts $handle [format "spread at %s: %.3f ns (latest %.3f, earliest %.3f)" $corner $spread $latest_max $earliest_min]
set launches [lsort -unique [lmap row $rows {lrange $row 1 2}]]
if {[llength $launches] == 1} {
  set with_skew 0.0
  foreach index {3 4} {
    set starts [lmap row $rows {expr {[lindex $row $index] + [lindex $row 5]}}]
    set ends [lmap row $rows {expr {[lindex $row $index] + [lindex $row 6]}}]
    set with_skew [expr {max($with_skew, [tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$starts])}]
  }
  puts $handle [format "spread at %s with the skew between the sources: %.3f ns" $corner $with_skew]
} else {
  puts $handle "spread at $corner with the skew between the sources: none, they launch on [llength $launches] clock edges"
}
foreach name $others {
  puts $handle "start point that is no register: $name"
}
foreach name $hidden {
  puts $handle "start point hidden by case analysis, not timed: $name"
}
close $handle
puts "irq arrivals: [dict size $registers] register sources at the $corner corner, spread [format %.3f $spread] ns, report in $report"

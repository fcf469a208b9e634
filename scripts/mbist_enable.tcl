proc enable_fail {message} {
  puts "MBIST-FAIL: $message"
  exit 1
}

foreach name {MBIST_LAYOUT MBIST_SPEF MBIST_CORNER MBIST_SDC MBIST_REPORT PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    enable_fail "$name is not set"
  }
}

proc enable_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    enable_fail "missing or empty: $path"
  }
  return $path
}

set corner $::env(MBIST_CORNER)
set report $::env(MBIST_REPORT)
set macros [expr {[info exists ::env(MBIST_MACROS)] ? $::env(MBIST_MACROS) : 6}]   ;# SRAMs with a BIST port
set_thread_count 1

# LIBRARIES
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
    enable_fail "unknown corner $corner"
  }
}
lappend libraries views/sg13g2_corner.lib views/bondpad_70x70.lib
foreach lib $libraries {
  read_liberty [enable_file $lib]
}

# LAYOUT, CONSTRAINTS AND PARASITICS
set layout [enable_file $::env(MBIST_LAYOUT)]
set spef [enable_file $::env(MBIST_SPEF)]
set sdc [enable_file $::env(MBIST_SDC)]
read_db $layout
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set flop [get_pins -quiet {u_core.u_mbist.bist_enable*/CLK}]
if {[llength $flop] != 1} {
  enable_fail "[llength $flop] clock pins of the MBIST enable flop in $layout, one wanted"
}
set pins [get_pins -quiet */A_BIST_EN]
if {[llength $pins] != $macros} {
  enable_fail "[llength $pins] A_BIST_EN pins in $layout, $macros wanted"
}

# PARASITICS OF THE ENABLE NET
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  enable_fail "parasitic annotation report not understood"
}
set unannotated [lmap line [lrange [split $annotation "\n"] 1 end] {string trim $line}]
set bare {}
foreach pin [get_fanin -to $pins -flat] {
  if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
      && [get_full_name $pin] in $unannotated} {
    lappend bare [get_full_name $pin]
  }
}
if {[llength $bare]} {
  enable_fail "[llength $bare] drivers of the enable net have no parasitics in $spef: [lrange $bare 0 9]"
}

# ARRIVALS
# The latest arrival is checked against the bound of the constraints; the earliest is
# listed alongside. Both count from the clock's source edge.
proc enable_path {flop pin side} {
  sta::redirect_string_begin
  report_checks -from $flop -to $pin -path_delay $side -unconstrained -format full -digits 3 -no_line_splits
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    enable_fail "no $side path from [get_full_name $flop] to [get_full_name $pin] at the $::corner corner"
  }
  set required ""
  set slack ""
  if {$side eq "max"} {
    if {[regexp {Path is unconstrained} $text] || ![regexp -line {^Path Group: path delay$} $text]
        || ![regexp {(-?[0-9.]+)\s+max_delay} $text -> required]
        || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      enable_fail "no max_delay bound on [get_full_name $pin] at the $::corner corner"
    }
  }
  return [list $arrival $required $slack]
}

set rows {}
foreach pin $pins {
  lassign [enable_path $flop $pin max] latest bound slack
  lassign [enable_path $flop $pin min] earliest
  lappend rows [list [get_full_name $pin] $earliest $latest $bound $slack]
}

# REPORT
set handle [open $report w]
puts $handle "MBIST enable at the $corner corner, from [get_full_name $flop]"
puts $handle "layout $layout"
puts $handle "parasitics $spef"
puts $handle "constraints $sdc"
puts $handle ""
puts $handle [format "%-64s %9s %9s %8s %8s" pin earliest latest bound slack]
set worst ""
foreach row [lsort -index 0 $rows] {
  lassign $row name earliest latest bound slack
  puts $handle [format "%-64s %9.3f %9.3f %8.3f %8.3f" $name $earliest $latest $bound $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts $handle ""
puts $handle [format "worst slack at %s: %.3f ns" $corner $worst]
close $handle
puts [format "mbist enable: %d pins at the %s corner, worst slack %.3f ns, report in %s" [llength $rows] $corner $worst $report]
if {$worst < 0} {
  enable_fail [format "the enable misses its bound by %.3f ns at the %s corner" [expr {-$worst}] $corner]
}

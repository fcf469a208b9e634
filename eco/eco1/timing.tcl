# SESSION
# One mode at one corner, on the sign-off's parasitics for that corner. Prints every
# endpoint whose worst slack of the chosen kind lies under the threshold.
foreach name {ECO_DB ECO_SPEF ECO_MODE ECO_SDC ECO_CORNER ECO_SIDE ECO_BELOW ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ECO-FAIL: $name is not set"
    exit 1
  }
}
source flow/xpdr/settings.tcl
set_thread_count 1
set corner $::env(ECO_CORNER)
set side $::env(ECO_SIDE)

foreach lib $::liberty($corner) {
  read_liberty $lib
}
read_liberty views/sg13g2_corner.lib
read_liberty views/bondpad_70x70.lib
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS
# The summary format lists each endpoint once with its worst slack.
sta::redirect_string_begin
report_checks -path_delay $side -slack_max $::env(ECO_BELOW) -group_path_count 100000 \
  -endpoint_path_count 1 -format end -digits 4
set text [sta::redirect_string_end]
set table [open $::env(ECO_OUT) w]
set count 0
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+(\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> pin cell required arrival slack]} {
    puts $table "$::env(ECO_MODE)\t$corner\t$side\t$pin\t$slack"
    incr count
  }
}
close $table

# Every line that ends in a verdict must have been read.
set verdicts [regexp -all -line {\((VIOLATED|MET)\)\s*$} $text]
if {$verdicts != $count} {
  puts "ECO-FAIL: $verdicts endpoints reported, $count read"
  exit 1
}
puts "eco timing: $::env(ECO_MODE) $corner $side: $count endpoints under $::env(ECO_BELOW) ns"

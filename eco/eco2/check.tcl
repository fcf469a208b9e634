source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/modes.tcl
source flow/xpdr/clock.tcl
source flow/xpdr/route.tcl
source flow/lib/hooks.tcl
flow_start_checks eco2_final

foreach name {ECO_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flow_fail "$name is not set"
  }
}
set reports $::build_dir/reports
set block_name xpdr_chip

# DESIGN
# The spliced DEF: release 1.1's layout with the ECO's routes.
flow_read_libraries
read_def $::env(ECO_DEF)
source $::rc_script
flow_hook after_read
flow_read_modes
set block [ord::get_db_block]
flow_check_supply_pins

# ROUTING CHECKS
# The router counts the violations that are there and routes nothing.
detailed_route -check_only -output_drc $reports/eco2_drc.rpt
set opens [check_wiring -verbose]
flow_verdict wiring [expr {$opens == 0}] "$opens opens or dead ends"
set violations [check_antennas -report_file $reports/eco2_antenna.rpt]
flow_verdict antenna [expr {$violations == 0}] "$violations nets"
set failed [catch {check_placement -verbose} result]
flow_verdict placement [expr {!$failed}] [expr {$failed ? $result : "legal"}] 1

# FINAL FILES
file mkdir $::build_dir/final
write_db $::build_dir/final/$block_name.odb
file copy -force $::env(ECO_DEF) $::build_dir/final/$block_name.def
write_verilog $::build_dir/final/$block_name.v
flow_check_route $reports/eco2_drc.rpt $::build_dir/final/$block_name.def

# TIMING ON EXTRACTED WIRES
# As after routing: the router's extraction, without the pad-to-bond-pad nets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::extraction_rules
write_spef $::build_dir/eco2.spef
exec python3 scripts/spef_core_nets.py $::build_dir/eco2.spef $::build_dir/eco2_core.spef
read_spef $::build_dir/eco2_core.spef
set ::timing_parasitics_ready 1
flow_report_modes eco2
flow_capture $reports/eco2_irq.rpt {
  report_checks -to [get_ports irq] -path_delay max -corner slow -format full -digits 3
  report_checks -to [get_ports irq] -path_delay max -corner fast -format full -digits 3
}

# IRQ SOURCES
# The latest arrival at the pin from each source flop's clock pin. A low pulse when one
# source clears as another sets lasts at most the spread between two sources.
set handle [open $reports/eco2_irq_sources.rpt w]
puts $handle [format "%-48s %10s %10s" source slow_ns fast_ns]
set sources {u_core.u_phase_meas.results_ready$_DFFE_PN0P_}
foreach bit {0 1 2 3 4} {
  lappend sources "u_core.u_reg_file.errors\[$bit\]\$_DFF_PN0_"
}
foreach flop $sources {
  set row {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_checks -from [get_pins "$flop/CLK"] -to [get_ports irq] -path_delay max -corner $corner \
      -format full -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
      flow_fail "no path from $flop to irq at the $corner corner"
    }
    lappend row $arrival
    lappend arrivals($corner) $arrival
  }
  puts $handle [format "%-48s %10s %10s" [string map {\\ {}} $flop] {*}$row]
}
foreach corner {slow fast} {
  set sorted [lsort -real $arrivals($corner)]
  puts $handle "spread at $corner: [format %.3f [expr {[lindex $sorted end] - [lindex $sorted 0]}]] ns"
}
close $handle

set ::stage eco2
source flow/lib/report_timing.tcl

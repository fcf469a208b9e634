source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/legalize.tcl
source flow/lib/modes.tcl
source flow/lib/sram_diodes.tcl
source flow/lib/clock_checks.tcl
source $::flow_design/clock.tcl
source $::flow_design/route.tcl
source $::flow_design/eco.tcl
source flow/lib/hooks.tcl
flow_start_checks route

# DESIGN
flow_read_liberty
read_db $::build_dir/cts.odb
source $::rc_script
flow_dont_use
flow_hook after_read
flow_read_modes

# SPARE SETS
# A design that sets ::spare_sets_before_route places its spare sets here, after the
# tree and before any wire, so they are routed and compared with the rest.
if {[info exists ::spare_sets_before_route] && $::spare_sets_before_route} {
  source flow/lib/spares.tcl
  flow_place_spare_sets
}

# DIODES AT THE SRAMS
flow_sram_diodes
flow_legalize

# GLOBAL ROUTE
set_routing_layers -signal [join $::signal_layers -]
foreach {layer share} $::layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set reports $::build_dir/reports
global_route -congestion_iterations $::congestion_iterations \
  -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
flow_report_modes global_route

# REPAIR ON GLOBAL ROUTES
# Slew and load keep a margin for what extraction adds to the global routes' estimate.
repair_design -slew_margin $::design_margin -cap_margin $::design_margin {*}[flow_hook repair_design_options]
repair_timing -setup -hold -setup_margin $::setup_margin -hold_margin $::hold_margin
flow_legalize
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
flow_report_modes global_route_repair
write_db $::build_dir/global_route.odb
flow_hook after_global_route

# ANTENNAS ON GLOBAL ROUTES
repair_antennas $::antenna_cell -ratio_margin $::antenna_ratio_margin
flow_legalize
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]
set violations [check_antennas -report_file $reports/route_antenna.rpt]
if {$violations > 0} {
  repair_antennas $::antenna_cell -ratio_margin $::antenna_ratio_margin
  flow_legalize
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]
  set violations [check_antennas -report_file $reports/route_antenna.rpt]
}
flow_verdict antenna [expr {$violations == 0}] "$violations nets"
flow_check_scan_enable
flow_check_supply_pins
flow_save route
flow_check_route $reports/route_drc.rpt $::build_dir/route.def

# TIMING ON EXTRACTED WIRES
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::extraction_rules
write_spef $::build_dir/route.spef

# The extraction gives each net between a pad pin and its bond pad about 1.6 pF on the
# pad pin's own shapes, which the pad's Liberty already holds. The reports read the
# parasitics without those nets, as the sign-off and the hand-off views do.
exec python3 scripts/spef_core_nets.py $::build_dir/route.spef $::build_dir/route_core.spef
read_spef $::build_dir/route_core.spef
set ::timing_parasitics_ready 1
flow_report_modes route
source flow/lib/report_timing.tcl

# REPAIR ON EACH CORNER'S EXTRACTION
# A design that sets ::corner_repair extracts once more with the kit's via cuts, times
# slow and fast each on its own parasitics, and repairs setup and hold on them through
# the router's incremental mode. The route's database and parasitics are then written
# anew, and the reports of route_repair give each corner's slack after it.
if {[info exists ::corner_repair] && $::corner_repair} {
  source flow/lib/corner_timing.tcl
  flow_corner_parasitics route_before_repair
  flow_read_corner_parasitics route_before_repair
  flow_report_modes route_before_repair

  # The incremental route after the repair can lengthen a net past its limits (a buf_1
  # of the grade went from 0.18 to 0.39 pF this way), so a second pass repairs slew and
  # load on the parasitics of the new route when a core pin is over, and no pin of the
  # core may stay over. Pad pins face the board and are judged apart.
  set over {}
  foreach pass {1 2} {
    if {$pass == 2} {
      set over [flow_core_limit_violators]
      if {[llength $over] == 0} {
        break
      }
      puts "route limits: [expr {[llength $over] / 2}] core pins over after the repair: $over"
    }

    global_route -start_incremental
    # Slew and load first, on each corner's parasitics. A net that case analysis holds
    # constant carries no slew in the timer, so repair passes it by; the sign-off still
    # judges it. A design that sets ::held_net_repair repairs those nets once more with
    # the case settings off, and one that lists ::held_port_trees gives the buffers and
    # inverters that fan those ports out drive 4 at least.
    repair_design -slew_margin $::design_margin -cap_margin $::design_margin {*}[flow_hook repair_design_options]
    if {$pass == 1} {
      if {[info exists ::held_net_repair] && $::held_net_repair} {
        flow_repair_held_nets $reports/held_nets.txt
      }
      if {[info exists ::held_port_trees]} {
        foreach port $::held_port_trees {
          flow_strengthen_port_tree $port
        }
      }
      repair_timing -setup -hold -setup_margin $::setup_margin -hold_margin $::hold_margin
    }
    flow_legalize
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt \
      -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]
    set violations [check_antennas -report_file $reports/route_antenna.rpt]
    if {$violations > 0} {
      repair_antennas $::antenna_cell -ratio_margin $::antenna_ratio_margin
      flow_legalize
      global_connect
      detailed_route -output_drc $reports/route_drc.rpt \
        -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]
      set violations [check_antennas -report_file $reports/route_antenna.rpt]
    }
    flow_verdict antenna_after_corner_repair [expr {$violations == 0}] "$violations nets"
    flow_check_supply_pins
    flow_save route
    flow_check_route $reports/route_drc.rpt $::build_dir/route.def

    flow_corner_parasitics route
    flow_read_corner_parasitics route
    flow_report_modes route_repair
    set ::stage route_repair
    source flow/lib/report_timing.tcl
  }
  set over [flow_core_limit_violators]
  flow_verdict route_limits [expr {[llength $over] == 0}] \
    "[expr {[llength $over] / 2}] core pins over their slew or load limit on the final parasitics $over"
}

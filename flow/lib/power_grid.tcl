# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::ring_width \
  -spacings $::ring_spacing -core_offsets $::ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $::rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::strap_width -pitch $::core_strap_pitch \
  -offset [expr {$::core_strap_pitch / 4}] -extend_to_core_ring

# TopMetal2 runs along the link bands, so the core is cut into rows of straps: the band
# pitch over each band and the core pitch elsewhere.
set core [[ord::get_db_block] getCoreArea]
set core_y1 [flow_um [$core yMin]]
set core_y2 [flow_um [$core yMax]]
set edges [list $core_y1]
foreach band $::bands {
  lappend edges [lindex $band 1] [lindex $band 3]
}
lappend edges $core_y2
for {set segment 0} {$segment < [llength $edges] - 1} {incr segment} {
  set y1 [lindex $edges $segment]
  set y2 [lindex $edges [expr {$segment + 1}]]
  set pitch [expr {$segment % 2 ? $::band_strap_pitch : $::core_strap_pitch}]
  set count [expr {int(($y2 - $y1) / $pitch)}]
  if {$count > 0} {
    add_pdn_stripe -grid core -layer TopMetal2 -width $::strap_width -pitch $pitch \
      -offset [expr {$y1 - $core_y1 + $pitch / 2}] -number_of_straps $count -extend_to_core_ring
  }
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 stripes cross them and rise to
# the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo $::macro_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::sram_stripe_width -pitch $::sram_stripe_pitch \
  -offset [expr {$::sram_stripe_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# LEGALIZE
# As in placement, the band caps are lifted while the legalizer and its check run,
# because both take a partial blockage for a full one.
proc flow_legalize {} {
  set caps {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      set box [$blockage getBBox]
      lappend caps [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] \
        [flow_um [$box yMax]] [$blockage getMaxDensity]]
      odb::dbBlockage_destroy $blockage
    }
  }
  detailed_placement
  set failed [catch {check_placement -verbose} result]
  foreach cap $caps {
    create_blockage -region [lrange $cap 0 3] -max_density [lindex $cap 4]
  }
  flow_verdict placement_$::stage [expr {!$failed}] [expr {$failed ? $result : "legal"}] 1
}

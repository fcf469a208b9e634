# SRAM ANTENNA DIODES
# The SRAM abstracts carry no antenna values, so the router can't protect nets that
# cross their edge. A diode goes beside each SRAM input and beside each gate that an
# SRAM output drives; the legalizer then finds its place.
proc flow_sram_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set count 0
  set sites {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend sites [list $net [$iterm getBBox]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend sites [list $net [[$load getInst] getBBox]]
          }
        }
      }
    }
  }
  foreach site $sites {
    lassign $site net box
    set diode [odb::dbInst_create $block $master "sram_diode_$count"]
    [$diode findITerm A] connect $net
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "sram diodes: $count"
  return $count
}

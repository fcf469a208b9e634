# SCAN FLOPS
# Each plain flop is rebuilt as its scan twin under the same name and on the same nets.
# The scan data and enable pins stay open until the chains are stitched after global
# placement.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $::scan_map $old_master]} {
    continue
  }
  set new_master [[ord::get_db] findMaster [dict get $::scan_map $old_master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan swap: $swapped flops"

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfbbp)_} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  flow_fail "$left flops have no scan twin"
}

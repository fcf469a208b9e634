# LIBRARIES AND NETLIST
flow_read_libraries
read_verilog $::netlist
link_design $::design_top

# CONSTRAINTS
# A command that matches nothing only warns while the SDC is read, so the log is
# searched for those warnings afterwards.
read_sdc $::sdc_file
source $::rc_script

# KIT CELLS THAT THE RTL PLACES
# Synthesis names its own cells with numbers, so a leaf name that starts with u_ marks
# a cell of the RTL. Pads stay free, because the ring's supplies join them later.
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {(^|\.)u_[^.]*$} [$inst getName]] && [regexp {^sg13g2_(slgcp|mux2|tielo|tiehi|buf)} $master]} {
    lappend kept_cells $inst
  }
}
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
puts "kept [llength $kept_cells] cells of the RTL"

flow_dont_use

# Reads the netlist with constraints that name a missing port.
source flow/lib/common.tcl
flow_read_libraries
read_verilog $::netlist
link_design $::design_top
read_sdc tests/cases/no_match.sdc

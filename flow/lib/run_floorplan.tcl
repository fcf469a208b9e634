source flow/lib/common.tcl
source flow/lib/checks.tcl
flow_start_checks floorplan

source flow/lib/read_design.tcl
flow_check_constraints

source flow/lib/floorplan.tcl
source flow/lib/pad_ring.tcl
source flow/lib/macro_place.tcl
flow_check_macros

source flow/lib/scan_swap.tcl
source flow/lib/band_density.tcl
source flow/lib/power_grid.tcl
flow_check_supply_pins
flow_check_grid

flow_save floorplan

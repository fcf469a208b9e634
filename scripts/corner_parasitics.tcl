source flow/lib/common.tcl
source flow/lib/hooks.tcl
source flow/lib/corner_timing.tcl

# The finished layout's own extraction, one file for each corner, as the route stage of
# a design with ::corner_repair makes it.
foreach name {CORNER_DB CORNER_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flow_fail "$name is not set"
  }
}
file mkdir $::build_dir
read_db $::env(CORNER_DB)
flow_corner_parasitics $::env(CORNER_NAME)

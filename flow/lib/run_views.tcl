source flow/lib/common.tcl
source $::flow_design/views.tcl

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, because with several
# corners loaded a model takes delays from the wrong one.
set corner $::env(VIEW_CORNER)
set views $::build_dir/views
file mkdir $views
define_corners $corner
foreach lib $::liberty($corner) {
  read_liberty -corner $corner $lib
}
read_db $::build_dir/final/$::design_top.odb
# The parasitics leave out the nets between the I/O cells and their bond pads, as the
# sign-off's extraction does (make views writes this copy).
read_spef $views/$::design_top.spef

# MODES
# Naming the first mode drops the constraints read so far, so it is named first.
set ::clock_tree_built 1
foreach {mode file} $::view_modes {
  if {$mode eq [lindex $::view_modes 0]} {
    set_mode $mode
    source $file
  } else {
    read_sdc -mode $mode $file
    set_mode $mode
  }
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::view_modes 0]

# TIMING MODEL
write_timing_model -corner $corner -library_name ${::design_top}_$corner \
  $views/${::design_top}_$corner.lib

# LAYOUT, NETLIST AND CONSTRAINTS
# These don't depend on the corner, so the first corner's session writes them.
if {$corner eq [lindex $::corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$::design_top.lef
  foreach {mode file} $::view_modes {
    write_sdc -mode $mode $views/${::design_top}_$mode.sdc
  }
  file copy -force $::build_dir/final/$::design_top.v $views/$::design_top.v
}
puts "views: [lsort [glob -tails -directory $views *]]"

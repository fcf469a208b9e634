# The chip's floorplan with adc_clk moved from the middle of the west edge to its top
# corner. The floorplan check must reject it.
source flow/xpdr/floorplan.tcl
set west [dict get $::pad_edges west]
set west [lsearch -all -inline -not -exact $west adc_clk]
dict set ::pad_edges west [linsert $west 0 adc_clk]

# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless a skew limit is given.
proc hook_cts_options {} {
  return [list -max_skew $::cts_max_skew]
}

# REPAIR
# laypnr's repairs also buffer nets against crosstalk, which no limit asks for. On a
# large top that cost thousands of buffers and overflowed routing, so it is turned off.
proc hook_after_read {} {
  set_signoff_parts -noise_cures 0
}

# ROUTABILITY
# laypnr foretells where detailed routing will fail, from a trial on a copy. The
# verdict is only reported; detailed routing still runs.
proc hook_after_global_route {} {
  set routable [check_routability -report_file $::build_dir/reports/route_routability.rpt]
  puts "routability: [expr {$routable ? {clean} : {violations expected}}]"
}

# CASE PORTS
# laypnr's repair_design leaves nets of ports under case analysis alone unless asked;
# test_mode fans out to every clock gate and scan mux.
proc hook_repair_design_options {} {
  return -case_ports
}

# EXTRACTION AT EACH CORNER
# laypnr's current extraction engine gives 2.3% more wire capacitance than the sign-off's
# extractor on release 1.2's layout, which cost 81 ps of setup at the slow corner. The
# engine of commit e6c046fa came within 0.3%, so the corner extractions take it, and the
# default engine comes back for the estimates after.
proc hook_before_corner_extraction {} {
  set_extraction_version e6c046fa
}

proc hook_after_corner_extraction {} {
  set_extraction_version main
}

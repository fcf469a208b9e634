# HAND-OFF VIEWS
# Every mode's constraints go out as written by the timer; the timing models are of
# the functional mode.
set ::view_modes {
  func constraints/xpdr4link_func.sdc
  shift constraints/xpdr_shift.sdc
  mbist constraints/xpdr4link_mbist.sdc
}

# Only the hand-off views use the typical corner, so its libraries are listed here and
# not with the flow's corners.
set ::liberty(typ) [list \
  $::platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $::platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $::platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]

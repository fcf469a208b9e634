# HAND-OFF VIEWS
# Every mode's constraints go out as written by the timer; the timing models are of
# the functional mode.
set ::view_modes {
  func constraints/xpdr_func.sdc
  shift constraints/xpdr_shift.sdc
  mbist constraints/xpdr_mbist.sdc
}

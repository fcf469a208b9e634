# TOOL HOOKS
# Options and commands that only the place-and-route tool in use knows live with the
# tool layer. The flow calls them by name; without a hook file it runs plain.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc flow_hook {name} {
  if {[llength [info procs ::hook_$name]]} {
    return [::hook_$name]
  }
  return {}
}

# SETTINGS
# FLOW_DESIGN names the folder of a design's own settings: flow/xpdr for the 115 MHz
# parts, flow/xpdr125 for the 125 MHz grade.
set ::flow_design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "flow/xpdr"}]
source $::flow_design/settings.tcl
source $::flow_design/floorplan.tcl
set_thread_count $::env(NUM_THREADS)

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc flow_read_libraries {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  flow_read_liberty
}

# Write the database and a DEF for the open tools after each stage.
proc flow_save {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  write_verilog $::build_dir/$stage.v
}

proc flow_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow_snap {microns step} {
  return [expr {floor($microns / $step + 1e-9) * $step}]
}

# Instances whose name matches a regular expression, in name order.
proc flow_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command flow_compare_names $found]
}

proc flow_compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Capture what a report prints, so the flow can judge it.
proc flow_capture {file script} {
  sta::redirect_file_begin $file
  set status [catch {uplevel 1 $script} result]
  sta::redirect_file_end
  if {$status} {
    flow_fail "$script: $result"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc flow_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::site]
    if {$site ne "NULL" && $site ne ""} {
      return $site
    }
  }
  flow_fail "no site $::site"
}

# The pad cell on a port's net, and the net on its core side.
proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq ""} {
    flow_fail "no port $port for the pad ring"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  flow_fail "no pad cell on port $port"
}

proc pad_core_net {port} {
  set pad [pad_of_port $port]
  foreach pin {p2c c2p} {
    set iterm [$pad findITerm $pin]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  flow_fail "pad of $port has no core net"
}

proc flow_dont_use {} {
  set_dont_use {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
  }
}

proc flow_read_liberty {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::liberty($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

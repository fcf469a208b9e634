# CLOCK DOMAINS
# A flop's domain is the clock pad that its clock pin reaches back through buffers,
# inverters and clock gates. The parity of inverters on the way marks falling-edge flops.
set block [ord::get_db_block]
set clock_ports [dict keys $::scan_domains]
set domain_of_net [dict create]
foreach port $clock_ports {
  dict set domain_of_net [[pad_core_net $port] getName] [list $port 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trace_domain {net} {
  upvar #0 domain_of_net known
  set name [$net getName]
  if {[dict exists $known $name]} {
    return [dict get $known $name]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set master [[$driver getInst] getMaster]
  set inst [$driver getInst]
  switch -glob -- [$master getName] {
    sg13g2_buf_* { set input A; set flip 0 }
    sg13g2_inv_* { set input A; set flip 1 }
    sg13g2_slgcp_* { set input CLK; set flip 0 }
    default { return "" }
  }
  set upstream [[$inst findITerm $input] getNet]
  if {$upstream eq "NULL" || $upstream eq ""} {
    return ""
  }
  set found [trace_domain $upstream]
  if {$found ne ""} {
    set found [list [lindex $found 0] [expr {[lindex $found 1] ^ $flip}]]
    dict set known $name $found
  }
  return $found
}

set flops [dict create]
foreach port $clock_ports {
  dict set flops $port {}
}
set scan_masters [dict values $::scan_map]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set found [trace_domain $clock_net]
  if {$found eq ""} {
    flow_fail "clock of [$inst getName] reaches no clock pad"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [lindex $found 0] [list $inst $x $y [lindex $found 1]]
}

# CHAIN ENDS
# Chain c enters on adc_i[c] (c < 10) or adc_q[c - 10] and leaves through the A1 pin of
# its scan-out mux, in place of the tie cell that held it.
set chain 0
set chains_of_domain [dict create]
foreach {port count} $::scan_domains {
  for {set k 0} {$k < $count} {incr k} {
    dict lappend chains_of_domain $port $chain
    incr chain
  }
}
set chain_count $chain

proc scan_in_port {chain} {
  if {$chain < 10} {
    return "adc_i\[$chain\]"
  }
  return "adc_q\[[expr {$chain - 10}]\]"
}

proc chain_anchor_y {chain} {
  set block [ord::get_db_block]
  set in_y [lindex [[pad_of_port [scan_in_port $chain]] getLocation] 1]
  set mux [$block findInst [format $::scan_mux_format $chain]]
  if {$mux eq "NULL" || $mux eq ""} {
    flow_fail "no scan-out mux for chain $chain"
  }
  set out_y [lindex [$mux getLocation] 1]
  return [expr {($in_y + $out_y) / 2}]
}

# ORDER
# Each domain's flops are cut into as many horizontal strips of equal count as the
# domain has chains; strips go to chains by the height of their ends, and each strip
# runs west to east, from the ADC pads towards the DAC pads. Falling-edge flops lead
# their chain, so every shift passes a value on exactly once.
set order [dict create]
foreach {port count} $::scan_domains {
  set members [lsort -integer -index 2 [dict get $flops $port]]
  set chains [dict get $chains_of_domain $port]
  set chains [lsort -command {apply {{a b} {expr {[chain_anchor_y $a] - [chain_anchor_y $b]}}}} $chains]
  set total [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {($total * $k) / $count}]
    set last [expr {($total * ($k + 1)) / $count - 1}]
    set strip [lrange $members $first $last]
    set falling [lsort -integer -index 1 [lsearch -all -inline -index 3 $strip 1]]
    set rising [lsort -integer -index 1 [lsearch -all -inline -index 3 $strip 0]]
    dict set order [lindex $chains $k] [concat $falling $rising]
  }
}

proc is_first_stage {inst} {
  return [regexp -- $::sync_first_stage_regexp [$inst getName]]
}

# STITCH
set scan_enable_pins {}
set report [open $::build_dir/reports/scan_chains.txt w]
puts $report "chain domain length scan_in last_flop"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lmap entry [dict get $order $chain] {lindex $entry 0}]
  if {[llength $members] == 0} {
    flow_fail "chain $chain is empty"
  }
  while {[is_first_stage [lindex $members end]]} {
    set index [lsearch -not -all [lmap inst $members {is_first_stage $inst}] 1]
    if {[llength $index] == 0} {
      flow_fail "chain $chain holds only synchronizer first stages"
    }
    set moved [lindex $members [lindex $index end]]
    set members [concat [lreplace $members [lindex $index end] [lindex $index end]] [list $moved]]
  }

  set previous [pad_core_net [scan_in_port $chain]]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    lappend scan_enable_pins [$inst findITerm SCE]
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL" || $previous eq ""} {
      set previous [odb::dbNet_create $block "scan_q_[llength $scan_enable_pins]"]
      $q connect $previous
    }
  }

  set mux [$block findInst [format $::scan_mux_format $chain]]
  set tail [$block findInst [format $::scan_tail_format $chain]]
  set a1 [$mux findITerm A1]
  set tie_net [$a1 getNet]
  $mux setDoNotTouch 0
  $a1 disconnect
  $a1 connect $previous
  $mux setDoNotTouch 1
  if {$tail ne "NULL" && $tail ne ""} {
    $tail setDoNotTouch 0
    odb::dbInst_destroy $tail
  }
  if {$tie_net ne "NULL" && $tie_net ne "" && [llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }

  set domain [lindex [dict get $order $chain] 0 3]
  foreach {port count} $::scan_domains {
    if {[lsearch -exact [dict get $chains_of_domain $port] $chain] >= 0} {
      set domain $port
    }
  }
  puts $report "$chain $domain [llength $members] [scan_in_port $chain] [[lindex $members end] getName]"
}
close $report

# SCAN ENABLE TREE
# The enable pins are split by location into groups within the fanout limit, each group
# gets a buffer at its centre, and the buffers are grouped again up to the pad.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {(($groups + 1) / 2) * $limit}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

set buffer_master [[ord::get_db] findMaster $::scan_buffer]
set items {}
foreach iterm $scan_enable_pins {
  lassign [[$iterm getInst] getLocation] x y
  lappend items [list $iterm $x $y]
}
set level 0
set buffers 0
while {[llength $items] > $::scan_enable_fanout} {
  set next {}
  set group_index 0
  foreach group [split_by_location $items $::scan_enable_fanout] {
    set name "scan_en_tree_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach item $group {
      [lindex $item 0] connect $net
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffers
  }
  set items $next
  incr level
}
set scan_enable [pad_core_net scan_en]
foreach item $items {
  [lindex $item 0] connect $scan_enable
}
global_connect
puts "scan stitch: $chain_count chains, [llength $scan_enable_pins] flops, $buffers enable buffers in $level levels"

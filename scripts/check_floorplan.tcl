# SETTINGS
# The settings need these two folders only to name files, which this check does not read.
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/flow
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
source $::env(CHECK_SETTINGS)
source $::env(CHECK_FLOORPLAN)

set failures 0
set report [open $::env(CHECK_REPORT) w]
proc verdict {name ok detail} {
  global failures report
  set line "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc same {a b} {
  if {[llength $a] != [llength $b]} {
    return 0
  }
  foreach x $a y $b {
    if {$x ne $y} {
      return 0
    }
  }
  return 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# UTILIZATION
# Cell and macro area of the synthesized netlist, before scan, over the core.
set area [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set kind [expr {[$master isBlock] ? "macro" : ([$master isCore] ? "cell" : "other")}]
    dict set area [$master getName] [list $kind [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
  }
}
set cell_area 0.0
set macro_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\w+)\s+\S+\s+\($} $line -> master] && [dict exists $area $master]} {
    lassign [dict get $area $master] kind value
    if {$kind eq "cell"} {
      set cell_area [expr {$cell_area + $value}]
    } elseif {$kind eq "macro"} {
      set macro_area [expr {$macro_area + $value}]
    }
  }
}
close $netlist
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - 53.0) <= 1.0 && abs($::target_utilization - 0.53) < 1e-9}] \
  [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
    $utilization $cell_area $macro_area $core_width $core_height]

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
verdict square_core [expr {abs($core_width - $core_height) <= $row_height}] \
  [format "%.2f x %.2f um" $core_width $core_height]

# KEEP-OUT
set side [expr {$core_width / 6.0}]
set kx1 [expr {[um [$core xMax]] - $side}]
set ky1 [expr {[um [$core yMax]] - $side}]
set kx2 [um [$core xMax]]
set ky2 [um [$core yMax]]
set inside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[um [$box xMax]] > $kx1 + 0.01 && [um [$box yMax]] > $ky1 + 0.01 \
      && [um [$box xMin]] < $kx2 && [um [$box yMin]] < $ky2 && ![[$inst getMaster] isPad]} {
    lappend inside [$inst getName]
  }
}
verdict keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] cells inside [lrange $inside 0 4]"

set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0 && abs([um [$box xMin]] - $kx1) <= $row_height \
      && abs([um [$box yMin]] - $ky1) <= $row_height && abs([um [$box xMax]] - $kx2) < 0.01} {
    set hard_blockage 1
  }
}
verdict keepout_placement_blockage $hard_blockage [format "side %.2f um from (%.2f, %.2f)" $side $kx1 $ky1]

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {abs([um [$box xMin]] - $kx1) <= $row_height && abs([um [$box yMin]] - $ky1) <= $row_height} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {[lsearch -exact $blocked $layer] < 0} {
    lappend missing $layer
  }
}
verdict keepout_routing_blockage [expr {[llength $missing] == 0}] "missing on [list {*}$missing]"

set wired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set box [$wire getBBox]
  if {$box ne "NULL" && [um [$box xMax]] > $kx1 && [um [$box yMax]] > $ky1} {
    lappend wired [$net getName]
  }
}
verdict keepout_wires [expr {[llength $wired] == 0}] "[llength $wired] signal nets reach it"

# PADS
# Pads are read off the layout in the counterclockwise order of the edge tables.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set edge_pads [dict create west {} south {} east {} north {}]
set kinds {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [string match sg13g2_Filler* [$master getName]] || [$master getName] eq "sg13g2_Corner"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set distances [list [list west $x] [list south $y] [list east [expr {$die_width - $x}]] [list north [expr {$die_height - $y}]]]
  set edge [lindex [lsort -real -index 1 $distances] 0 0]
  if {[dict exists $kinds [$master getName]]} {
    set label [dict get $kinds [$master getName]]
  } else {
    set label ""
    set iterm [$inst findITerm pad]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set label [$bterm getName]
      }
    }
  }
  set along [dict get {west 0 south 0 east 0 north 0} $edge]
  switch $edge {
    west { set along [expr {-$y}] }
    south { set along $x }
    east { set along $y }
    north { set along [expr {-$x}] }
  }
  dict lappend edge_pads $edge [list $label $along]
}
foreach edge {west south east north} {
  set placed [lmap entry [lsort -real -index 1 [dict get $edge_pads $edge]] {lindex $entry 0}]
  set planned [dict get $::pad_edges $edge]
  verdict pads_$edge [same $placed $planned] "placed: $placed"
}

# PAD RULES
# The edge tables themselves are held to the pad plan.
proc signals {list} {
  return [lsearch -all -inline -not -regexp $list {^(VDD|VSS|IOVDD|IOVSS)$}]
}
proc count {list item} {
  return [llength [lsearch -all -exact $list $item]]
}
set west [dict get $::pad_edges west]
set south [dict get $::pad_edges south]
set east [dict get $::pad_edges east]
set north [dict get $::pad_edges north]
set bits {9 8 7 6 5 4 3 2 1 0}
set expect_west [concat [lmap b $bits {format adc_i\[%d\] $b}] {adc_q[9] adc_q[8] adc_q[7]}]
set expect_east [concat [lmap b $bits {format dac_i\[%d\] $b}] {dac_q[9] dac_q[8] dac_q[7]}]
set expect_south [concat [lmap b {6 5 4 3 2 1 0} {format adc_q\[%d\] $b}] {clk rst_n pps test_mode scan_en}]
set expect_north [concat [lmap b {6 5 4 3 2 1 0} {format dac_q\[%d\] $b}] {spi_sck spi_cs_n spi_mosi spi_miso irq}]
set rules {}
lappend rules [expr {[llength $west] == 18 && [llength $south] == 17 && [llength $east] == 18 && [llength $north] == 17}] "pad counts 18, 17, 18, 17"
lappend rules [same [lsearch -all -inline -not -exact [signals $west] adc_clk] $expect_west] "west ADC order"
lappend rules [same [lsearch -all -inline -not -exact [signals $east] dac_clk] $expect_east] "east DAC order"
lappend rules [same [signals $south] $expect_south] "south order"
lappend rules [same [signals $north] $expect_north] "north order"
lappend rules [expr {abs([lsearch -exact $west adc_clk] - 8.5) <= 1.5}] "adc_clk near the middle of the west edge"
lappend rules [expr {abs([lsearch -exact $east dac_clk] - 8.5) <= 1.5}] "dac_clk near the middle of the east edge"
lappend rules [expr {[lsearch -exact $south adc_q\[0\]] < 8 && [lsearch -exact $south clk] > 8}] "south halves"
lappend rules [expr {[lsearch -exact $south clk] < [lsearch -exact $south rst_n]}] "clk nearest the middle of the south edge"
lappend rules [expr {[lsearch -exact $north dac_q\[0\]] < 8 && [lsearch -exact $north spi_sck] > 8}] "north halves"
foreach {edge list vdd vss iovdd iovss} [list west $west 1 1 1 1 south $south 2 2 1 0 east $east 1 1 1 1 north $north 2 2 0 1] {
  lappend rules [expr {[count $list VDD] == $vdd && [count $list VSS] == $vss && [count $list IOVDD] == $iovdd && [count $list IOVSS] == $iovss}] "$edge supplies"
}
# Only the first north slot must hold a supply, since the seven DAC pads fill the rest of
# the east half.
lappend rules [expr {[lsearch -regexp [lrange $east end-1 end] {^(adc|dac|spi|clk|rst|pps|test|scan|irq)}] < 0 && [lsearch -regexp [lrange $north 0 0] {^(adc|dac|spi|clk|rst|pps|test|scan|irq)}] < 0}] "supply pads beside the keep-out"
foreach {edge list} [list west $west south $south east $east north $north] {
  set places [lsearch -all -regexp $list {^(VDD|VSS|IOVDD|IOVSS)$}]
  set gaps {}
  foreach a [lrange $places 0 end-1] b [lrange $places 1 end] {
    lappend gaps [expr {$b - $a}]
  }
  lappend rules [expr {[llength $gaps] == 0 || [tcl::mathfunc::max {*}$gaps] >= 2 || [llength $places] > 4}] "$edge supplies spread"
}
set broken {}
foreach {ok name} $rules {
  if {!$ok} {
    lappend broken $name
  }
}
verdict pad_rules [expr {[llength $broken] == 0}] [expr {[llength $broken] ? "broken: [join $broken {, }]" : "[expr {[llength $rules] / 2}] rules"}]
verdict io_supply_pairs [expr {[count $west IOVDD] && [count $west IOVSS] && [count $east IOVDD] && [count $east IOVSS]}] "IOVDD and IOVSS on the ADC and DAC edges"

# MACROS
# Link SRAMs alternate up and down from the south so that each pair faces its band;
# candidate A faces up, B down, and the results SRAM up.
set faults {}
set macros 0
set link_srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[regexp -- $::link_sram_regexp $name -> link]} {
    incr link_srams
    set want [expr {$link % 2 == 0 ? "MX" : "R0"}]
  } elseif {[regexp -- $::candidate_a_regexp $name] || [regexp -- $::results_regexp $name]} {
    set want MX
  } elseif {[regexp -- $::candidate_b_regexp $name]} {
    set want R0
  } else {
    set want unknown
  }
  if {$orient ne $want} {
    lappend faults "$name $orient, not $want"
  }
}
verdict macro_orientation [expr {[llength $faults] == 0 && $link_srams >= 3 && $macros == $link_srams + 3}] \
  "$macros macros, $link_srams for links [join $faults {; }]"

# BAND DENSITY
set caps {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    lappend caps [$blockage getMaxDensity]
  }
}
set uneven [lsearch -all -inline -not -regexp $caps "^$::band_max_density\\.?0*\$"]
verdict band_density [expr {[llength $caps] >= 2 && [llength $uneven] == 0}] \
  "caps [list {*}$caps] against $::band_max_density"

# LAYERS
verdict routing_layers [expr {$::signal_layers eq {Metal2 Metal5} && $::supply_top_layer eq "TopMetal2"}] \
  "signals [join $::signal_layers -], supply up to $::supply_top_layer"

# SCAN CHAINS
# Each chain is followed from its scan-in pad's core net along scan data pins to the A1
# pin of its scan-out mux. Clock domains are traced back to the clock pads.
proc pad_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      foreach pin {p2c c2p} {
        set core_side [$inst findITerm $pin]
        if {$core_side ne "NULL" && [$core_side getNet] ne "NULL"} {
          return [$core_side getNet]
        }
      }
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Repair may buffer a scan net, so loads are followed through buffers, delay cells and
# inverters; each load comes with the number of inversions on the way.
proc loads_through_buffers {net {parity 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
      set flip [string match sg13g2_inv_* $master]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$out getNet] [expr {$parity ^ $flip}]]
        }
      }
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

set clock_nets [dict create]
foreach port {clk adc_clk spi_sck} {
  dict set clock_nets [[pad_net $port] getName] $port
}
proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[dict exists $::clock_nets [$net getName]]} {
      return [dict get $::clock_nets [$net getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* { set net [[$cell findITerm A] getNet] }
      sg13g2_slgcp_* { set net [[$cell findITerm CLK] getNet] }
      default { return none }
    }
  }
  return none
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set lengths [dict create]
set chain_faults {}
for {set chain 0} {$chain < 20} {incr chain} {
  set port [expr {$chain < 10 ? "adc_i\[$chain\]" : "adc_q\[[expr {$chain - 10}]\]"}]
  set want [expr {$chain < 18 ? "clk" : ($chain == 18 ? "adc_clk" : "spi_sck")}]
  set net [pad_net $port]
  set length 0
  set last ""
  set end ""
  while {$net ne "" && $length <= $scan_flops} {
    set next ""
    foreach load [loads_through_buffers $net] {
      lassign $load iterm parity
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD" || ($pin eq "A1" && [regexp {u_scan_mux$} [$inst getName]])} {
        if {$parity} {
          lappend chain_faults "chain $chain inverts before [$inst getName]"
        }
        if {$pin eq "SCD"} {
          set next $inst
        } else {
          set end [$inst getName]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
    if {[domain_of $next] ne $want} {
      lappend chain_faults "chain $chain holds [$next getName] of [domain_of $next]"
      break
    }
    set net [[$next findITerm Q] getNet]
  }
  dict lappend lengths $want $length
  incr chained $length
  if {$end eq "" || ![regexp "g_scan\\\\?\\\[$chain\\\\?\\\]\\.u_scan_mux" $end]} {
    lappend chain_faults "chain $chain does not end on its scan-out mux"
  }
  if {$last ne "" && [regexp -- $::sync_first_stage_regexp [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  if {[$block findInst [format $::scan_tail_format $chain]] ne "NULL"} {
    lappend chain_faults "chain $chain still has its tie cell"
  }
}
foreach domain [dict keys $lengths] {
  set list [dict get $lengths $domain]
  if {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 1} {
    lappend chain_faults "$domain chains unbalanced: $list"
  }
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained flops in chains of $scan_flops scan flops"
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] {; }] : "20 chains, lengths $lengths"}]

close $report
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"

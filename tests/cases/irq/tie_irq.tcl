# A finished layout whose irq pad takes its core input from a tie cell instead of the
# OR of its sources, so no register reaches the port.
foreach name {IRQ_LAYOUT IRQ_CASE_LAYOUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "tie irq: $name is not set"
    exit 1
  }
}
read_db $::env(IRQ_LAYOUT)
set block [ord::get_db_block]

set pad ""
foreach iterm [[[$block findBTerm irq] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad [$iterm getInst]
  }
}
set tie_net ""
foreach inst [$block getInsts] {
  # The spare sets' tie nets are held from change, so any other tie net serves.
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set net [[$inst findITerm L_LO] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      set tie_net $net
      break
    }
  }
}
# With every tie net held, a tie cell of the case's own drives it.
if {$tie_net eq ""} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] irq_case_tie]
  set tie_net [odb::dbNet_create $block irq_case_low]
  [$tie findITerm L_LO] connect $tie_net
}
if {$pad eq "" || $tie_net eq "NULL"} {
  puts "tie irq: no irq pad or no tie cell in $::env(IRQ_LAYOUT)"
  exit 1
}

set input [$pad findITerm c2p]
puts "tie irq: [$pad getName]/c2p moved from [[$input getNet] getName] to [$tie_net getName]"
$input disconnect
$input connect $tie_net
write_db $::env(IRQ_CASE_LAYOUT)

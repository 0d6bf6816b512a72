# chain 5 loses the scan data of its fortieth flop, and the twelfth flop of chain 2 has its
# scan enable on a net of its own

proc next_flop { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
         && [[$inst getFirstOutput] getNet] != "NULL" } {
      set flop [next_flop [[$inst getFirstOutput] getNet]]
      if { $flop != "" } {
        return $flop
      }
    }
  }
  return ""
}

proc chain_flops { chain count } {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while { [llength $flops] < $count } {
    set flop [next_flop $net]
    if { $flop == "" } {
      error "chain $chain ends after [llength $flops] flops"
    }
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $flops
}

set flops [chain_flops 5 40]
puts "broken: chain 5 after [[lindex $flops 38] getName]"
[[lindex $flops end] findITerm SCD] disconnect

set flop [lindex [chain_flops 2 12] end]
puts "broken: scan enable of [$flop getName]"
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect [odb::dbNet_create [ord::get_db_block] scan_enable_detached]

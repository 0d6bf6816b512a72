set failures {}
proc fail { what } {
  puts "FAIL scan_chain_report: $what"
  lappend ::failures $what
}

foreach name {ODB CHAINS OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
if { [llength $failures] > 0 } {
  exit 1
}
if { ![string is integer -strict $::env(CHAINS)] || $::env(CHAINS) < 1 } {
  fail "CHAINS is $::env(CHAINS), not a chain count"
  exit 1
}
if { ![file exists $::env(ODB)] } {
  fail "$::env(ODB) does not exist"
  exit 1
}
set chains $::env(CHAINS)

read_db $::env(ODB)
if { [info exists ::env(CASE)] } {
  source $::env(CASE)
}
set block [ord::get_db_block]

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_latch { inst } {
  return [string match sg13g2_dllrq* [[$inst getMaster] getName]]
}

# scan data pins, lockup latches and scan outputs behind a net and its buffers
proc scan_loads { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [is_buffer $inst] && [[$inst getFirstOutput] getNet] != "NULL" } {
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif { $pin eq "SCD" || ([is_latch $inst] && $pin eq "D") } {
        lappend found $iterm
      }
    }
  }
  return $found
}

# chains from scan_in to scan_out
# The lockup latch ahead of the reg_clk segment is passed but not counted, as in the
# stitcher's report.
set chained {}
set lines {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set flops {}
  set after "scan_in\[$chain\]"
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] == 0 } {
      fail "chain $chain breaks after $after"
      break
    }
    if { [llength $loads] > 1 } {
      fail "chain $chain forks after $after"
      break
    }
    set load [lindex $loads 0]
    if { [string match *BTerm* $load] } {
      if { [$load getName] ne "scan_out\[$chain\]" } {
        fail "chain $chain ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if { [dict exists $chained $inst] } {
      fail "chain $chain meets [$inst getName] twice"
      break
    }
    dict set chained $inst $chain
    if { ![is_latch $inst] } {
      lappend flops $inst
    }
    set after [$inst getName]
    set net [[$inst findITerm Q] getNet]
    if { $net == "NULL" } {
      fail "chain $chain stops at $after"
      break
    }
  }
  if { [llength $flops] == 0 } {
    fail "chain $chain holds no flop"
    continue
  }
  lappend lines "chain $chain length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
if { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  fail "the block has more than $chains scan inputs"
}

# enable trees
# A tree is counted from its root net through buffers to the pins it drives. Antenna diodes
# that routing added to tree nets are no loads and are left out.
proc count_tree { root } {
  set loads {}
  set buffers 0
  set levels 0
  set nets [list [list $root 0]]
  set seen {}
  while { [llength $nets] > 0 } {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set levels [expr {max($levels, $level)}]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] && [[$inst getFirstOutput] getNet] != "NULL" } {
        incr buffers
        lappend nets [list [[$inst getFirstOutput] getNet] [expr {$level + 1}]]
      } elseif { ![string match sg13g2_antennanp* [[$inst getMaster] getName]] } {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers $levels]
}

# the net behind an input port and its input buffer, as the stitcher takes it
proc input_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return "NULL"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
      return [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  return $net
}

# the net that a pin traces back to through buffers
proc tree_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set source ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set source [$pin getInst]
      }
    }
    if { $source eq "" || ![is_buffer $source] } {
      return $net
    }
    set net [[$source findITerm A] getNet]
  }
  return "NULL"
}

set scan_enable [input_net scan_enable]
if { $scan_enable == "NULL" } {
  fail "scan_enable drives nothing"
} else {
  lassign [count_tree $scan_enable] loads buffers levels
  lappend lines "scan_enable: [llength $loads] loads, $buffers buffers in $levels levels"

  # every flop on the scan enable tree is in a chain, and every chained flop is on the tree
  set enabled {}
  set unchained {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SCE" } {
      dict set enabled $inst 1
      if { ![dict exists $chained $inst] } {
        lappend unchained [$inst getName]
      }
    }
  }
  if { [llength $unchained] > 0 } {
    fail "[llength $unchained] flops have their scan enable on scan_enable but are in no chain: [join [lrange $unchained 0 4] {, }]"
  }
  dict for {inst chain} $chained {
    if { ![is_latch $inst] && ![dict exists $enabled $inst] } {
      fail "[$inst getName] of chain $chain has its scan enable off the scan_enable tree"
    }
  }
}

# the clock gates' test enable, from the gate that joins scan_enable and test_mode
set roots {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    set root [tree_root [$inst findITerm SCE]]
    if { $root == "NULL" } {
      fail "clock gate [$inst getName] has no test enable"
    } else {
      dict set roots $root 1
    }
  }
}
if { [dict size $roots] != 1 } {
  fail "the clock gates' test enables come from [dict size $roots] sources, not one"
} else {
  lassign [count_tree [lindex [dict keys $roots] 0]] loads buffers levels
  lappend lines "test_enable: [llength $loads] loads, $buffers buffers in $levels levels"
}

if { [llength $failures] > 0 } {
  puts "FAIL scan_chain_report: [llength $failures] problems in $::env(ODB), no report written"
  exit 1
}

# written under a temporary name, so that a failed run leaves no report behind
file mkdir [file dirname $::env(OUT)]
set report [open $::env(OUT).part w]
puts $report [join $lines "\n"]
close $report
file rename -force $::env(OUT).part $::env(OUT)
puts [join $lines "\n"]

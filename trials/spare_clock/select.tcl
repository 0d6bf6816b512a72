source $::env(PROJECT_FLOW_DIR)/clock_nets.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set leaf_loads_max 8

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# register file centroid
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match u_register_file.* [$inst getName]] || ![$master isSequential] || [string match *lgcp* [$master getName]] } {
    continue
  }
  lassign [centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr registers
}
if { $registers == 0 } {
  error "spare_clock: no register of u_register_file"
}
set register_file [list [expr {$sum_x / $registers}] [expr {$sum_y / $registers}]]

# islands, each at the mean of its cell centres
set island_cells {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(.+)_[a-z]+[0-9]+$} [$inst getName] -> island] } {
    dict lappend island_cells $island $inst
  }
}
set islands {}
dict for {island cells} $island_cells {
  set flop [$block findInst spare_${island}_flop0]
  if { $flop == "NULL" } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set islands $island [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
if { [dict size $islands] < 2 } {
  error "spare_clock: [dict size $islands] islands with a spare flip-flop, two needed"
}

# free ungated leaves of core_clk
# The tree is traced from the core_clk port, and every net behind a clock gate is gated. A free
# leaf is a leaf net driven by a buffer with fewer than eight loads, the kit's fanout limit.
set tree [clock_tree_nets]
set free_leaves {}
set gated {}
set queue [list [list [[$block findBTerm core_clk] getNet] 0]]
while { [llength $queue] > 0 } {
  lassign [lindex $queue 0] net behind_gate
  set queue [lrange $queue 1 end]
  if { [dict exists $gated $net] } {
    continue
  }
  dict set gated $net $behind_gate
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
      continue
    }
    set gate [expr {$behind_gate || [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]}]
    foreach output [clock_passed_on $iterm] {
      lappend queue [list $output $gate]
    }
  }
  if { $behind_gate || ![dict exists $tree $net] || [dict get $tree $net] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      if { [loads $net] < $leaf_loads_max } {
        dict set free_leaves $net [list [centre [$iterm getInst]] [loads $net] [$iterm getInst]]
      }
    }
  }
}
if { [dict size $free_leaves] == 0 } {
  error "spare_clock: no free ungated leaf of core_clk"
}

# nearest free leaf of an island, other than the net that its flip-flop's clock is on
proc nearest_leaf { island } {
  set point [dict get $::islands $island]
  set own [[[$::block findInst spare_${island}_flop0] findITerm CLK] getNet]
  set best ""
  set best_distance 0
  dict for {net leaf} $::free_leaves {
    lassign $leaf buffer count
    if { $net == $own || $count >= $::leaf_loads_max } {
      continue
    }
    set length [distance $point $buffer]
    if { $best eq "" || $length < $best_distance } {
      set best $net
      set best_distance $length
    }
  }
  if { $best eq "" } {
    error "spare_clock: no free leaf for island $island"
  }
  return [list $best $best_distance]
}

# island nearest the register file, then the island farthest from a free leaf
set near_island ""
foreach island [dict keys $islands] {
  set length [distance [dict get $islands $island] $register_file]
  if { $near_island eq "" || $length < $near_distance } {
    set near_island $island
    set near_distance $length
  }
}
set far_island ""
foreach island [dict keys $islands] {
  if { $island eq $near_island } {
    continue
  }
  set length [lindex [nearest_leaf $island] 1]
  if { $far_island eq "" || $length > $far_distance } {
    set far_island $island
    set far_distance $length
  }
}

# each flip-flop on its island's nearest free leaf, counting the load that the first one adds
set changes {}
foreach {island reason} [list $near_island "nearest the register file" $far_island "farthest from a free leaf"] {
  lassign [nearest_leaf $island] net length
  set flop [$block findInst spare_${island}_flop0]
  lassign [dict get $free_leaves $net] buffer count driver
  lappend changes [list $flop $net $driver $length $count $reason]
  dict set free_leaves $net [list $buffer [expr {$count + 1}] $driver]
}

set report_lines [list [format "register file centroid at %.1f %.1f um (%d registers), %d islands, %d free ungated leaves of core_clk" \
  {*}$register_file $registers [dict size $islands] [dict size $free_leaves]]]
lappend report_lines [format "%-26s %-12s %-24s %-36s %-24s %11s %6s" island_choice island flip_flop leaf_net leaf_buffer distance_um loads]
foreach change $changes {
  lassign $change flop net driver length count reason
  regexp {^spare_(.+)_flop0$} [$flop getName] -> island
  lappend report_lines [format "%-26s %-12s %-24s %-36s %-24s %11.1f %6s" $reason $island [$flop getName] [$net getName] \
    [$driver getName] $length "$count+1"]
}
puts [join $report_lines "\n"]

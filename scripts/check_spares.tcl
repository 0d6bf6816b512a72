# Spare-cell islands: counts by type, ties, reach and utilization (Specification, Spare cells)
#
# CHECK_ODB   database to read
# CASE        optional script sourced after reading, to plant a fault
# SPARE_USED  optional file naming spare instances that a change has put to use, one a line
# SPARE_LEAF_LIMIT_UM  optional limit on the distance from an island to a free leaf
#
# FAIL lines: a spare input on no net; an unused spare whose inputs, clock included, are not
# all on its island's tie nets, or whose output is loaded; a tie net with more than eight pins;
# a used spare flip-flop whose clock is not on a leaf of the core_clk tree; a count by type that
# is not the island's content times the islands; a standard cell farther than the limits below
# from the nearest spare flip-flop or spare gate; an island farther than the leaf limit from
# the nearest free load on an ungated core_clk leaf (Manhattan distance between cell centres).

set flop_limit_um 220.0
set gate_limit_um 220.0
set leaf_limit_um [expr {[info exists ::env(SPARE_LEAF_LIMIT_UM)] ? $::env(SPARE_LEAF_LIMIT_UM) : 400.0}]
set leaf_loads 8
set island_cells {
  sg13g2_sdfrbpq_1 2 sg13g2_mux2_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nor2b_1 1
  sg13g2_nand3_1 1 sg13g2_nor3_1 1 sg13g2_inv_1 2 sg13g2_a21oi_1 1 sg13g2_a21o_1 1
  sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_buf_8 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 2
}

set failed 0
proc fail { what } {
  puts "FAIL $what"
  set ::failed 1
}

if { ![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)] } {
  puts "FAIL no database (CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
if { [info exists ::env(CASE)] } {
  source $::env(CASE)
}
set used {}
if { [info exists ::env(SPARE_USED)] } {
  set handle [open $::env(SPARE_USED)]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if { $line ne "" && ![string match "#*" $line] } {
      dict set used $line 1
    }
  }
  close $handle
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# spares by island and type
set islands {}
set by_type {}
set spares {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([ch][0-9]+_[r0-9]+[0-9]*)_([a-z]+)[0-9]+$} [$inst getName] -> island kind] } {
    continue
  }
  dict set islands $island 1
  dict incr by_type [[$inst getMaster] getName]
  lappend spares $inst
}
foreach name [dict keys $used] {
  if { [$block findInst $name] == "NULL" || ![string match spare_* $name] } {
    fail "$name, listed as a used spare, is no spare instance"
  }
}
set island_count [dict size $islands]
if { $island_count == 0 } {
  fail "no spare islands"
}
foreach {master count} $island_cells {
  set have [expr {[dict exists $by_type $master] ? [dict get $by_type $master] : 0}]
  if { $have != $count * $island_count } {
    fail "$master: $have spares, [expr {$count * $island_count}] planned"
  }
}
set ties [expr {[dict exists $by_type sg13g2_tielo] ? [dict get $by_type sg13g2_tielo] : 0}]

# pins
set flops {}
set gates {}
set island_flops {}
set used_flops {}
set unused_count 0
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master eq "sg13g2_tielo" } {
    foreach pin {VDD VSS} {
      if { [[$inst findITerm $pin] getNet] == "NULL" } {
        fail "$name/$pin is on no supply net"
      }
    }
    set net [[$inst findITerm L_LO] getNet]
    if { $net == "NULL" } {
      fail "$name drives no net"
    } elseif { [llength [$net getITerms]] - 1 > 8 } {
      fail "$name drives [expr {[llength [$net getITerms]] - 1}] pins, more than 8"
    }
    continue
  }
  set is_used [dict exists $used $name]
  set loaded 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      fail "$name/[$mterm getName] is on no supply net"
    }
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set net [$iterm getNet]
    if { [$mterm getIoType] eq "OUTPUT" } {
      if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        set loaded 1
      }
      continue
    }
    set pin [$mterm getName]
    if { $net == "NULL" } {
      fail "$name/$pin is on no net"
      continue
    }
    if { $pin eq "RESET_B" } {
      continue
    }
    if { !$is_used && ![regexp "^spare_.*_tie\[0-9\]+_lo\$" [$net getName]] } {
      fail "unused spare $name/$pin is on [$net getName], not a tie net"
    }
  }
  if { $master eq "sg13g2_sdfrbpq_1" && $is_used } {
    lappend used_flops $inst
  }
  if { $loaded && !$is_used } {
    fail "unused spare $name drives a load"
  }
  if { !$is_used } {
    incr unused_count
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if { !$is_used } {
    if { $master eq "sg13g2_sdfrbpq_1" } {
      lappend flops $point
      regexp {^spare_(.+)_flop[0-9]+$} $name -> island
      dict lappend island_flops $island $point
    } elseif { $master ne "sg13g2_antennanp" } {
      lappend gates $point
    }
  }
}

# core_clk tree, traced from the pin through every cell that passes the clock on
# A leaf net drives only sinks, or nothing. It is gated when a clock gate lies between it and the pin.
set tree {}
set leaves {}
set nets [list [list [[$block findBTerm core_clk] getNet] 0]]
while { [llength $nets] > 0 } {
  lassign [lindex $nets 0] net gated
  set nets [lrange $nets 1 end]
  if { [dict exists $tree [$net getName]] } {
    continue
  }
  dict set tree [$net getName] $gated
  set loads [llength [$net getBTerms]]
  set sinks 0
  set through 0
  set memory 0
  set driver ""
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set master [$cell getMaster]
    if { [$iterm isOutputSignal] } {
      set driver $cell
      continue
    }
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    incr loads
    set gate [string match sg13g2_*lgcp* [$master getName]]
    if { [$master isBlock] || ([$master isSequential] && !$gate) } {
      set memory [expr {$memory || [$master isBlock]}]
      incr sinks
      continue
    }
    foreach output [$cell getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend nets [list [$output getNet] [expr {$gated || $gate}]]
        set through 1
      }
    }
  }
  # a buffer left with no load by the reserved loads of the tree stage counts as a leaf
  if { ($sinks > 0 || $loads == 0) && !$through && $driver ne "" } {
    dict set leaves [$net getName] [list $driver $loads $gated $memory]
  }
}

# a used spare flip-flop is clocked by a leaf buffer of the tree, never by a spare cell
foreach inst $used_flops {
  set clock [[$inst findITerm CLK] getNet]
  if { $clock == "NULL" || ![dict exists $leaves [$clock getName]] } {
    fail "used spare [$inst getName]: clock not on a leaf of the core_clk tree"
  } elseif { [string match spare_* [[lindex [dict get $leaves [$clock getName]] 0] getName]] } {
    fail "used spare [$inst getName]: clock from spare [[lindex [dict get $leaves [$clock getName]] 0] getName]"
  }
}

# free loads on ungated leaves, each at its buffer
# The leaves of the SRAM clock pins count too. A flip-flop there is clocked as early as the
# memories, which is inside the arrival window of the registers, so the skew stays as it is.
set free_leaves {}
dict for {name leaf} $leaves {
  lassign $leaf driver loads gated memory
  if { $gated || $loads >= $leaf_loads || [string match spare_* [$driver getName]]
       || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    continue
  }
  set box [$driver getBBox]
  lappend free_leaves [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$driver getName] $loads]
}

# distance from each island to a free leaf, taken at the island's farther unused flip-flop
set island_leaves {}
dict for {island points} $island_flops {
  set worst 0.0
  set worst_leaf "none"
  foreach point $points {
    set best 1e9
    set best_leaf "none"
    foreach leaf $free_leaves {
      set distance [expr {abs([lindex $leaf 0] - [lindex $point 0]) + abs([lindex $leaf 1] - [lindex $point 1])}]
      if { $distance < $best } {
        set best $distance
        set best_leaf "[lindex $leaf 2] ([lindex $leaf 3] loads)"
      }
    }
    if { $best >= $worst } {
      set worst $best
      set worst_leaf $best_leaf
    }
  }
  lappend island_leaves [list $island $worst $worst_leaf]
}

# reach: every standard cell with a signal pin, spares and physical cells aside
proc nearest { x y points } {
  set best 1e9
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if { $distance < $best } {
      set best $distance
    }
  }
  return $best
}
set worst_flop 0
set worst_flop_cell ""
set worst_gate 0
set worst_gate_cell ""
set cell_area 0.0
set spare_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master getType] eq "CORE" || [$master isBlock] } {
    set cell_area [expr {$cell_area + $area}]
  }
  if { [string match spare_* [$inst getName]] } {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if { [$master isBlock] || [regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]] } {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} } {
      set signal 1
    }
  }
  if { !$signal } {
    continue
  }
  incr logic_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [nearest $x $y $flops]
  if { $distance > $worst_flop } {
    set worst_flop $distance
    set worst_flop_cell [$inst getName]
  }
  set distance [nearest $x $y $gates]
  if { $distance > $worst_gate } {
    set worst_gate $distance
    set worst_gate_cell [$inst getName]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "spare islands: $island_count"
foreach master [lsort [dict keys $by_type]] {
  puts [format "spares %-22s %5d" $master [dict get $by_type $master]]
}
puts [format "spare cells: %d (%d unused), area %.0f um2" [llength $spares] $unused_count $spare_area]
puts [format "farthest standard cell from an unused spare flip-flop: %.1f um (%s), limit %.0f" $worst_flop $worst_flop_cell $flop_limit_um]
puts [format "farthest standard cell from an unused spare gate: %.1f um (%s), limit %.0f" $worst_gate $worst_gate_cell $gate_limit_um]
puts [format "standard cells measured: %d" $logic_cells]
puts [format "utilization: %.1f%% of the core, cells and memories (%.0f um2 of %.0f), spares %.2f%%" \
  [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area [expr {100.0 * $spare_area / $core_area}]]
set ungated [llength [lsearch -all -index 2 [dict values $leaves] 0]]
puts [format "core_clk leaves: %d, %d ungated, %d ungated with fewer than %d loads" \
  [dict size $leaves] $ungated [llength $free_leaves] $leaf_loads]
puts "distance from each island's unused spare flip-flops to the nearest free load on an ungated core_clk leaf"
foreach row [lsort -real -decreasing -index 1 $island_leaves] {
  puts [format "  %-10s %7.1f um  %s" {*}$row]
}
set distances [lsort -real [lsearch -all -inline -index 1 -subindices $island_leaves *]]
if { [llength $distances] > 0 } {
  set count [llength $distances]
  puts [format "island to free leaf: %d islands, min %.1f, median %.1f, mean %.1f, max %.1f um, limit %.0f" \
    $count [lindex $distances 0] [lindex $distances [expr {$count / 2}]] \
    [expr {[tcl::mathop::+ {*}$distances] / $count}] [lindex $distances end] $leaf_limit_um]
}
foreach row $island_leaves {
  if { [lindex $row 1] > $leaf_limit_um } {
    fail [format "island %s: nearest free load on an ungated core_clk leaf %.1f um away, over %.0f um" \
      [lindex $row 0] [lindex $row 1] $leaf_limit_um]
  }
}
if { $worst_flop > $flop_limit_um } {
  fail "a standard cell lies $worst_flop um from the nearest spare flip-flop"
}
if { $worst_gate > $gate_limit_um } {
  fail "a standard cell lies $worst_gate um from the nearest spare gate"
}
if { $failed } {
  exit 1
}
puts "PASS spares"

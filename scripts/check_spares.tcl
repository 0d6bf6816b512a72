# Spare-cell islands: counts by type, ties, reach and utilization (Specification, Spare cells)
#
# CHECK_ODB   database to read
# CASE        optional script sourced after reading, to plant a fault
# SPARE_USED  optional file naming spare instances that a change has put to use, one a line
#
# FAIL lines: a spare input on no net; an unused spare whose data inputs are not all on its
# island's tie nets, or whose output is loaded; a tie net with more than eight pins; a spare
# flip-flop whose clock is not on a core_clk leaf; a count by type that is not the island's
# content times the islands; a standard cell farther than the limits below from the nearest
# spare flip-flop or spare gate (Manhattan distance between cell centres).

set flop_limit_um 220.0
set gate_limit_um 220.0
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
    if { $pin eq "CLK" } {
      continue
    }
    if { $pin eq "RESET_B" } {
      continue
    }
    if { !$is_used && ![regexp "^spare_.*_tie\[0-9\]+_lo\$" [$net getName]] } {
      fail "unused spare $name/$pin is on [$net getName], not a tie net"
    }
  }
  if { $master eq "sg13g2_sdfrbpq_1" } {
    set clock [[$inst findITerm CLK] getNet]
    set driver ""
    if { $clock != "NULL" } {
      foreach iterm [$clock getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
      if { $driver eq "" && [$clock getName] ne "core_clk" } {
        set driver none
      }
    }
    if { $clock == "NULL" || ($driver ne "" && ![string match sg13g2_buf_* $driver]) } {
      fail "$name: clock not on a core_clk leaf"
    }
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
    } elseif { $master ne "sg13g2_antennanp" } {
      lappend gates $point
    }
  }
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

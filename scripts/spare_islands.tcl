foreach name {RUN OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "spare_islands: $name is not set"
  }
}
set run $::env(RUN)
set out $::env(OUT)
if { ![file isdirectory $run] } {
  error "spare_islands: no run folder $run"
}
if { ![file exists $run/layout/final.odb] } {
  error "spare_islands: no layout/final.odb in $run"
}
file mkdir $out
read_db $run/layout/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set radii {75 150 220}

# planned content of an island: kind, master, count
set island_cells {
  flop  sg13g2_sdfrbpq_1     2
  mux   sg13g2_mux2_1        2
  nand  sg13g2_nand2_1       2
  nor   sg13g2_nor2_1        2
  norb  sg13g2_nor2b_1       1
  nandt sg13g2_nand3_1       1
  nort  sg13g2_nor3_1        1
  inv   sg13g2_inv_1         2
  aoi   sg13g2_a21oi_1       1
  ao    sg13g2_a21o_1        1
  xor   sg13g2_xor2_1        1
  bufw  sg13g2_buf_2         1
  bufs  sg13g2_buf_8         1
  hold  sg13g2_dlygate4sd3_1 1
  diode sg13g2_antennanp     2
}

# tie cells follow from the tied inputs, at most eight on each
set tied_pins 0
foreach {kind master_name count} $island_cells {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "spare_islands: no master $master_name in the database"
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK RESET_B} } {
      incr tied_pins $count
    }
  }
}
lappend island_cells tie sg13g2_tielo [expr {($tied_pins + 7) / 8}]
set planned {}
foreach {kind master_name count} $island_cells {
  for { set index 0 } { $index < $count } { incr index } {
    dict set planned $kind$index $master_name
  }
}

# spares by island
set members {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { ![regexp {^spare_((?:c[0-9]+_r[0-9]+)|(?:h[0-9]+_[0-9]+))_([a-z]+[0-9]+)$} $name -> island cell] } {
    lappend strays $name
    continue
  }
  dict set members $island $cell $inst
}
if { [llength $strays] > 0 } {
  error "spare_islands: [llength $strays] spare instances outside the island naming: [lrange $strays 0 4]"
}
if { [dict size $members] == 0 } {
  error "spare_islands: no spare islands in [$block getName]"
}

# every island holds its planned cells, placed
set faults {}
dict for {island cells} $members {
  dict for {cell master_name} $planned {
    if { ![dict exists $cells $cell] } {
      lappend faults "$island has no $cell"
    } elseif { [[[dict get $cells $cell] getMaster] getName] ne $master_name } {
      lappend faults "$island $cell is [[[dict get $cells $cell] getMaster] getName], not $master_name"
    }
  }
  dict for {cell inst} $cells {
    if { ![dict exists $planned $cell] } {
      lappend faults "$island has an unplanned cell $cell"
    }
    if { ![$inst isPlaced] } {
      lappend faults "spare_${island}_$cell is not placed"
    }
  }
}
if { [llength $faults] > 0 } {
  foreach fault [lrange $faults 0 19] {
    puts "spare_islands: $fault"
  }
  error "spare_islands: [llength $faults] faults in the islands"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# island centre, the mean of its cell centres, and the cells a change has put to use
set names [lsort [dict keys $members]]
set centres {}
set in_use {}
foreach island $names {
  set sum_x 0.0
  set sum_y 0.0
  set used 0
  dict for {cell inst} [dict get $members $island] {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if { [string match tie* $cell] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getName] in {CLK RESET_B} || $net == "NULL" } {
        continue
      }
      if { [$mterm getIoType] eq "OUTPUT" } {
        set changed [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
      } else {
        set changed [expr {![string match spare_${island}_tie*_lo [$net getName]]}]
      }
      if { $changed } {
        incr used
        break
      }
    }
  }
  set count [dict size [dict get $members $island]]
  dict set centres $island [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  dict set in_use $island $used
}

# cells of the clock tree, by the trunk-rule tracing: buffers, inverters and dummy loads
# These are counted apart, because the leaf buffer of a spare-only leaf sits beside its island
# and would otherwise make every island look close to logic.
source [file join [file dirname [file normalize [info script]]] .. flow clock_nets.tcl]
set tree_cells {}
set registers 0
dict for {net trunk} [clock_tree_nets] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || [$master isBlock] } {
      continue
    }
    if { [$master isSequential] } {
      incr registers
    } else {
      dict set tree_cells [[$iterm getInst] getName] 1
    }
  }
}
if { $registers == 0 } {
  error "spare_islands: no register on the clock trees of [$block getName]"
}

# logic cells: placed standard cells that are no spare and no physical-only cell
set logic {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match spare_* [$inst getName]] } {
    continue
  }
  if { [$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap|tie|antenna)|tap} [$master getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    lappend unplaced [$inst getName]
    continue
  }
  lappend logic [list [$inst getName] {*}[centre $inst] [dict exists $tree_cells [$inst getName]]]
}
if { [llength $unplaced] > 0 } {
  error "spare_islands: [llength $unplaced] standard cells are not placed: [lrange $unplaced 0 4]"
}
set tree_count [llength [lsearch -all -index 3 $logic 1]]
if { [llength $logic] == $tree_count } {
  error "spare_islands: no logic cells outside the clock tree in [$block getName]"
}

# distances, Manhattan between cell centres, with and without the clock tree cells
set points {}
foreach island $names {
  lappend points {*}[dict get $centres $island]
}
set island_count [llength $names]
foreach group {logic all} {
  set nearest_distance($group) [lrepeat $island_count 1e30]
  set nearest_cell($group) [lrepeat $island_count ""]
  set within($group) [lrepeat $island_count [lrepeat [llength $radii] 0]]
}
set served [lrepeat $island_count 0]
foreach cell $logic {
  lassign $cell name x y tree
  set groups [expr {$tree ? "all" : "logic all"}]
  set best 1e30
  set best_index -1
  set index 0
  foreach {island_x island_y} $points {
    set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
    if { $distance < $best } {
      set best $distance
      set best_index $index
    }
    foreach group $groups {
      if { $distance < [lindex $nearest_distance($group) $index] } {
        lset nearest_distance($group) $index $distance
        lset nearest_cell($group) $index $name
      }
      set step 0
      foreach radius $radii {
        if { $distance <= $radius } {
          lset within($group) $index $step [expr {[lindex $within($group) $index $step] + 1}]
        }
        incr step
      }
    }
    incr index
  }
  if { !$tree } {
    lset served $best_index [expr {[lindex $served $best_index] + 1}]
  }
}

# island table
set table [open $out/islands.tsv w]
puts $table [join [list island kind x_um y_um nearest_logic_um nearest_logic_cell \
  {*}[lmap radius $radii { string cat logic_within_ $radius }] nearest_island_of \
  nearest_cell_um {*}[lmap radius $radii { string cat cells_within_ $radius }] in_use] \t]
set index 0
foreach island $names {
  lassign [dict get $centres $island] x y
  puts $table [join [list $island [expr {[string match h* $island] ? "channel" : "grid"}] \
    [format %.1f $x] [format %.1f $y] [format %.1f [lindex $nearest_distance(logic) $index]] \
    [lindex $nearest_cell(logic) $index] {*}[lindex $within(logic) $index] [lindex $served $index] \
    [format %.1f [lindex $nearest_distance(all) $index]] {*}[lindex $within(all) $index] [dict get $in_use $island]] \t]
  incr index
}
close $table

# summary
set grid [llength [lsearch -all -glob $names c*]]
set channel [llength [lsearch -all -glob $names h*]]
set summary [open $out/islands_summary.txt w]
set lines {}
lappend lines "database [file normalize $run/layout/final.odb]"
lappend lines "islands $island_count ($grid grid, $channel channel), logic cells [expr {[llength $logic] - $tree_count}],\
 clock tree cells $tree_count"
foreach {group label} {logic "logic cell" all "cell of any kind (clock tree cells included)"} {
  set step 0
  foreach radius $radii {
    set empty {}
    set index 0
    foreach island $names {
      if { [lindex $within($group) $index $step] == 0 } {
        lappend empty $island
      }
      incr index
    }
    lappend lines [format "%3d islands (%d grid, %d channel) with no %s within %d um: %s" [llength $empty] \
      [llength [lsearch -all -glob $empty c*]] [llength [lsearch -all -glob $empty h*]] $label $radius \
      [expr {[llength $empty] ? $empty : "none"}]]
    incr step
  }
}
set farthest [lindex [lsort -real -decreasing -indices $nearest_distance(logic)] 0]
lappend lines [format "farthest island from logic: %s, %.1f um to %s" [lindex $names $farthest] \
  [lindex $nearest_distance(logic) $farthest] [lindex $nearest_cell(logic) $farthest]]
set least [lindex [lsort -integer -indices $served] 0]
set most [lindex [lsort -integer -decreasing -indices $served] 0]
lappend lines [format "nearest island of: %d to %d logic cells (%s, %s), mean %.0f" [lindex $served $least] \
  [lindex $served $most] [lindex $names $least] [lindex $names $most] \
  [expr {double([llength $logic] - $tree_count) / $island_count}]]
set used_islands {}
dict for {island used} $in_use {
  if { $used > 0 } {
    lappend used_islands "$island:$used"
  }
}
lappend lines "spare cells in use, by island: [expr {[llength $used_islands] ? $used_islands : "none"}]"
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary

# islands without logic nearby
# An island is dropped, every cell and tie net of it, when no logic cell lies within
# island_reach_um of its centre (Manhattan distance, as the spare check measures it), so no
# logic cell loses its nearest island.
set island_reach_um 220.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set islands {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [regexp {^spare_([ch][0-9]+_[r0-9]+[0-9]*)_[a-z]+[0-9]+$} [$inst getName] -> island] } {
    dict lappend islands $island $inst
    continue
  }
  if { [$master isBlock] || [regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]] } {
    continue
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} } {
      lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      break
    }
  }
}

set dropped {}
dict for {island cells} $islands {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / $dbu)}]
    set y0 [expr {min($y0, [$box yMin] / $dbu)}]
    set x1 [expr {max($x1, [$box xMax] / $dbu)}]
    set y1 [expr {max($y1, [$box yMax] / $dbu)}]
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set near 0
  foreach point $logic {
    if { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $island_reach_um } {
      set near 1
      break
    }
  }
  if { $near } {
    continue
  }
  lappend dropped $island
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [string match spare_*_tie*_lo [$net getName]] } {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
      }
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
}
puts "islands dropped for want of logic within $island_reach_um um: [llength $dropped] of [dict size $islands]"
puts "dropped islands: [lsort $dropped]"

# islands that are no logic cell's nearest
# An island is dropped, every cell and tie net of it, when it is the nearest island (Manhattan
# distance between centres) of no logic cell, so every logic cell keeps its nearest island.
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

set centres {}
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
  lappend centres [list $island [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set served {}
foreach point $logic {
  set best 1e12
  set nearest ""
  foreach centre $centres {
    set distance [expr {abs([lindex $point 0] - [lindex $centre 1]) + abs([lindex $point 1] - [lindex $centre 2])}]
    if { $distance < $best } {
      set best $distance
      set nearest [lindex $centre 0]
    }
  }
  dict set served $nearest 1
}

set dropped {}
dict for {island cells} $islands {
  if { [dict exists $served $island] } {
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
puts "islands dropped as no logic cell's nearest: [llength $dropped] of [dict size $islands]"
puts "dropped islands: [lsort $dropped]"

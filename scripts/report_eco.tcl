read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_ODB)
set base_block [[$base_db getChip] getBlock]

proc pin_set { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc routed_length { net } {
  set lengths {}
  if { [$net getWire] == "NULL" } {
    return $lengths
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $shape] } {
      set box [$shape cget -shape]
      if { ![$box isVia] } {
        dict incr lengths [[$box getTechLayer] getName] [expr {max([$box getDX], [$box getDY])}]
      }
    }
  }
  return $lengths
}

# nets whose pins differ from the base, with their routed length by layer and the base's length
proc total { lengths } {
  set sum 0
  foreach length [dict values $lengths] {
    set sum [expr {$sum + $length}]
  }
  return $sum
}

puts [format "%-52s %5s %9s %9s  %s" net pins length_um base_um layers_um]
set total 0
set base_total 0
set count 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set base_net [$base_block findNet [$net getName]]
  if { $base_net != "NULL" && [pin_set $net] eq [pin_set $base_net] } {
    continue
  }
  set lengths [routed_length $net]
  set base_length [expr {$base_net == "NULL" ? 0 : [total [routed_length $base_net]]}]
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend layers [format "%s %.1f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
  }
  set total [expr {$total + [total $lengths]}]
  set base_total [expr {$base_total + $base_length}]
  incr count
  puts [format "%-52s %5d %9.1f %9.1f  %s" [$net getName] [llength [pin_set $net]] [expr {double([total $lengths]) / $dbu}] \
    [expr {double($base_length) / $dbu}] [join $layers ", "]]
}
puts [format "rewired nets: %d, routed length %.1f um, %.1f um in the base, %.1f um added" $count \
  [expr {double($total) / $dbu}] [expr {double($base_total) / $dbu}] [expr {double($total - $base_total) / $dbu}]]

# spare cells in use, by island
set islands {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([ch][0-9]+_[r0-9]+)_([a-z]+[0-9]+)$} [$inst getName] -> island cell] } {
    continue
  }
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && ![regexp {_tie[0-9]+_lo$} [$net getName]]
        && [[$inst getMaster] getName] ne "sg13g2_tielo" && [[$iterm getMTerm] getName] ni {CLK RESET_B} } {
      set in_use 1
    }
  }
  if { $in_use } {
    dict lappend islands $island $cell
  }
}
set used 0
foreach island [lsort [dict keys $islands]] {
  puts "island $island: [lsort [dict get $islands $island]]"
  incr used [llength [dict get $islands $island]]
}
puts "spare cells in use: $used in [dict size $islands] islands"

# the tie-low net of an island with the fewest loads, which must have room for one more
proc spare_tie_net { block island } {
  set best ""
  set best_loads 0
  foreach net [$block getNets] {
    if { ![regexp "^spare_${island}_tie\[0-9\]+_lo\$" [$net getName]] } {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if { $best eq "" || $loads < $best_loads } {
      set best $net
      set best_loads $loads
    }
  }
  if { $best eq "" || $best_loads >= 8 } {
    error "spare_tie_net: no tie net of island $island with room for another pin"
  }
  return $best
}

# connects a pin to a tie net, which is dont_touch
proc spare_tie_connect { iterm net } {
  $net setDoNotTouch 0
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  $net setDoNotTouch 1
}

proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^spare_([ch][0-9]+_[r0-9]+[0-9]*)_flop[0-9]+$} [$inst getName] -> island] } {
      dict lappend flops $island $inst
    }
  }
  return $flops
}

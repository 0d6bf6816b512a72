source $::env(PROJECT_FLOW_DIR)/global_route.tcl

# row gaps too narrow for a decap cell, merged into wider ones
# The fill step after routing puts decap cells only in gaps of four sites or more, and in the
# compact outline 7% of the free row area sat in narrower gaps. Cells move west only, in row
# order, and never by more than three sites. Each gap keeps the widest part that the fill step
# covers with decap cells alone (7a + 4b sites, widest first), and the rest travels east to the
# next gap. The clock tree and fixed cells stay where they are.
set decap_wide [[[ord::get_db] findMaster sg13g2_decap_8] getWidth]
set decap_narrow [[[ord::get_db] findMaster sg13g2_decap_4] getWidth]

proc decap_sites { sites wide narrow } {
  for { set kept $sites } { $kept >= $narrow } { incr kept -1 } {
    set rest [expr {$kept % $wide}]
    if { $rest == 0 || $rest == $narrow } {
      return $kept
    }
  }
  return 0
}

# obstacles by row: memories, hard blockages, fixed cells and cells that drive a clock net
set block [ord::get_db_block]
set obstacles {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend obstacles [$blockage getBBox]
  }
}
set cells_at [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$inst isBlock] || ![$inst isPlaced] } {
    continue
  }
  if { [$master getType] ni {CORE CORE_ANTENNACELL} } {
    error "decap rows: [$inst getName] is a [$master getType] cell, placed before the fill step"
  }
  set movable [expr {[$inst getPlacementStatus] eq "PLACED"}]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set movable 0
    }
  }
  set box [$inst getBBox]
  if { [$master getHeight] != [[[lindex [$block getRows] 0] getSite] getHeight] } {
    lappend obstacles $box
    continue
  }
  dict lappend cells_at [$box yMin] [list [$box xMin] [$box xMax] $movable $inst]
}

set moved 0
set displacement 0
set farthest 0
set merged 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set origin [$row_box xMin]
  set site [[$row getSite] getWidth]
  set wide [expr {$decap_wide / $site}]
  set narrow [expr {$decap_narrow / $site}]

  # fixed items of the row in site units
  set fixed {}
  foreach box $obstacles {
    if { [$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax] } {
      lappend fixed [list [expr {([$box xMin] - $origin) / $site}] [expr {-(($origin - [$box xMax]) / $site)}]]
    }
  }
  set movables {}
  if { [dict exists $cells_at [$row_box yMin]] } {
    foreach entry [dict get $cells_at [$row_box yMin]] {
      lassign $entry low high movable inst
      if { $high <= [$row_box xMin] || $low >= [$row_box xMax] } {
        continue
      }
      set low [expr {($low - $origin) / $site}]
      set high [expr {($high - $origin) / $site}]
      if { $movable } {
        lappend movables [list $low $high $inst]
      } else {
        lappend fixed [list $low $high]
      }
    }
  }
  lappend fixed [list [$row getSiteCount] [$row getSiteCount]]
  set fixed [lsort -integer -index 0 $fixed]
  set movables [lsort -integer -index 0 $movables]

  # each stretch between fixed items
  set stretch 0
  set next 0
  foreach item $fixed {
    lassign $item stop after
    set carry 0
    set edge $stretch
    while { $next < [llength $movables] && [lindex $movables $next 0] < $stop } {
      lassign [lindex $movables $next] low high inst
      incr next
      if { $low < $stretch } {
        error "decap rows: [$inst getName] overlaps a fixed item of [$row getName]"
      }
      if { $low - $edge > 0 && $low - $edge < $narrow } {
        incr merged
      }
      set gap [expr {$carry + $low - $edge}]
      set carry [expr {$gap - [decap_sites $gap $wide $narrow]}]
      if { $carry > 0 } {
        set location [$inst getLocation]
        $inst setLocation [expr {[lindex $location 0] - $carry * $site}] [lindex $location 1]
        incr moved
        incr displacement $carry
        set farthest [expr {max($farthest, $carry)}]
      }
      set edge $high
    }
    set stretch [expr {max($stretch, $after)}]
  }
}
set micron [$block getDbUnitsPerMicron]
puts [format "decap rows: %d small gaps merged, %d cells moved west, %.2f um on average, %.2f um at most" \
  $merged $moved [expr {$moved > 0 ? double($displacement) * $site / $moved / $micron : 0}] \
  [expr {double($farthest) * $site / $micron}]]

# every clock tree and early-branch net driven within twice the leaf limit of island c07_r04 is filled to eight
# loads with placed registers, so the island has no free leaf within the limit and the spare check must fail
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set filler [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set island [$block findInst spare_c07_r04_flop0]
if { $island == "NULL" } {
  error "spare_leaves_filled: no spare flip-flop spare_c07_r04_flop0"
}
lassign [$island getLocation] island_x island_y
set radius [expr {2 * ([info exists ::env(SPARE_LEAF_LIMIT_UM)] ? $::env(SPARE_LEAF_LIMIT_UM) : 400.0) * $dbu}]

set fillers 0
foreach candidate [$block getNets] {
  set driver ""
  set loads 0
  foreach iterm [$candidate getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} } {
      incr loads
    }
  }
  if { $driver eq "" } {
    continue
  }
  if { ![string match clknet_* [$candidate getName]] && ![string match *_clock_*_buffer [$driver getName]] } {
    continue
  }
  lassign [$driver getLocation] x y
  if { abs($x - $island_x) + abs($y - $island_y) > $radius } {
    continue
  }
  for { } { $loads < 8 } { incr loads } {
    set inst [odb::dbInst_create $block $filler leaf_filler_$fillers]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $candidate
    incr fillers
  }
}
puts "spare_leaves_filled: $fillers registers added"

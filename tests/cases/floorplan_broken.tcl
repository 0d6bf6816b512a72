# bank_a0 turned over, scan_in[0] moved to the north edge and cut from its chain, the die a
# micrometre over its area
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *bank_a0* [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}

set die [$block getDieArea]
place_pin -pin_name "scan_in\[0\]" -layer Metal2 -pin_size {0.2 1.0} -force_to_die_boundary \
  -location [list [expr {[ord::dbu_to_microns [$die xMax]] / 2}] [ord::dbu_to_microns [$die yMax]]]

set net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach iterm [$net getITerms] {
  if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
    set net [[[$iterm getInst] findITerm X] getNet]
  }
}
foreach iterm [$net getITerms] {
  if { [[$iterm getMTerm] getName] == "SCD" } {
    $iterm disconnect
  }
}

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$block getDbUnitsPerMicron]}] [$die yMax]]

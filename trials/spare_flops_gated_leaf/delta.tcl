# a clock gate per island for its spare flip-flops, on the built tree
# The gate takes the place of the island's first flip-flop on its leaf, and the second
# flip-flop leaves its own leaf, so no leaf gains a load and the tree builder never balances
# the gate. Its enable is tied low, so the flip-flops behind it do not toggle.
source [file join [file dirname [info script]] .. spare_tie.tcl]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_lgcp_1]
set count 0
dict for {island flops} [spare_flops] {
  set first [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] 0]
  set leaf [[$first findITerm CLK] getNet]
  if { $leaf == "NULL" || [$leaf getName] eq "core_clk" } {
    error "spare_flops_gated_leaf: [$first getName] is on no leaf of the tree"
  }
  set gate [odb::dbInst_create $block $master spare_${island}_gate0]
  set gated [odb::dbNet_create $block spare_${island}_gate0_clock]
  $gated setSigType CLOCK
  foreach inst $flops {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $gated
  }
  [$gate findITerm CLK] connect $leaf
  [$gate findITerm GCLK] connect $gated
  spare_tie_connect [$gate findITerm GATE] [spare_tie_net $block $island]
  foreach iterm [$gate getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
  $gate setLocation {*}[$first getLocation]
  $gate setPlacementStatus PLACED
  incr count
}
puts "spare clock gates on the tree's leaves: $count"

# the nets that now feed a gate take the trunk rule, as the trunk-rule check classes them
assign_trunk_rule
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_sink_latencies "spare gates on the leaves"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

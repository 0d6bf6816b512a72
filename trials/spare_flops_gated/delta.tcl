# a clock gate per island for its spare flip-flops
# The gate's clock pin is a sink of core_clk and its enable is tied low, so the flip-flops
# behind it stay on the tree without toggling. The gate is not dont_touch, since the tree
# builder stops on a dont_touch sink.
source [file join [file dirname [info script]] .. spare_tie.tcl]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_lgcp_1]
set clock_net [$block findNet core_clk]
if { $master == "NULL" || $clock_net == "NULL" } {
  error "spare_flops_gated: no sg13g2_lgcp_1 or no net core_clk"
}
set count 0
dict for {island flops} [spare_flops] {
  set gate [odb::dbInst_create $block $master spare_${island}_gate0]
  set gated [odb::dbNet_create $block spare_${island}_gate0_clock]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm GCLK] connect $gated
  spare_tie_connect [$gate findITerm GATE] [spare_tie_net $block $island]
  foreach iterm [$gate getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
  foreach inst $flops {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $gated
  }
  set location [[lindex $flops 0] getLocation]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  incr count
}
puts "spare clock gates: $count"

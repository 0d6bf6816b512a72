source $::env(PROJECT_FLOW_DIR)/clock_nets.tcl
read_db $::env(GRT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# trunk nets alone
# The trunk nets are routed on their own, on Metal4 and Metal5 only, so that the router reaches
# each clock pin by a stacked via from Metal1. Every other net is taken out of this copy.
set trunks {}
dict for {net trunk} [clock_tree_nets] {
  if { $trunk } {
    lappend trunks [$net getName]
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set removed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getName] in $trunks } {
    continue
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  incr removed
}
puts "trunk route: [llength $trunks] trunk nets, $removed other nets left out"

set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
foreach name $trunks {
  set net [$block findNet $name]
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbGuide_destroy $guide
  }
  foreach box [lsort -unique $boxes] {
    set rect [odb::Rect]
    $rect init {*}$box
    odb::dbGuide_create $net $metal4 $metal4 $rect 0
    odb::dbGuide_create $net $metal5 $metal5 $rect 0
  }
}

set_routing_layers -signal Metal4-Metal5
detailed_route -output_drc $::env(TRUNK_DRC) -droute_end_iter 64 -verbose 1

# antenna repair of the trunks
# A Metal4 piece that reaches a gate before Metal5 joins its driver can break the ratio. The
# diodes and any cell that their legalization moves are copied into the full design by the
# detailed-route hook.
set rounds 0
while { [check_antennas] > 0 && $rounds < 5 } {
  repair_antennas
  detailed_route -output_drc $::env(TRUNK_DRC) -droute_end_iter 64 -verbose 1
  incr rounds
}
if { [check_antennas] > 0 } {
  puts "FAIL trunk route: antenna violations left after $rounds rounds of repair"
  exit 1
}

# the trunks must be clean on their own, since the signal route cannot move them
set report [open $::env(TRUNK_DRC)]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if { $violations > 0 } {
  puts "FAIL trunk route: $violations violations left, see $::env(TRUNK_DRC)"
  exit 1
}
foreach name $trunks {
  set wire [[$block findNet $name] getWire]
  if { $wire == "NULL" } {
    puts "FAIL trunk route: $name not routed"
    exit 1
  }
}
write_db $::env(TRUNK_ODB)

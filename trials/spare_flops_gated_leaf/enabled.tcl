# arrival at the spare flip-flops once a change opens their gate
# The enable of every spare gate is left open in memory, so that the timer passes the clock,
# and the tree's sinks are measured with the spare flip-flops among them.
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set opened 0
foreach inst [$block getInsts] {
  if { [regexp {^spare_.*_gate[0-9]+$} [$inst getName]] } {
    [[$inst findITerm GATE] getNet] setDoNotTouch 0
    [$inst findITerm GATE] disconnect
    incr opened
  }
}
if { $opened == 0 } {
  puts "Error: enabled: no spare gates"
  exit 1
}

set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(FLOW_SDC)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set handle [open $::env(PROJECT_FLOW_DIR)/clock_prepare.tcl]
eval [lindex [regexp -inline -line {^set_wire_rc -clock .*$} [read $handle]] 0]
close $handle
estimate_parasitics -placement

set spares {}
set others {}
foreach pin [all_registers -clock_pins] {
  if { [string match *lgcp* [get_property [$pin instance] ref_name]] } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk" } {
    continue
  }
  if { [string match spare_* [get_full_name [$pin instance]]] } {
    lappend spares [get_property $pin arrival_max_rise]
  } else {
    lappend others [get_property $pin arrival_max_rise]
  }
}
if { [llength $spares] == 0 } {
  puts "Error: enabled: no spare flip-flop is clocked with the gates open"
  exit 1
}
set all [concat $spares $others]
puts "gates opened: $opened"
puts [format "spare flip-flops %d: arrival min %.3f mean %.3f max %.3f ns" [llength $spares] \
  [tcl::mathfunc::min {*}$spares] [expr {[tcl::mathop::+ {*}$spares] / [llength $spares]}] [tcl::mathfunc::max {*}$spares]]
puts [format "other sinks %d: arrival min %.3f mean %.3f max %.3f ns" [llength $others] \
  [tcl::mathfunc::min {*}$others] [expr {[tcl::mathop::+ {*}$others] / [llength $others]}] [tcl::mathfunc::max {*}$others]]
puts [format "skew over every sink: %.3f ns" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
set window [expr {[tcl::mathfunc::min {*}$others] + 0.6}]
set inside [llength [lmap arrival $spares {expr {$arrival <= $window ? 1 : [continue]}}]]
puts [format "spare flip-flops within 0.6 ns of the earliest other sink: %d of %d" $inside [llength $spares]]

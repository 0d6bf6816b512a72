define_corners $::env(CORNER)
foreach liberty $::env(LIBERTY) {
  read_liberty -corner $::env(CORNER) $liberty
}
read_db $::env(TREE_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -h_resistance 3.42e-4 -h_capacitance 1.07e-4 -v_resistance 3.16e-4 -v_capacitance 2.08e-4
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ns { value } {
  return [string map {-0.000 0.000} [format %.3f $value]]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# core_clk sinks by group, the front-end registers apart
set groups [dict create front_end {} tree {}]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] != "core_clk" } {
    continue
  }
  set name [get_full_name $pin]
  set side [expr {$::env(CHECK) eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]
  set group [expr {[regexp {^g_pad\[\d\]\.u_pad_channel\.(sample|dac_code)\[} $name] ? "front_end" : "tree"}]
  dict lappend groups $group [get_property $pin $side]
}

set report [open $::env(OUTPUT) a]
puts $report "$::env(CHECK), $::env(MODE) mode, $::env(CORNER) corner, parasitics estimated from placement"
dict for {group values} $groups {
  if { [llength $values] == 0 } {
    error "no $group sinks on core_clk"
  }
  puts $report [format "  %-10s %5d sinks  min %s  mean %s  max %s ns" $group [llength $values] \
    [ns [tcl::mathfunc::min {*}$values]] [ns [mean [dict get $groups $group]]] [ns [tcl::mathfunc::max {*}$values]]]
}
set lead [expr {[mean [dict get $groups tree]] - [mean [dict get $groups front_end]]}]
puts $report "  front-end lead on the tree's mean [ns $lead] ns"

# worst DAC output and ADC input
set delay [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
foreach {label ports direction} [list dac_baseline [get_ports dac_baseline*] -to adc_sample [get_ports adc_sample*] -from] {
  set path_end [lindex [find_timing_paths $direction $ports -path_delay $delay] 0]
  if { $path_end == "" || [$path_end is_unconstrained] } {
    error "no $delay path at $label"
  }
  puts $report [format "  %-12s worst %s slack %s ns" $label $::env(CHECK) [ns [expr {[$path_end slack] * 1e9}]]]
}
puts $report ""
close $report

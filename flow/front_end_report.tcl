foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)

# The constraints set the port loads, which the timer takes up only with the parasitics read again.
read_spef $::env(FINAL_SPEF)

proc ns { seconds } {
  return [string map {-0.000 0.000} [format %.3f [expr {$seconds * 1e9}]]]
}

# latency of the register's clock pin, late or early
proc clock_latency { instance side } {
  set pin [get_pins -quiet -of_objects $instance -filter "is_register_clock==1"]
  if { [llength $pin] != 1 } {
    error "no clock pin on [get_full_name $instance]"
  }
  set arrivals {}
  set paths [[lindex [[lindex $pin 0] vertices] 0] path_iterator rise $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ core_clk \^ } [$path tag]] } {
      lappend arrivals [$path arrival]
    }
  }
  $paths finish
  if { [llength $arrivals] == 0 } {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$arrivals]
}

set rows {}
foreach delay {max min} {
  foreach port [concat [get_ports adc_sample*] [get_ports dac_baseline*]] {
    set name [get_full_name $port]
    set output [string match dac_* $name]
    set path_end [lindex [find_timing_paths [expr {$output ? "-to" : "-from"}] $port -path_delay $delay] 0]
    if { $path_end == "" || [$path_end is_unconstrained] } {
      error "no $delay path [expr {$output ? "to" : "from"}] $name"
    }
    if { $output } {
      set instance [[[[$path_end path] start_path] pin] instance]
      set budget [expr {$delay == "max" ? [$path_end margin] : -[$path_end margin]}]
      set latency [clock_latency $instance $delay]
    } else {
      set instance [[$path_end pin] instance]
      set budget [[[$path_end path] start_path] arrival]
      set latency [$path_end target_clk_delay]
    }
    dict lappend rows $delay [list $name [get_full_name $instance] [ns $budget] [ns [$path_end data_arrival_time]] \
      [ns $latency] [ns [$path_end slack]]]
  }
}

source [file join [file dirname [info script]] .. scripts shown_path.tcl]
set report [open $::env(OUTPUT) a]
puts $report "front-end interface, $::env(CORNER) corner"
puts $report "libraries: [join [lmap liberty $::env(LIBERTY) { file tail $liberty }] {, }]"
puts $report "database: [shown_path $::env(FINAL_ODB)]"
puts $report "parasitics: [shown_path $::env(FINAL_SPEF)], extracted from the routing"
puts $report "constraints: [shown_path $::env(SDC_SOURCE)]"
puts $report "Times are in ns from the core_clk edge at the block's pin. The budget is the external delay,"
puts $report "the arrival is at the register's D pin for adc_sample and at the pin for dac_baseline, and the"
puts $report "latency is that of the capturing or launching register's clock pin."
foreach {delay check} {max setup min hold} {
  puts $report ""
  puts $report "$check, $::env(CORNER) corner"
  puts $report [format "%-17s %-52s %8s %8s %8s %8s" bit register budget arrival latency slack]
  foreach row [lsort -dictionary -index 0 [dict get $rows $delay]] {
    puts $report [format "%-17s %-52s %8s %8s %8s %8s" {*}$row]
  }
}
puts $report ""
close $report

# worst path each way and check, in full
set adc [get_ports adc_sample*]
set dac [get_ports dac_baseline*]
foreach delay {max min} {
  report_checks -from $adc -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(OUTPUT)
  report_checks -to $dac -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(OUTPUT)
}

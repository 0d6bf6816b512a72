source [file join [file dirname [info script]] spare_clock_pins.tcl]

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(PLACED_ODB)
if { [info exists ::env(CASE)] } {
  source $::env(CASE)
}

puts "reading constraints"
read_sdc $::env(SDC_SOURCE)

puts "checking constraints"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks

# unclocked register pins
# The clock pins of unused spare flip-flops are tied low, so they are listed here and excepted
# from the timer's warning. Every other unclocked register pin is reported as the timer does.
set spares [unused_spare_clock_pins [ord::get_db_block]]
set excepted {}
set unclocked {}
foreach pin [unclocked_register_pins] {
  if { [dict exists $spares $pin] } {
    lappend excepted $pin
  } else {
    lappend unclocked $pin
  }
}
puts "unused spare flip-flop clock pins, tied low and excepted: [llength $excepted]"
foreach pin $excepted {
  puts "  $pin"
}
if { [llength $unclocked] > 0 } {
  puts "Warning: There are [llength $unclocked] unclocked register/latch pins that are no unused spare's."
  foreach pin $unclocked {
    puts "  $pin"
  }
  exit 1
}

foreach name {LIBERTY ODB SPEF ACTIVITY OUT} {
  if { ![info exists ::env($name)] } {
    puts "FAIL em_window: no $name given"
    exit 1
  }
}
foreach path [concat $::env(LIBERTY) [list $::env(ODB) $::env(SPEF)] [dict values $::env(ACTIVITY)]] {
  if { ![file isfile $path] } {
    puts "FAIL em_window: no $path"
    exit 1
  }
}

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

proc read_activity { path } {
  set stream [open $path]
  if { [gets $stream] ne "net\ttransitions_per_s\tduty" } {
    puts "FAIL em_window: no header in $path"
    exit 1
  }
  set activity [dict create]
  while { [gets $stream line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
         || ![string is double -strict [lindex $fields 2]] } {
      puts "FAIL em_window: unparsed line in $path: $line"
      exit 1
    }
    dict set activity [string map {\\ {}} [lindex $fields 0]] [lrange $fields 1 2]
  }
  close $stream
  return $activity
}

# every pin takes the activity of its net, every input port that of its own net
# The timer names a net without the escapes that the database keeps before brackets, so both
# sides are compared without them.
set pins {}
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if { $net ne "NULL" } {
    lappend pins $pin [string map {\\ {}} [get_full_name $net]]
  }
}
set ports {}
foreach port [get_ports *] {
  if { [get_property $port direction] eq "input" } {
    lappend ports $port [string map {\\ {}} [get_full_name $port]]
  }
}

set out [open $::env(OUT) w]
foreach {name path} $::env(ACTIVITY) {
  set activity [read_activity $path]
  foreach {pin net} $pins {
    if { ![dict exists $activity $net] } {
      puts "FAIL em_window: net $net of pin [get_full_name $pin] has no activity in $path"
      exit 1
    }
    sta::set_power_pin_activity $pin {*}[dict get $activity $net]
  }
  foreach {port net} $ports {
    if { ![dict exists $activity $net] } {
      puts "FAIL em_window: input port $net has no activity in $path"
      exit 1
    }
    sta::set_power_input_port_activity $port {*}[dict get $activity $net]
  }
  puts "activity $name"
  report_power
  puts $out "power $name [sta::design_power [sta::cmd_scene]]"
}
close $out

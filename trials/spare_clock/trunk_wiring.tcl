read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] .. .. flow clock_nets.tcl]
set block [ord::get_db_block]

# each trunk net with its rule, pins and every opcode and datum of its wire
set lines {}
dict for {net trunk} [clock_tree_nets] {
  if { !$trunk } {
    continue
  }
  set rule [$net getNonDefaultRule]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set signature {}
  set wire [$net getWire]
  if { $wire != "NULL" } {
    for { set index 0 } { $index < [$wire length] } { incr index } {
      lappend signature [$wire getOpcode $index] [$wire getData $index]
    }
  }
  lappend lines [list [$net getName] [expr {$rule == "NULL" ? "none" : [$rule getName]}] [lsort $pins] $signature]
}
set lines [lsort -index 0 $lines]
set handle [open $::env(OUT) w]
puts $handle [join $lines "\n"]
close $handle
puts "trunk wiring: [llength $lines] trunk nets written to $::env(OUT)"

# against the base's trunk wiring
if { ![info exists ::env(BASE_WIRING)] } {
  exit 0
}
set handle [open $::env(BASE_WIRING)]
set base {}
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
  dict set base [lindex $line 0] $line
}
close $handle
if { [dict size $base] == 0 } {
  puts "FAIL trunk comparison: no trunk net in $::env(BASE_WIRING)"
  exit 1
}
set differences 0
foreach line $lines {
  set name [lindex $line 0]
  if { ![dict exists $base $name] } {
    puts "FAIL $name: a trunk net here, not in the base"
    incr differences
  } elseif { [dict get $base $name] ne $line } {
    foreach field {rule pins wiring} index {1 2 3} {
      if { [lindex [dict get $base $name] $index] ne [lindex $line $index] } {
        puts "FAIL $name: $field differs from the base"
      }
    }
    incr differences
  }
  dict unset base $name
}
foreach name [dict keys $base] {
  puts "FAIL $name: a trunk net in the base, not here"
  incr differences
}
if { $differences > 0 } {
  puts "FAIL trunk comparison: $differences of [llength $lines] trunk nets differ from the base"
  exit 1
}
puts "PASS trunk comparison: [llength $lines] trunk nets with the base's rule, pins and wiring"

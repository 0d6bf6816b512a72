proc give_up { detail } {
  puts "FAIL pad_channels: $detail"
  exit 1
}

foreach variable {GROUPS CORNER LIBERTY FINAL_ODB FINAL_SPEF SDC_SOURCE OUTPUT} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    give_up "$variable is not set"
  }
}
if { $::env(CORNER) ni {slow fast} } {
  give_up "CORNER is $::env(CORNER), not slow or fast"
}

# pad groups
# Each line is a pad, the prefix of its channel's instances, then the input register, port and first
# and last bit, and the same for the outputs.
if { ![file readable $::env(GROUPS)] } {
  give_up "cannot read $::env(GROUPS)"
}
set groups {}
set number 0
set table [open $::env(GROUPS)]
while { [gets $table line] >= 0 } {
  incr number
  if { [string trim $line] eq "" } {
    continue
  }
  set bus {([a-z_]+) ([a-z_]+) ([0-9]+) ([0-9]+)}
  if { ![regexp "^(\[a-z_0-9\]+) (\\S+\\.) $bus $bus\$" $line -> name prefix \
      input_register input_port input_first input_last output_register output_port output_first output_last]
    || $input_first > $input_last || $output_first > $output_last } {
    give_up "$::env(GROUPS) line $number is not a pad line: $line"
  }
  dict set groups $name [list $prefix $input_register $input_port $input_first $input_last \
    $output_register $output_port $output_first $output_last]
}
close $table
if { [dict size $groups] == 0 } {
  give_up "$::env(GROUPS) holds no pad"
}

# design at the corner
foreach file [concat $::env(LIBERTY) [list $::env(FINAL_ODB) $::env(FINAL_SPEF) $::env(SDC_SOURCE)]] {
  if { ![file readable $file] } {
    give_up "cannot read $file"
  }
}
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)

# The constraints set the port loads, which the timer takes up only with the parasitics read again.
read_spef $::env(FINAL_SPEF)

# the constraints' own variables are global, so these are set after them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(OUTPUT) a]
source [file join [file dirname [info script]] shown_path.tcl]

proc centre { instance } {
  global dbu
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# value below which the fraction of the values lies, interpolated between ranks
proc percentile { values fraction } {
  set sorted [lsort -real $values]
  set position [expr {$fraction * ([llength $sorted] - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, [llength $sorted] - 1)}]
  set low_value [lindex $sorted $low]
  return [expr {$low_value + ($position - $low) * ([lindex $sorted $high] - $low_value)}]
}

proc bterm { group name } {
  global block
  set found [$block findBTerm $name]
  if { $found eq "NULL" || $found eq "" } {
    give_up "$group: no pin $name"
  }
  return $found
}

# The hold repair puts delay cells between an input pin and its port buffer, so the buffer is
# the first other cell along the pin net's single chain of cells.
proc port_buffer { group name net } {
  set cell ""
  for {set step 0} {$step < 8} {incr step} {
    set previous $cell
    set cells [lmap iterm [$net getITerms] { expr {[$iterm getInst] eq $previous ? [continue] : [$iterm getInst]} }]
    if { [llength $cells] != 1 } {
      give_up "$group: [llength $cells] cells on a net of $name, not a chain to one port buffer"
    }
    set cell [lindex $cells 0]
    if { ![string match sg13g2_dlygate* [[$cell getMaster] getName]] } {
      return $cell
    }
    set next ""
    foreach iterm [$cell getITerms] {
      if { [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
        set next [$iterm getNet]
      }
    }
    if { $next eq "" } {
      give_up "$group: delay cell [$cell getName] on $name has no other net"
    }
    set net $next
  }
  give_up "$group: no port buffer within eight cells of $name"
}

if { $::env(CORNER) eq "slow" } {
  puts $report "pad channels, final database: [shown_path $::env(FINAL_ODB)]"

  # the south band ends at the lowest macro
  set band_top ""
  foreach instance [$block getInsts] {
    if { [[$instance getMaster] isBlock] } {
      set bottom [expr {[[$instance getBBox] yMin] / double($dbu)}]
      if { $band_top eq "" || $bottom < $band_top } {
        set band_top $bottom
      }
    }
  }
  if { $band_top eq "" } {
    give_up "no macro in $::env(FINAL_ODB)"
  }

  # cells named in every channel: flip-flops, clock gates and the tie cells named after flip-flops
  set named {}
  foreach instance [$block getInsts] {
    set name [string map {\\ {}} [$instance getName]]
    dict for {group fields} $groups {
      if { [string first [lindex $fields 0] $name] == 0 } {
        dict lappend named $group $instance
      }
    }
  }

  puts $report ""
  puts $report "Front-end cells are the sample and DAC registers and the port buffer of each pin, which on an"
  puts $report "input follows the hold delay cells."
  puts $report "Other registers are the further cells named in the channel: flip-flops, clock gates and the tie"
  puts $report "cells named after flip-flops. Positions are cell centres in um and spans run from the 10th to"
  puts $report "the 90th percentile. North counts the other registers above the south band, which ends at the"
  puts $report "lowest macro, y = [format %.2f $band_top] um."
  puts $report [format "%-6s %-20s %5s %-18s %7s %7s %-16s %-12s %6s %7s" pad "pins x" cells "front-end x" "y max" \
    others "x span" "y span" north "y max"]
  dict for {group fields} $groups {
    lassign $fields prefix input_register input_port input_first input_last output_register output_port output_first output_last

    # pins and the cells on their nets
    set pins_x {}
    set front_end {}
    foreach {port first last} [list $input_port $input_first $input_last $output_port $output_first $output_last] {
      for {set bit $first} {$bit <= $last} {incr bit} {
        set pin [bterm $group "$port\[$bit\]"]
        set box [$pin getBBox]
        lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend front_end [port_buffer $group "$port\[$bit\]" [$pin getNet]]
      }
    }

    # front-end registers by name, the rest of the channel
    if { ![dict exists $named $group] } {
      give_up "$group: no cell named $prefix*"
    }
    set others {}
    set registers 0
    foreach instance [dict get $named $group] {
      set name [string map {\\ {}} [$instance getName]]
      if { [string first "$prefix$input_register\[" $name] == 0 || [string first "$prefix$output_register\[" $name] == 0 } {
        lappend front_end $instance
        incr registers
      } else {
        lappend others $instance
      }
    }
    set expected [expr {$input_last - $input_first + $output_last - $output_first + 2}]
    if { $registers != $expected } {
      give_up "$group: $registers front-end registers under $prefix, not $expected"
    }
    if { [llength $others] == 0 } {
      give_up "$group: no other register under $prefix"
    }

    set front_x [lmap instance $front_end { lindex [centre $instance] 0 }]
    set front_y [lmap instance $front_end { lindex [centre $instance] 1 }]
    set other_x [lmap instance $others { lindex [centre $instance] 0 }]
    set other_y [lmap instance $others { lindex [centre $instance] 1 }]
    set north [lmap y $other_y { expr {$y > $band_top ? $y : [continue]} }]
    puts $report [format "%-6s %8.2f to %8.2f %5d %7.1f to %7.1f %7.1f %7d %6.0f to %6.0f %5.0f to %5.0f %6d %7s" $group \
      [tcl::mathfunc::min {*}$pins_x] [tcl::mathfunc::max {*}$pins_x] [llength $front_end] \
      [tcl::mathfunc::min {*}$front_x] [tcl::mathfunc::max {*}$front_x] [tcl::mathfunc::max {*}$front_y] \
      [llength $others] [percentile $other_x 0.1] [percentile $other_x 0.9] [percentile $other_y 0.1] \
      [percentile $other_y 0.9] [llength $north] \
      [expr {[llength $north] ? [format %.1f [tcl::mathfunc::max {*}$north]] : "-"}]]
  }
}

# driver of every input
# The constraints drive every input through an sg13g2_buf_4, whose delay into the pin net is the
# arrival at the pin net's loads less the arrival at the port, at the latest load for each edge.
set side [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
worst_slack -$side
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set delays {}
set unloaded {}
set untimed {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  set pin [bterm inputs $name]
  set loads [lmap iterm [[$pin getNet] getITerms] { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  if { [llength $loads] == 0 } {
    lappend unloaded $name
    continue
  }
  set edges {}
  foreach edge {rise fall} {
    set start [get_property [sta::get_port_pin $port] arrival_${side}_$edge]
    if { ![string is double -strict $start] || abs($start) > 1e6 } {
      continue
    }
    set arrivals [lmap load $loads { get_property $load arrival_${side}_$edge }]
    if { [lsearch -not -regexp $arrivals {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0 } {
      continue
    }
    lappend edges [expr {([tcl::mathfunc::max {*}$arrivals] - $start) * 1000}]
  }
  if { [llength $edges] != 2 } {
    lappend untimed $name
  } else {
    dict set delays $name $edges
  }
}
if { [dict size $delays] == 0 } {
  give_up "no input has a $side arrival at the $::env(CORNER) corner"
}

puts $report ""
puts $report "input drivers, $::env(CORNER) corner, $side arrivals, libraries: [join [lmap liberty $::env(LIBERTY) { file tail $liberty }] {, }]"
puts $report "Delay in ps of the driving cell into the pin net, clock ports left out."
puts $report [format "%-16s %6s %6s" port rise fall]
set largest ""
set largest_delay 0
foreach name [lsort -dictionary [dict keys $delays]] {
  lassign [dict get $delays $name] rise fall
  puts $report [format "%-16s %6.1f %6.1f" $name $rise $fall]
  if { max($rise, $fall) > $largest_delay } {
    set largest $name
    set largest_delay [expr {max($rise, $fall)}]
  }
}
puts $report [format "largest: %s, %.1f ps, of %d inputs" $largest $largest_delay [dict size $delays]]
if { [llength $unloaded] } {
  puts $report "no cell on the pin net: [join $unloaded {, }]"
}
if { [llength $untimed] } {
  puts $report "without a $side arrival: [join $untimed {, }]"
}
close $report

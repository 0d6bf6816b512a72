set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set clock core_clk
set insertion_limit 2.7
set skew_limit 0.6
source $project/scripts/spare_clock_pins.tcl

# slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if { [info exists ::env(CASE)] } {
  source $::env(CASE)
}

# parasitics
# OpenRCX leaves the timer unannotated until its SPEF is read back, and the SPEF reader takes
# a node of a net for a pin of the instance of the same name, as the scan enable trees and
# some clock branches are named, so such nets are renamed in this session first.
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  foreach net [$block getNets] {
    if { [$block findInst [$net getName]] != "NULL" } {
      $net rename "[$net getName]_net"
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile spef check_clock_tree.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# functional constraints with the grade, clocks propagated through the built tree
set ::clock_tree_built 1
read_sdc $project/constraints/loss_processor_func.sdc
set_propagated_clock [all_clocks]
source $project/scripts/report_derate.tcl

# sinks of the tree, found by tracing it from the clock port
# A clock gate passes the clock on to the registers behind it, which are the sinks. Its own
# clock pin is listed for the gating checks but is not a sink, so it counts in neither limit.
# Every other cell that is neither a register nor a macro passes the clock on too, so that a
# stray gate or mux on the tree is traced through rather than hiding the registers behind it.
set sinks {}
set data_pins {}
set nets [get_nets [[[$block findBTerm $clock] getNet] getName]]
set seen {}
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { [dict exists $seen [get_full_name $net]] } {
    continue
  }
  dict set seen [get_full_name $net] $net
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set name [get_full_name $inst]
    if { [$master isBlock] } {
      lappend sinks [list $pin macro]
      continue
    }
    if { [string match sg13g2_*lgcp* [$master getName]] } {
      lappend sinks [list $pin gate]
    } elseif { [$master isSequential] } {
      if { ![get_property $pin is_register_clock] } {
        lappend data_pins [get_full_name $pin]
      } elseif { [regexp {^g_pad\[\d+\]\.u_pad_channel\.(sample|dac_code)\[} $name] } {
        lappend sinks [list $pin front_end]
      } else {
        lappend sinks [list $pin register]
      }
      continue
    }
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if { $next != "NULL" } {
        lappend nets {*}$next
      }
    }
  }
}

# every net of the tree annotated
set failures {}
if { $routed } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] \n] {
    if { [string match " *" $line] } {
      dict set unannotated [string trim $line] 1
    }
  }
  # a leaf buffer left with no load by the reserved loads of the tree stage has no wire to extract
  set bare {}
  set unloaded 0
  dict for {name net} $seen {
    if { $name ne $clock && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 } {
      incr unloaded
      continue
    }
    set drivers [expr {$name eq $clock ? $clock : ""}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name $pin]
    }
    foreach driver $drivers {
      if { [dict exists $unannotated $driver] } {
        lappend bare $name
      }
    }
  }
  puts "tree nets with no load, so with no wire to extract: $unloaded"
  if { [llength $bare] > 0 } {
    lappend failures "[llength $bare] nets of the tree have no extracted parasitics: [lrange $bare 0 4]"
  }
}

# register clock pins reached by no clock, the tied clock pins of unused spares aside
set spares [unused_spare_clock_pins $block]
set excepted 0
set stopped {}
foreach pin [unclocked_register_pins] {
  if { [dict exists $spares $pin] } {
    incr excepted
  } else {
    lappend stopped $pin
  }
}

# insertion delay of the rising edge at every sink, late and derated
set latencies {}
set unclocked {}
foreach sink $sinks {
  lassign $sink pin kind
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e3 } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend latencies [list $arrival $kind [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
if { [llength $latencies] == 0 } {
  error "check_clock_tree: no sink of $clock has a clock arrival"
}

proc summary { label rows } {
  if { [llength $rows] == 0 } {
    puts [format "%-22s %6d" $label 0]
    return
  }
  set sum 0.0
  foreach row $rows {
    set sum [expr {$sum + [lindex $row 0]}]
  }
  puts [format "%-22s %6d %8.3f %8.3f %8.3f" $label [llength $rows] [lindex $rows 0 0] \
    [expr {$sum / [llength $rows]}] [lindex $rows end 0]]
}

puts ""
puts "$clock insertion delay at the slow corner, late and derated, parasitics $parasitics"
puts [format "%-22s %6s %8s %8s %8s" sinks count min mean max]
foreach {kind label} {register registers front_end "front-end registers" gate "clock gates" macro "SRAM clock pins"} {
  summary $label [lsearch -all -inline -index 1 $latencies $kind]
}
summary "all sinks" [lsearch -all -inline -not -index 1 $latencies gate]

puts ""
puts "SRAM clock pins"
foreach row [lsort -index 2 [lsearch -all -inline -index 1 $latencies macro]] {
  puts [format "  %-48s %8.3f" [lindex $row 2] [lindex $row 0]]
}
puts "front-end registers, by pad"
set groups {}
foreach row [lsearch -all -inline -index 1 $latencies front_end] {
  regexp {^g_pad\[(\d+)\]\.u_pad_channel\.(sample|dac_code)\[} [lindex $row 2] -> pad register
  dict lappend groups "pad $pad $register" $row
}
foreach group [lsort [dict keys $groups]] {
  set rows [dict get $groups $group]
  puts [format "  %-20s %3d registers %8.3f to %6.3f" $group [llength $rows] [lindex $rows 0 0] [lindex $rows end 0]]
}
puts "earliest and latest sinks"
foreach row [concat [lrange $latencies 0 2] [lrange $latencies end-2 end]] {
  puts [format "  %-72s %8.3f" [lindex $row 2] [lindex $row 0]]
}

# limits, over the register and SRAM clock pins
set ungated [lsearch -all -inline -not -index 1 $latencies gate]
set insertion [lindex $ungated end 0]
set skew [expr {$insertion - [lindex $ungated 0 0]}]
puts ""
puts [format "insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %d sinks" \
  $insertion $insertion_limit $skew $skew_limit [llength $ungated]]
puts "unused spare flip-flop clock pins, tied low and excepted: $excepted"
if { [llength $unclocked] > 0 } {
  lappend failures "[llength $unclocked] sinks have no clock arrival: [lrange $unclocked 0 4]"
}
if { [llength $stopped] > 0 } {
  lappend failures "[llength $stopped] register clock pins have no clock: [lrange $stopped 0 4]"
}
if { [llength $data_pins] > 0 } {
  lappend failures "the clock reaches [llength $data_pins] data pins: [lrange $data_pins 0 4]"
}
if { [llength [lsearch -all -index 1 $latencies macro]] != 8 } {
  lappend failures "[llength [lsearch -all -index 1 $latencies macro]] SRAM clock pins on the tree, not 8"
}
if { $insertion > $insertion_limit } {
  lappend failures [format "insertion delay %.3f ns over %.1f ns at %s" $insertion $insertion_limit [lindex $ungated end 2]]
}
if { $skew > $skew_limit } {
  lappend failures [format "skew %.3f ns over %.1f ns" $skew $skew_limit]
}
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  puts "FAIL check_clock_tree"
  exit 1
}
puts "PASS check_clock_tree"

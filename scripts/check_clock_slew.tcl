set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set limit 0.4

# one session for each corner and mode
# The grade picks its derates from the loaded libraries and a session holds one set of
# constraints, so every pair is timed in an openroad of its own and judged here.
if { ![info exists ::env(SLEW_CORNER)] } {
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set results {}
  set missed 0
  set not_run 0
  foreach corner {slow fast typical} {
    foreach mode {func shift} {
      set ::env(SLEW_CORNER) $corner
      set ::env(SLEW_MODE) $mode
      set status [catch {exec openroad -no_init -no_splash -exit -threads $threads [info script] 2>@1} output]
      set lines {}
      foreach line [split $output \n] {
        if { ![regexp {^(\[INFO|result |child process exited abnormally)} $line] } {
          lappend lines $line
        }
      }
      puts [join $lines \n]
      set result [lsearch -inline -regexp [split $output \n] "^result $corner $mode "]
      if { $status != 0 || $result eq "" } {
        incr not_run
        lappend results [list $corner $mode - - - "did not run"]
        continue
      }
      lassign $result - - - pins worst over
      set verdict [expr {$over == 0 ? "pass" : "fail"}]
      if { $over != 0 } {
        incr missed
      }
      lappend results [list $corner $mode $pins $worst $over $verdict]
    }
  }
  puts ""
  puts [format "%-8s %-6s %6s %9s %5s  %s" corner mode pins worst_ns over verdict]
  foreach row $results {
    puts [format "%-8s %-6s %6s %9s %5s  %s" {*}$row]
  }
  if { $missed > 0 || $not_run > 0 } {
    puts "FAIL check_clock_slew: $missed sessions with clock pins over $limit ns, $not_run sessions that did not run"
    exit 1
  }
  puts "PASS check_clock_slew"
  exit 0
}

# the grade's own loop sets corner, so the session's corner and mode are named apart
set session_corner $::env(SLEW_CORNER)
set session_mode $::env(SLEW_MODE)
set views [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
} $session_corner]
read_liberty $platform/lib/[lindex $views 0].lib
read_liberty $platform/lib/${sram}_[lindex $views 1].lib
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
  close [file tempfile spef check_clock_slew.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# constraints of the session's mode
set ::clock_tree_built 1
read_sdc $project/constraints/loss_processor_$session_mode.sdc
set_propagated_clock [all_clocks]

# every pin of every clock's tree, from its port to the register and macro clock pins
set pins {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set pins [get_full_name $source] $source
    lappend nets [get_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]]
  }
}
set seen {}
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { [dict exists $seen [get_full_name $net]] } {
    continue
  }
  dict set seen [get_full_name $net] $net
  foreach pin [get_pins -quiet -of_objects $net] {
    dict set pins [get_full_name $pin] $pin
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if { [$master isBlock] || ([$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]) } {
      continue
    }
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      dict set pins [get_full_name $output] $output
      if { $next != "NULL" } {
        lappend nets {*}$next
      }
    }
  }
}

# every net of the trees annotated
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
    if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
         && [llength [get_ports -quiet -of_objects $net]] == 0 } {
      incr unloaded
      continue
    }
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name $pin]
    }
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if { [get_full_name $source] eq $name } {
          lappend drivers $name
        }
      }
    }
    foreach driver $drivers {
      if { [dict exists $unannotated $driver] } {
        lappend bare $name
      }
    }
  }
  puts "tree nets with no load, so with no wire to extract: $unloaded"
  if { [llength $bare] > 0 } {
    error "check_clock_slew: [llength $bare] clock nets have no extracted parasitics: [lrange $bare 0 4]"
  }
}

# worst transition at each pin, rise or fall
set over {}
set worst 0.0
set worst_pin ""
set missing {}
dict for {name pin} $pins {
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] } {
    lappend missing $name
    continue
  }
  if { $slew > $worst } {
    set worst $slew
    set worst_pin $name
  }
  if { $slew > $limit } {
    lappend over [list $slew $name]
  }
}
if { [dict size $pins] == 0 || [llength $missing] > 0 } {
  error "check_clock_slew: [llength $missing] of [dict size $pins] clock pins have no slew: [lrange $missing 0 4]"
}

puts ""
puts [format "%s corner, %s mode, parasitics %s: %d clock pins, worst %.3f ns at %s" \
  $session_corner $session_mode $parasitics [dict size $pins] $worst $worst_pin]
foreach row [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "  over %.1f ns: %-64s %.3f" $limit [lindex $row 1] [lindex $row 0]]
}
if { [llength $over] > 10 } {
  puts "  and [expr {[llength $over] - 10}] more"
}
puts [format "result %s %s %d %.3f %d" $session_corner $session_mode [dict size $pins] $worst [llength $over]]

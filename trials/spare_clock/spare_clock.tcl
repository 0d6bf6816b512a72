read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set results $::env(CHANGE_RESULTS)
set reports $::env(CHANGE_REPORTS)

# islands, flip-flops and leaves
source [file join [file dirname [info script]] select.tcl]
set report [open $reports/spare_clock.rpt w]
puts $report [join $report_lines "\n"]
close $report

# clock pins to move
# A spare flip-flop's clock pin is on a tie net of its island. One that is already on a leaf, as in
# a base with clocked spares, is moved only if that leaf keeps another load, since a leaf that
# drives nothing would turn the trunk above it into a leaf and change the held trunk wiring.
foreach change $changes {
  lassign $change flop leaf
  set old [[$flop findITerm CLK] getNet]
  if { $old == "NULL" } {
    error "spare_clock: [$flop getName]/CLK is on no net"
  }
  if { [regexp {^spare_.+_tie[0-9]+_lo$} [$old getName]] } {
    continue
  }
  if { ![dict exists $tree $old] || [dict get $tree $old] || [loads $old] < 2 } {
    error "spare_clock: [$flop getName]/CLK is on [$old getName], neither a tie net nor a leaf with another load"
  }
}

# incremental global route with the layers and adjustments of the base route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# rewiring
# Tie nets are dont_touch, and the database refuses to change their pins until that is cleared.
set touched {}
set used {}
foreach change $changes {
  lassign $change flop leaf
  set clock_pin [$flop findITerm CLK]
  set old [$clock_pin getNet]
  set held {}
  foreach object [list $flop $old $leaf] {
    dict set held $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  $clock_pin disconnect
  $clock_pin connect $leaf
  dict for {object flag} $held {
    $object setDoNotTouch $flag
  }
  dict set touched $old 1
  dict set touched $leaf 1
  dict set used [$flop getName] 1
  puts "spare_clock: [$flop getName]/CLK from [$old getName] to [$leaf getName]"
}
foreach net [dict keys $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# trunks held as in the base route
proc wire_signature { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set signature {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
}

# The hook holds each trunk's wiring from the trunk route on a special net and disconnects its
# pins. The trunk nets' own wiring, which is that same route, is taken off meanwhile, so that the
# hook after routing restores it once.
source $::env(PROJECT_FLOW_DIR)/detail_route.tcl
set trunk_before {}
dict for {name pins} $::trunk_pins {
  set net [$block findNet $name]
  dict set trunk_before $name [wire_signature $net]
  odb::dbWire_destroy [$net getWire]
}

set drc_report $reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# antennas of the rewired nets, mended with diodes of the islands
# A diode goes beside the load farthest from the driver, from the nearest island whose diode is
# still on its tie net.
proc nearest_free_diode { net used } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [centre [$iterm getInst]]
    }
  }
  set far ""
  set far_distance -1
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [distance $driver [centre [$iterm getInst]]] > $far_distance } {
      set far [centre [$iterm getInst]]
      set far_distance [distance $driver $far]
    }
  }
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^spare_.*_diode[0-9]+$} [$inst getName]] || [dict exists $used [$inst getName]] } {
      continue
    }
    if { ![regexp {_tie[0-9]+_lo$} [[[$inst findITerm A] getNet] getName]] } {
      continue
    }
    set length [distance $far [centre $inst]]
    if { $best eq "" || $length < $best_distance } {
      set best $inst
      set best_distance $length
    }
  }
  return $best
}

for { set round 1 } { $round <= 2 } { incr round } {
  set violated {}
  foreach net [dict keys $touched] {
    if { [check_antennas -net [$net getName]] > 0 } {
      lappend violated $net
    }
  }
  if { [llength $violated] == 0 } {
    break
  }
  global_route -start_incremental
  foreach net $violated {
    set diode [nearest_free_diode $net $used]
    if { $diode eq "" } {
      error "spare_clock: no free spare diode for [$net getName]"
    }
    set tie [[$diode findITerm A] getNet]
    $diode setDoNotTouch 0
    $tie setDoNotTouch 0
    [$diode findITerm A] disconnect
    [$diode findITerm A] connect $net
    $diode setDoNotTouch 1
    $tie setDoNotTouch 1
    dict set used [$diode getName] 1
    dict set touched $tie 1
    foreach rewired [list $net $tie] {
      if { [$rewired getWire] != "NULL" } {
        odb::dbWire_destroy [$rewired getWire]
      }
    }
    puts "spare_clock: antenna round $round, [$diode getName] on [$net getName]"
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

# route clean, trunks restored and equal to the base
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if { $violations > 0 } {
  error "spare_clock: $violations routing violations left, see $drc_report"
}
source $::env(PROJECT_FLOW_DIR)/detail_route_post.tcl
dict for {name signature} $trunk_before {
  if { [wire_signature [$block findNet $name]] ne $signature } {
    error "spare_clock: trunk $name differs from the base after routing"
  }
}
if { [check_antennas -report_file $reports/spare_clock_antennas.log] > 0 } {
  error "spare_clock: antenna violations left, see $reports/spare_clock_antennas.log"
}
puts "spare_clock: [dict size $used] spare cells used, [dict size $touched] nets rerouted, [dict size $trunk_before] trunk nets equal to the base"

# fill stage
# The base's filler and decap cells stay where they are and the flow draws no metal fill, so the
# routed database is the variant's fill stage.
set list [open $results/spares_used.txt w]
puts $list [join [lsort [dict keys $used]] "\n"]
close $list

write_db $results/6_1_fill.odb

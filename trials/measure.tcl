foreach name {CHECK_ODB FLOW_SDC LIBERTY CTS_LOG PROJECT_FLOW_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "Error: measure: $name is not set"
    exit 1
  }
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# slack after the tree stage's repair, as its log reports it
set handle [open $::env(CTS_LOG)]
set log [read $handle]
close $handle
foreach {side label} {max setup min hold} {
  set found [regexp -all -inline -line "^worst slack $side (\\S+)$" $log]
  if { [llength $found] == 0 } {
    puts "Error: measure: no worst $label slack in $::env(CTS_LOG)"
    exit 1
  }
  puts "FIGURE worst_${label}_slack_ns [lindex $found end]"
}

# cells
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master getType] eq "CORE" } {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "FIGURE standard_cells $cells"
puts [format "FIGURE standard_cell_area_um2 %.0f" $cell_area]
puts [format "FIGURE utilization_percent %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# clock tree cells and wire
# The wire is the rectilinear spanning length over the pin centres of every clock net, which
# is close to the Steiner length that the parasitics are estimated from.
source $::env(PROJECT_FLOW_DIR)/clock_nets.tcl
proc pin_point { term } {
  set box [$term getBBox]
  return [list [expr {[$box xCenter] / $::dbu}] [expr {[$box yCenter] / $::dbu}]]
}
proc spanning_length { points } {
  set length 0.0
  set tree [list [lindex $points 0]]
  set rest [lrange $points 1 end]
  while { [llength $rest] > 0 } {
    set best 1e12
    set best_index 0
    set index 0
    foreach point $rest {
      foreach node $tree {
        set distance [expr {abs([lindex $point 0] - [lindex $node 0]) + abs([lindex $point 1] - [lindex $node 1])}]
        if { $distance < $best } {
          set best $distance
          set best_index $index
        }
      }
      incr index
    }
    lappend tree [lindex $rest $best_index]
    set rest [lreplace $rest $best_index $best_index]
    set length [expr {$length + $best}]
  }
  return $length
}
set clock_cells {}
set wire 0.0
set most_loads 0
set over_limit 0
set leaf_nets 0
dict for {net trunk} [clock_tree_nets] {
  set points {}
  set loads 0
  foreach bterm [$net getBTerms] {
    lappend points [pin_point $bterm]
  }
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      if { [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] } {
        dict set clock_cells [[$iterm getInst] getName] [$master getName]
      }
    } else {
      incr loads
      if { [regexp {^sg13g2_(buf|inv)} [$master getName]] && ![dict exists $clock_cells [[$iterm getInst] getName]] } {
        set output_loaded 0
        foreach other [[$iterm getInst] getITerms] {
          if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
            set output_loaded 1
          }
        }
        if { !$output_loaded } {
          dict set clock_cells [[$iterm getInst] getName] [$master getName]
        }
      }
    }
  }
  if { !$trunk } {
    incr leaf_nets
  }
  set most_loads [expr {max($most_loads, $loads)}]
  if { $loads > 8 } {
    incr over_limit
  }
  if { [llength $points] > 1 } {
    set wire [expr {$wire + [spanning_length $points]}]
  }
}
set buffers 0
set inverters 0
set delays 0
foreach {name master} $clock_cells {
  switch -glob $master {
    sg13g2_inv* { incr inverters }
    sg13g2_dlygate* { incr delays }
    default { incr buffers }
  }
}
puts "FIGURE clock_nets [dict size [clock_tree_nets]]"
puts "FIGURE clock_leaf_nets $leaf_nets"
puts "FIGURE clock_buffers $buffers"
puts "FIGURE clock_inverters $inverters"
puts "FIGURE clock_delay_cells $delays"
puts [format "FIGURE clock_wire_um %.0f" $wire]
puts "FIGURE clock_net_most_loads $most_loads"
puts "FIGURE clock_nets_over_8_loads $over_limit"

# insertion delay and skew at the slow corner, over every core_clk sink
# Clock gates are no sinks of the tree, so their pins are left out.
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(FLOW_SDC)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set handle [open $::env(PROJECT_FLOW_DIR)/clock_prepare.tcl]
set clock_rc [regexp -all -inline -line {^set_wire_rc -clock .*$} [read $handle]]
close $handle
if { [llength $clock_rc] != 1 } {
  puts "Error: measure: no single clock wire setting in clock_prepare.tcl"
  exit 1
}
eval [lindex $clock_rc 0]
estimate_parasitics -placement
set latencies {}
foreach pin [all_registers -clock_pins] {
  if { [string match *lgcp* [get_property [$pin instance] ref_name]] } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk" } {
    continue
  }
  lappend latencies [get_property $pin arrival_max_rise]
}
if { [llength $latencies] == 0 } {
  puts "Error: measure: no core_clk sinks"
  exit 1
}
set earliest [tcl::mathfunc::min {*}$latencies]
set latest [tcl::mathfunc::max {*}$latencies]
puts "FIGURE core_clk_sinks [llength $latencies]"
puts [format "FIGURE insertion_delay_min_ns %.3f" $earliest]
puts [format "FIGURE insertion_delay_mean_ns %.3f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
puts [format "FIGURE insertion_delay_max_ns %.3f" $latest]
puts [format "FIGURE skew_ns %.3f" [expr {$latest - $earliest}]]
puts "FIGURE unclocked_registers [llength [lsearch -all -inline [lmap pin [all_registers -clock_pins] {llength [get_property $pin clocks]}] 0]]"

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(FINAL_ODB)
read_sdc $::env(SDC)
read_spef $::env(FINAL_SPEF)
set_propagated_clock [all_clocks]

proc ns { seconds } {
  return [expr {$seconds * 1e9}]
}

set clock_port {}
foreach clock [all_clocks] {
  dict set clock_port [get_name $clock] [get_full_name [get_property $clock sources]]
}

proc keep_worst { key value {worst max} } {
  global figures
  if { ![dict exists $figures $key] || $value == [tcl::mathfunc::$worst $value [dict get $figures $key]] } {
    dict set figures $key $value
  }
}

proc read_lines { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return [split [string map [list "\\\n" " "] $text] "\n"]
}

# write_timing_model sets the derates aside while it times the block, so its model only gives
# the ports, their capacitance and the arcs that exist. Every figure is timed here with the
# grade's derates in force, before the model is written, and then put in its place.
set figures {}

# drivers at the pins
# The constraints drive every input through an sg13g2_buf_4, and the timer counts that buffer's
# delay into the pin net, in the data of each input and in the clock latency from each clock
# port. The chip's own driver takes its place, so the model counts from the pins: the buffer's
# delay is taken out of every figure, and the tables stay at the slew that it gives at the pin.
# Its delay is the arrival at a load of the pin net less the arrival at the port, taken for
# each load, side and edge before any path is walked.
proc pin_arrival { pin side rf } {
  set value [get_property $pin arrival_${side}_$rf]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    error "[get_full_name $pin] has no $side $rf arrival"
  }
  return $value
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
set drivers {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "$name has no net in the database"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set load [get_pins -quiet $load_name]
    if { [llength $load] != 1 } {
      error "$load_name, a load of $name, is not one pin to the timer"
    }
    # a port that is held by case analysis or never timed has no arrival, and no path uses it
    foreach side {min max} {
      foreach rf {rise fall} {
        if { ![catch { expr {[pin_arrival $load $side $rf] - [pin_arrival [sta::get_port_pin $port] $side $rf]} } delay] } {
          dict set drivers $name $load_name $side $rf $delay
        }
      }
    }
  }
}

# the driver's delay at the load that a path from the port passes, in ns
proc input_driver { name path side rf } {
  global drivers
  set pins [lmap pin [$path pins] { get_full_name $pin }]
  set at [lsearch -exact $pins $name]
  if { $at < 1 || ![dict exists $drivers $name [lindex $pins [expr {$at - 1}]] $side $rf] } {
    error "no load of $name on the path [lreverse $pins]"
  }
  return [dict get $drivers $name [lindex $pins [expr {$at - 1}]] $side $rf]
}

# the clock driver's delay, at the clock port's one load
proc clock_driver { port side rf } {
  global drivers
  if { ![dict exists $drivers $port] || [dict size [dict get $drivers $port]] != 1 } {
    error "the clock port $port does not drive exactly one timed pin"
  }
  set delays [lindex [dict values [dict get $drivers $port]] 0]
  if { ![dict exists $delays $side $rf] } {
    error "the clock port $port has no $side $rf arrival at its load"
  }
  return [dict get $delays $side $rf]
}

# ports budgeted without clock latency
# A set_max_delay or set_min_delay -ignore_clock_latency from a port leaves the capture clock
# latency out of the required time, so the arcs of that port leave it out as well and the top,
# budgeting the port the same way, finds the block's own slack.
set ignore_latency {}
foreach line [read_lines $::env(SDC)] {
  if { [regexp {^\s*set_(max|min)_delay .*-ignore_clock_latency} $line] } {
    set from ""
    regexp {\-from (.*?)(\-to |\-through |$)} $line -> from
    foreach {match pattern} [regexp -all -inline {get_ports (\{[^\}]*\}|[^\s\]]+)} $from] {
      set ports [get_ports [string trim $pattern "{}"]]
      if { ![llength $ports] } {
        error "no port matches $pattern in: $line"
      }
      foreach port $ports {
        dict set ignore_latency [get_full_name $port] 1
      }
    }
    if { [regexp {\-to .*get_ports} $line] } {
      error "a budget without clock latency ends at an output, which this model does not describe: $line"
    }
  }
}

# setup and hold of each input, the worst over its endpoints
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in [dict values $clock_port] } {
    continue
  }
  foreach rf {rise fall} {
    foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000000 \
        -endpoint_path_count 1] {
      if { [$path_end is_unconstrained] || [$path_end target_clk] == "NULL" } {
        continue
      }
      if { [[$path_end target_clk_edge] transition] != "^" } {
        error "$name is captured on a falling clock edge, which this model does not describe"
      }
      set related [dict get $clock_port [get_name [$path_end target_clk]]]
      set side [$path_end min_max]
      set capture_side [expr {$side == "max" ? "min" : "max"}]
      set data [expr {[ns [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]] \
        - [input_driver $name [$path_end path] $side $rf]}]
      set latency [expr {[ns [$path_end target_clk_delay]] - [clock_driver $related $capture_side rise]}]
      if { [dict exists $ignore_latency $name] } {
        if { ![$path_end is_path_delay] } {
          error "$name is budgeted without clock latency, but the timer ends its path at a plain check"
        }
        set latency 0.0
      }
      set margin [ns [$path_end margin]]
      if { [$path_end min_max] == "max" } {
        keep_worst [list $name $related setup_rising ${rf}_constraint] [expr {$data - $latency + $margin}]
      } else {
        keep_worst [list $name $related hold_rising ${rf}_constraint] [expr {$latency - $data + $margin}]
      }
    }
  }
}

# clock tree, the earliest and the latest register of each clock
dict for {clock port} $clock_port {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 6
  set report [sta::redirect_string_end]
  set edge ""
  foreach line [split $report "\n"] {
    regexp {^(rise|fall) -> } $line -> edge
    if { $edge != "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late] } {
      dict set figures [list $port "" min_clock_tree_path cell_$edge] [expr {$early - [clock_driver $port min $edge]}]
      dict set figures [list $port "" max_clock_tree_path cell_$edge] [expr {$late - [clock_driver $port max $edge]}]
      set edge ""
    }
  }
  foreach edge {rise fall} {
    if { ![dict exists $figures [list $port "" max_clock_tree_path cell_$edge]] } {
      error "no $edge latency for $clock in:\n$report"
    }
  }
}

# the timer's model
set skeleton $::env(OUTPUT).skeleton
write_timing_model -library_name loss_processor_$::env(CORNER) -cell_name loss_processor $skeleton

# loads of its clock-to-output tables
set file [open $skeleton]
set lines [split [read $file] "\n"]
close $file
if { ![regexp {time_unit *: *"1ns"} $lines] || ![regexp {capacitive_load_unit *\(1,pF\)} $lines] } {
  error "$skeleton is not in ns and pF"
}
set loads {}
set type ""
foreach line $lines {
  regexp {timing_type : (\w+);} $line -> type
  if { [regexp {^\s*index_1\("([^"]*)"\);} $line -> index] && $type == "rising_edge" } {
    lappend loads {*}[split [string map {" " ""} $index] ,]
  }
}

# pin capacitance
# An output pin is given no capacitance, because its clock-to-output tables already hold the
# block's own port wiring and are indexed by the load outside.
set scene [sta::cmd_scene]
set capacitances {}
foreach port [all_outputs] {
  dict set capacitances [get_full_name $port] 0.0
}
foreach port [all_inputs] {
  set net [[[sta::get_port_pin $port] term] net]
  dict set capacitances [get_full_name $port] [expr {1e12 * ([$net capacitance $scene max] \
    - [sta::port_ext_pin_cap $port max] - [sta::port_ext_wire_cap $port max])}]
}

# clock to output at each load
# The slow model serves setup at the top, so it holds the latest arrival at the port. The fast
# model serves hold, so it holds the earliest, on the early clock.
# A port load is taken up only when the parasitics are read again, so they are read at every load.
set arrival [expr {$::env(CORNER) == "fast" ? "min" : "max"}]
foreach load [lsort -real -unique $loads] {
  set_load -pin_load $load [all_outputs]
  read_spef $::env(FINAL_SPEF)
  sta::worst_slack_cmd $arrival
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $arrival]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp "^\\S+ \\S+ \[v^\]$arrival (\\S+) (\[v^\]) " [$path tag] -> clock edge] } {
          continue
        }
        if { $edge != "^" } {
          error "[get_full_name $port] is launched on a falling clock edge, which this model does not describe"
        }
        set key [list [get_full_name $port] [dict get $clock_port $clock] rising_edge]
        keep_worst [list {*}$key cell_$rf $load] [expr {[ns [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]] \
          - [clock_driver [dict get $clock_port $clock] $arrival rise]}] $arrival
        dict set figures [list {*}$key ${rf}_transition $load] [get_property $pin slew_${arrival}_$rf]
      }
      $paths finish
    }
  }
}

# the skeleton with the figures put in
set used {}
set output [open $::env(OUTPUT).part w]
puts $output "/* generated by flow/write_liberty.tcl from the routed block; do not edit */"
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set related ""
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set related ""
    set type ""
  } elseif { [regexp {^\s*(\w+)\(\w+\) \{} $line -> table] } {
    set index ""
  }
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  regexp {^\s*timing_type : (\w+);} $line -> type
  regexp {^\s*index_1\("([^"]*)"\);} $line -> index
  if { [regexp {^(\s*)capacitance\s*:\s*[-0-9.e]+;} $line -> indent] } {
    if { [dict exists $capacitances $pin] } {
      set line [format "%scapacitance : %.5f;" $indent [dict get $capacitances $pin]]
    } elseif { [[[ord::get_db_block] findBTerm $pin] getSigType] ni {POWER GROUND} } {
      error "the timer has no capacitance for $pin"
    }
  }
  if { [regexp {^(\s*)comment\s*:\s*"";} $line -> indent] } {
    set line "${indent}comment : \"timed with the derates of the grade in force, flow/write_liberty.tcl\";"
  }
  if { [regexp {^(\s*)values\("[^"]*"\);} $line -> indent] } {
    set values {}
    foreach load [expr {$index == "" ? [list ""] : [split [string map {" " ""} $index] ,]}] {
      set key [list $pin $related $type $table {*}$load]
      if { ![dict exists $figures $key] } {
        error "the timer has no figure for $key"
      }
      lappend values [format %.5f [dict get $figures $key]]
      dict set used [lrange $key 0 3] 1
    }
    set line "${indent}values(\"[join $values ,]\");"
  }
  puts $output $line
}
close $output

set missing {}
foreach key [dict keys $figures] {
  if { ![dict exists $used [lrange $key 0 3]] } {
    lappend missing [lrange $key 0 3]
  }
}
set missing [lsort -unique $missing]
if { [llength $missing] } {
  error "the model has no arc for [llength $missing] timed figures, such as [lrange $missing 0 4]"
}
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
file delete $skeleton

set project [file dirname [file dirname [file normalize [info script]]]]
set tolerance_relative 0.02
set tolerance_ns 0.010
set output_load 0.02

set failures 0
proc check { name ok detail } {
  global failures
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc give_up { detail } {
  puts "FAIL check_liberty: $detail"
  exit 1
}

# corner of the model, the slow one unless CORNER names another
set corners {
  slow {nom_voltage 1.08 nom_temperature 125.0 derates {0.95 0.95 1.113 1.05}}
  fast {nom_voltage 1.32 nom_temperature -40.0 derates {0.95 0.95 1.05 1.05}}
}
set model_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if { ![dict exists $corners $model_corner] } {
  give_up "CORNER is $model_corner, not one of [dict keys $corners]"
}

foreach variable {LIBERTY FINAL_ODB FINAL_SPEF MODEL} {
  if { ![info exists ::env($variable)] } {
    give_up "$variable is not set"
  }
}
set sdc_source [expr {[info exists ::env(SDC_SOURCE)] ? $::env(SDC_SOURCE) : "$project/constraints/loss_processor_func.sdc"}]
foreach file [list {*}$::env(LIBERTY) $::env(FINAL_ODB) $::env(FINAL_SPEF) $::env(MODEL) $sdc_source] {
  if { ![file readable $file] } {
    give_up "cannot read $file"
  }
}

# model
# pins: {pin {direction dir arcs {{related type table} {index values}}}}
set model {}
set file [open $::env(MODEL)]
set lines [split [read $file] "\n"]
close $file
set nesting {}
set number 0
set unparsed {}
set header {}
foreach line $lines {
  incr number
  set inside [lindex $nesting end]
  if { [regexp {^\s*$} $line] || [regexp {^\s*/\*.*\*/\s*$} $line] } {
    continue
  }
  if { [regexp {^\s*\}\s*$} $line] } {
    set nesting [lrange $nesting 0 end-1]
    continue
  }
  if { [regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> group argument] } {
    lappend nesting $group
    switch $group {
      pin {
        set pin [string trim $argument {"}]
        dict set model $pin direction ""
        dict set model $pin arcs {}
      }
      timing {
        set related ""
        set type ""
      }
      default {
        set table $group
        set index ""
      }
    }
    continue
  }
  if { [regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> name value] } {
    if { $inside == "pin" && $name == "direction" } {
      dict set model $pin direction $value
    } elseif { $inside == "timing" && $name == "related_pin" } {
      set related $value
    } elseif { $inside == "timing" && $name == "timing_type" } {
      set type $value
    } elseif { $inside == "library" && $name in {time_unit nom_voltage nom_temperature} } {
      dict set header $name $value
    }
    continue
  }
  if { [regexp {^\s*capacitive_load_unit\s*\(([^)]*)\)\s*;\s*$} $line -> value] } {
    dict set header capacitance $value
    continue
  }
  if { [regexp {^\s*index_1\s*\("([^"]*)"\)\s*;\s*$} $line -> text] } {
    set index [split [string map {" " ""} $text] ,]
    continue
  }
  if { [regexp {^\s*values\s*\("([^"]*)"\)\s*;\s*$} $line -> text] && [lindex $nesting end-1] == "timing" } {
    set values [split [string map {" " ""} $text] ,]
    set numbers [expr {[llength $index] == 0 ? 1 : [llength $index]}]
    if { [llength $values] != $numbers || [catch {foreach value $values { expr {double($value)} }}] } {
      lappend unparsed "line $number: $line"
      continue
    }
    dict set model $pin arcs [list $related $type $inside] [list $index $values]
    continue
  }
  if { [regexp {^\s*library_features\s*\(} $line] } {
    continue
  }
  lappend unparsed "line $number: $line"
}
if { [llength $nesting] != 0 } {
  lappend unparsed "braces do not balance"
}
set wanted [list time_unit 1ns capacitance 1,pF {*}[dict remove [dict get $corners $model_corner] derates]]
set found {}
dict for {name value} $wanted {
  lappend found "$name [expr {[dict exists $header $name] ? [string map {" " ""} [dict get $header $name]] : "missing"}]"
}
set header_ok [expr {$found == [lmap {name value} $wanted { list $name $value }]}]
if { [llength $unparsed] } {
  set detail "unparsed [join [lrange $unparsed 0 4] {; }]"
} elseif { !$header_ok } {
  set detail "the model has [join $found {, }], the $model_corner corner wants [join [lmap {name value} $wanted { list $name $value }] {, }]"
} else {
  set detail "[dict size $model] pins read from $::env(MODEL), [join $found {, }]"
}
check model [expr {[llength $unparsed] == 0 && $header_ok && [dict size $model] > 0}] $detail
if { $failures } {
  exit 1
}

# the routed block at the model's corner
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_source
set_propagated_clock [all_clocks]

# Every output is timed into the integration load. A port load is taken up only when the
# parasitics are read again.
set_load -pin_load $output_load [all_outputs]
read_spef $::env(FINAL_SPEF)

# grade
set derates [dict get $corners $model_corner derates]
set in_force [expr {[info exists ::grade_corner] ? [list $::grade_corner $::cell_early $::net_early $::cell_late $::net_late] : "none"}]
check derate [expr {$in_force == [list $model_corner {*}$derates]}] \
  "grade corner and derates (cell early, net early, cell late, net late) are $in_force, $model_corner wants $derates"

# ports
set block [ord::get_db_block]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if { ![dict exists $model $name] } {
    lappend wrong "$name is missing"
  } elseif { [$bterm getSigType] ni {POWER GROUND} && [dict get $model $name direction] != $direction } {
    lappend wrong "$name is [dict get $model $name direction], not $direction"
  }
}
foreach pin [dict keys $model] {
  if { [$block findBTerm $pin] == "NULL" } {
    lappend wrong "$pin is not a port of the block"
  }
}
check ports [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "[llength [$block getBTerms]] ports with their directions"}]

proc ns { seconds } {
  return [expr {$seconds * 1e9}]
}

set clock_port {}
foreach clock [all_clocks] {
  dict set clock_port [get_name $clock] [get_full_name [get_property $clock sources]]
}

# block timing: {pin related type table} -> ns
set timing {}
proc keep_worst { key value {worst max} } {
  global timing
  if { ![dict exists $timing $key] || $value == [tcl::mathfunc::$worst $value [dict get $timing $key]] } {
    dict set timing $key $value
  }
}

# inputs budgeted by a path delay without clock latency
set ignore_latency {}
set file [open $sdc_source]
set sdc_lines [split [string map [list "\\\n" " "] [read $file]] "\n"]
close $file
foreach line $sdc_lines {
  if { [regexp {^\s*set_(max|min)_delay .*-ignore_clock_latency} $line] } {
    set from ""
    regexp {\-from (.*?)(\-to |\-through |$)} $line -> from
    foreach {match pattern} [regexp -all -inline {get_ports (\{[^\}]*\}|[^\s\]]+)} $from] {
      foreach port [get_ports [string trim $pattern "{}"]] {
        dict set ignore_latency [get_full_name $port] 1
      }
    }
  }
}

# drivers at the pins
# The model counts from the pins, so the delay of the constraints' sg13g2_buf_4 into each pin net
# is taken out of the block's figures: for each input the latest of its loads on the late side
# and the earliest on the early side, less the arrival at the port.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set driver {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads {}
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  foreach side {min max} {
    foreach rf {rise fall} {
      set start [get_property [sta::get_port_pin $port] arrival_${side}_$rf]
      set arrivals [lmap load $loads { get_property $load arrival_${side}_$rf }]
      if { ![string is double -strict $start] || abs($start) > 1e6 || [llength $arrivals] == 0
           || [lsearch -not -regexp $arrivals {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0 } {
        continue
      }
      dict set driver $name $side $rf [expr {[tcl::mathfunc::$side {*}$arrivals] - $start}]
    }
  }
}
proc driver_delay { name side rf } {
  global driver
  if { ![dict exists $driver $name $side $rf] } {
    give_up "$name has no $side $rf arrival at its loads, so its driver cannot be taken out"
  }
  return [dict get $driver $name $side $rf]
}

# inputs: the worst setup and hold over the endpoints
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
      set edge [expr {[[$path_end target_clk_edge] transition] == "^" ? "rising" : "falling"}]
      set related [dict get $clock_port [get_name [$path_end target_clk]]]
      set side [$path_end min_max]
      set data [expr {[ns [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]] \
        - [driver_delay $name $side $rf]}]
      set clock_edge [expr {$edge == "rising" ? "rise" : "fall"}]
      set latency [expr {[dict exists $ignore_latency $name] ? 0.0 : [ns [$path_end target_clk_delay]]
        - [driver_delay $related [expr {$side == "max" ? "min" : "max"}] $clock_edge]}]
      set margin [ns [$path_end margin]]
      if { [$path_end min_max] == "max" } {
        keep_worst [list $name $related setup_$edge ${rf}_constraint] [expr {$data - $latency + $margin}]
      } else {
        keep_worst [list $name $related hold_$edge ${rf}_constraint] [expr {$latency - $data + $margin}]
      }
    }
  }
}

# outputs: the arrival at the port after the launching clock edge, and its slew, the latest at
# the slow corner and the earliest at the fast corner
set arrival [expr {$model_corner == "fast" ? "min" : "max"}]
sta::worst_slack_cmd $arrival
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf $arrival]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp "^\\S+ \\S+ \[v^\]$arrival (\\S+) (\[v^\]) " [$path tag] -> clock edge] } {
        set type [expr {$edge == "^" ? "rising_edge" : "falling_edge"}]
        set time [[sta::find_clock $clock] time [expr {$edge == "^" ? "rise" : "fall"}]]
        keep_worst [list [get_full_name $port] [dict get $clock_port $clock] $type cell_$rf] \
          [expr {[ns [expr {[$path arrival] - $time}]] \
            - [driver_delay [dict get $clock_port $clock] $arrival [expr {$edge == "^" ? "rise" : "fall"}]]}] $arrival
        dict set timing [list [get_full_name $port] [dict get $clock_port $clock] $type ${rf}_transition] \
          [get_property $pin slew_${arrival}_$rf]
      }
    }
    $paths finish
  }
}

# clock pins: the earliest and the latest register
dict for {clock port} $clock_port {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 6
  set report [sta::redirect_string_end]
  set edge ""
  foreach line [split $report "\n"] {
    regexp {^(rise|fall) -> } $line -> edge
    if { $edge != "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late] } {
      dict set timing [list $port "" min_clock_tree_path cell_$edge] [expr {$early - [driver_delay $port min $edge]}]
      dict set timing [list $port "" max_clock_tree_path cell_$edge] [expr {$late - [driver_delay $port max $edge]}]
      set edge ""
    }
  }
}

# comparison
proc model_value { index values load } {
  if { [llength $index] == 0 } {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 1}]
  set i 0
  while { $i < $last - 1 && $load > [lindex $index [expr {$i + 1}]] } {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x1 x2
  lassign [lrange $values $i [expr {$i + 1}]] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

proc group_of { type } {
  switch -glob $type {
    setup_* { return setup }
    hold_* { return hold }
    *_edge { return clock_to_output }
    *_clock_tree_path { return clock_tree }
    default { return other }
  }
}

set groups {setup hold clock_to_output clock_tree other}
foreach group $groups {
  dict set compared $group 0
  dict set errors $group {}
  dict set worst $group {0.0 ""}
}
dict for {key value} $timing {
  lassign $key pin related type table
  set group [group_of $type]
  dict incr compared $group
  if { ![dict exists $model $pin arcs [lrange $key 1 3]] } {
    dict lappend errors $group "$pin: no $type $table to $related in the model, the block gives [format %.3f $value] ns"
    continue
  }
  lassign [dict get $model $pin arcs [lrange $key 1 3]] index values
  set modelled [model_value $index $values $output_load]
  set deviation [expr {abs($modelled - $value)}]
  set allowed [expr {max($tolerance_ns, $tolerance_relative * abs($value))}]
  if { $deviation > $allowed } {
    dict lappend errors $group [format "%s: %s %s %.3f ns in the model, %.3f ns in the block" $pin $type $table $modelled $value]
  }
  if { $deviation > [lindex [dict get $worst $group] 0] } {
    dict set worst $group [list $deviation "$pin $type $table"]
  }
}
dict for {pin entry} $model {
  dict for {arc table} [dict get $entry arcs] {
    if { ![dict exists $timing [list $pin {*}$arc]] } {
      lassign $arc related type table
      dict lappend errors [group_of $type] "$pin: $type $table to $related is in the model, but the block has no such path"
    }
  }
}

puts [format "tolerance: the larger of %.0f%% and %.0f ps, outputs loaded with %.3f pF" \
  [expr {100 * $tolerance_relative}] [expr {1000 * $tolerance_ns}] $output_load]
foreach group $groups {
  set count [llength [dict get $errors $group]]
  lassign [dict get $worst $group] deviation where
  if { $group == "other" && $count == 0 && [dict get $compared $group] == 0 } {
    continue
  }
  check $group [expr {$count == 0 && ($group == "other" || [dict get $compared $group] > 0)}] \
    [format "%d arcs of the block, %d wrong, largest difference %.1f ps (%s)%s" [dict get $compared $group] $count \
      [expr {1000 * $deviation}] $where [expr {$count ? ": [join [lrange [dict get $errors $group] 0 4] {; }]" : ""}]]
}

if { $failures } {
  puts "FAIL check_liberty: $failures items"
  exit 1
}
puts "PASS check_liberty"

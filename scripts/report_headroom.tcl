proc give_up { detail } {
  puts "FAIL headroom: $detail"
  exit 1
}

foreach variable {CLASSES CORNER LIBERTY FINAL_ODB FINAL_SPEF SDC_SOURCE OUTPUT} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    give_up "$variable is not set"
  }
}
if { $::env(CORNER) ni {slow fast} } {
  give_up "CORNER is $::env(CORNER), not slow or fast"
}

# class table
# Each line is a class name, the derivation of its shortest period, a start and an end, and on the
# first line of a class its label. A start or end is any, clock:NAME, pins:PATTERN or ports:PATTERN.
if { ![file readable $::env(CLASSES)] } {
  give_up "cannot read $::env(CLASSES)"
}
set classes {}
set labels {}
set derivations {}
set number 0
set table [open $::env(CLASSES)]
while { [gets $table line] >= 0 } {
  incr number
  if { [string trim $line] eq "" } {
    continue
  }
  set point {(any|clock:\S+|pins:\S+|ports:\S+)}
  if { ![regexp "^(\[a-z_\]+) (cycle|fixed|scaled|bound) ${point} ${point}(?: (\\S.*))?\$" $line -> name derivation from to label] } {
    give_up "$::env(CLASSES) line $number is not a class line: $line"
  }
  if { $from eq "any" && $to eq "any" } {
    give_up "$::env(CLASSES) line $number has neither a start nor an end"
  }
  if { ![dict exists $classes $name] } {
    if { $label eq "" } {
      give_up "$::env(CLASSES) line $number starts class $name without a label"
    }
    dict set labels $name $label
    dict set derivations $name $derivation
  } elseif { [dict get $derivations $name] ne $derivation } {
    give_up "$::env(CLASSES) line $number gives class $name a second derivation, $derivation"
  }
  dict lappend classes $name [list $number $from $to]
}
close $table
if { [dict size $classes] == 0 } {
  give_up "$::env(CLASSES) holds no class"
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
set period [get_property [get_clocks core_clk] period]
set hold [expr {$::env(CORNER) eq "fast"}]

proc objects { name number point } {
  if { $point eq "any" } {
    return {}
  }
  regexp {^(clock|pins|ports):(.*)$} $point -> kind pattern
  switch $kind {
    clock { set found [get_clocks -quiet $pattern] }
    pins { set found [get_pins -quiet $pattern] }
    ports { set found [get_ports -quiet $pattern] }
  }
  if { [llength $found] == 0 } {
    give_up "class $name, line $number: nothing matches $point"
  }
  return $found
}

# external delay of a port path, at its output or at its input
proc external_delay { path_end } {
  if { [$path_end is_output_delay] } {
    return [$path_end margin]
  }
  return [[[$path_end path] start_path] arrival]
}

proc starts_at_port { path_end } {
  return [[[[$path_end path] start_path] pin] is_top_level_port]
}

# whether a path is timed as its class's derivation assumes
proc of_kind { path_end derivation } {
  global period
  switch $derivation {
    cycle {
      return [expr {[$path_end is_check] && ![$path_end is_path_delay] && [get_name [$path_end target_clk]] eq "core_clk"
        && ![starts_at_port $path_end]}]
    }
    fixed - scaled {
      return [expr {([$path_end is_output_delay] || [starts_at_port $path_end])
        && [get_name [$path_end target_clk]] eq "core_clk"}]
    }
    bound {
      set bound [expr {([$path_end data_required_time] + [$path_end margin]) * 1e9}]
      return [expr {[$path_end is_path_delay] && abs($bound - $period) < 0.001}]
    }
  }
}

proc path_text { path_end } {
  return "[get_full_name [[[$path_end path] start_path] pin]] to [get_full_name [$path_end pin]]"
}

# slack, whether timed as the derivation assumes, external delay and path of the worst paths of a
# class line, read at once because the timer frees its paths at the next search
proc worst_paths { name line derivation delay } {
  lassign $line number from to
  set arguments [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set starts [objects $name $number $from]
  if { [llength $starts] } {
    lappend arguments -from $starts
  }
  set ends [objects $name $number $to]
  if { [llength $ends] } {
    lappend arguments -to $ends
  }
  set found {}
  foreach path_end [find_timing_paths {*}$arguments] {
    if { [$path_end is_unconstrained] } {
      continue
    }
    set external 0
    if { [$path_end is_output_delay] || [starts_at_port $path_end] } {
      set external [expr {[external_delay $path_end] * 1e9}]
    }
    lappend found [list [expr {[$path_end slack] * 1e9}] [of_kind $path_end $derivation] $external [path_text $path_end]]
  }
  return $found
}

source [file join [file dirname [info script]] shown_path.tcl]
set report [open $::env(OUTPUT) a]
if { !$hold } {
  puts $report "frequency headroom, func mode, core_clk at [format %.3f $period] ns"
  puts $report "libraries: [join [lmap liberty $::env(LIBERTY) { file tail $liberty }] {, }]"
  puts $report "database: [shown_path $::env(FINAL_ODB)]"
  puts $report "parasitics: [shown_path $::env(FINAL_SPEF)], extracted from the routing"
  puts $report "constraints: [shown_path $::env(SDC_SOURCE)], with the grade's derates and clock uncertainty"
  puts $report "classes: [shown_path $::env(CLASSES)]"
  puts $report ""
  puts $report "The shortest period P' of a class follows from its worst setup slack S at P = [format %.3f $period] ns:"
  puts $report "  cycle   one core_clk cycle between registers, P' = P - S"
  puts $report "  fixed   port with an external delay fixed in ns, P' = P - S"
  puts $report "  scaled  port with an external delay d that is a fixed share of the period, P' = P - S * P / (P - d)"
  puts $report "  bound   crossing bounded by a maximum delay of one core_clk period, P' = P - S"
  puts $report ""
  puts $report "setup, slow corner"
  puts $report [format "%-24s %-25s %8s %8s %8s  %s" class label slack period derive "worst path"]
} else {
  puts $report ""
  puts $report "hold, fast corner, libraries: [join [lmap liberty $::env(LIBERTY) { file tail $liberty }] {, }]"
  puts $report "Hold slack does not depend on the period."
  puts $report [format "%-24s %-25s %8s  %s" class label slack "worst path"]
}

# worst path of each class
set fixed_readings {}
dict for {name lines} $classes {
  set derivation [dict get $derivations $name]
  set worst ""
  set other ""
  foreach line $lines {
    set found [worst_paths $name $line $derivation [expr {$hold ? "min" : "max"}]]
    if { !$hold && [llength $found] == 0 } {
      give_up "class $name, line [lindex $line 0]: no constrained path"
    }
    foreach path $found {
      lassign $path slack timed
      if { $hold || $timed } {
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst $path
        }
      } elseif { $other eq "" || $slack < [lindex $other 0] } {
        set other $path
      }
    }
  }

  if { $hold } {
    if { $worst eq "" } {
      puts $report [format "%-24s %-25s %8s  %s" $name [dict get $labels $name] none "no hold check"]
    } else {
      puts $report [format "%-24s %-25s %8.3f  %s" $name [dict get $labels $name] [lindex $worst 0] [lindex $worst 3]]
    }
    continue
  }

  if { $worst eq "" } {
    give_up "class $name: no path is timed as $derivation assumes, such as [lindex $other 3]"
  }
  if { $other ne "" && [lindex $other 0] < [lindex $worst 0] } {
    give_up "class $name: [lindex $other 3] is not timed as $derivation assumes and is worse, [format %.3f [lindex $other 0]] ns"
  }
  lassign $worst slack timed delay text
  if { $derivation eq "scaled" } {
    set shortest [expr {$period - $slack * $period / ($period - $delay)}]
    set derive "d=[format %.3f $delay]"
    lappend fixed_readings [format "  %s %.3f ns" $name [expr {$period - $slack}]]
  } else {
    set shortest [expr {$period - $slack}]
    set derive $derivation
  }
  puts $report [format "%-24s %-25s %8.3f %8.3f %8s  %s" $name [dict get $labels $name] $slack $shortest $derive $text]
}
if { [llength $fixed_readings] } {
  puts $report "Were the external delay d fixed instead of scaled, the shortest period would be P - S:"
  puts $report [join $fixed_readings "\n"]
}
close $report

set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach name {RUN OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "spare_tree_cost: $name is not set"
  }
}
set run $::env(RUN)
set out $::env(OUT)
set far_radius [expr {[info exists ::env(FAR_RADIUS)] ? $::env(FAR_RADIUS) : 220}]
set views {
  typical {typ_1p20V_25C typ_1p20V_25C}
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# inputs of every session
set inputs [list $run/layout/final.odb $run/power/instances.tsv $run/power/macro0.lib $out/islands.tsv]
dict for {corner names} $views {
  lappend inputs $run/parasitics/[lindex $names 0].spef
}
foreach file $inputs {
  if { ![file isfile $file] } {
    error "spare_tree_cost: missing input $file"
  }
}

# one session for each corner
# The grade takes its derates from the loaded libraries and sign-off times each corner in a
# session of its own, so the corners run here one by one and this session only gathers them.
if { ![info exists ::env(TREE_CORNER)] } {
  set results {}
  foreach corner [dict keys $views] {
    set ::env(TREE_CORNER) $corner
    set log $out/tree_$corner.log
    set file $out/tree_$corner.tsv
    file delete -force $file
    set status [catch {exec openroad -no_init -no_splash -exit -threads 1 [info script] >& $log} message]
    if { $status != 0 || ![file exists $file] } {
      puts [exec tail -n 5 $log]
      error "spare_tree_cost: the $corner session failed (log $log)"
    }
    set handle [open $file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if { [lindex $lines end] ne "end" } {
      error "spare_tree_cost: $file is incomplete"
    }
    foreach line [lrange $lines 0 end-1] {
      lappend results [list $corner {*}[split $line \t]]
    }
  }

  proc rows { pattern } {
    return [lsearch -all -inline -glob $::results $pattern]
  }
  proc row { pattern } {
    set found [rows $pattern]
    if { [llength $found] != 1 } {
      error "spare_tree_cost: [llength $found] result rows match $pattern"
    }
    return [lindex $found 0]
  }
  proc milliwatts { watts } {
    return [format %.3f [expr {$watts * 1e3}]]
  }

  set lines {}
  lappend lines "run [file normalize $run]"
  lappend lines "spare flip-flops: unused ones; a spare flip-flop that a change has put to use counts as logic"
  foreach selection {all far} {
    set flops [lindex [row "typical selection $selection *"] 3]
    set islands [lindex [row "typical selection $selection *"] 4]
    lappend lines ""
    if { $selection eq "all" } {
      lappend lines "every island: $flops spare flip-flops in $islands islands"
    } else {
      set names [lindex [row "typical selection $selection *"] 5]
      lappend lines "islands with no logic within $far_radius um: $flops spare flip-flops in $islands islands\
 ([expr {$names eq "" ? "none" : $names}])"
    }
    foreach class {exclusive shared} {
      lassign [lrange [row "typical structure $selection $class *"] 4 7] buffers dummies nets branches
      set masters {}
      foreach row [rows "typical master $selection $class *"] {
        lappend masters "[lindex $row 5] [lindex $row 4]"
      }
      lappend lines [format "  %-9s %4d buffers, %3d dummy loads, %4d nets%s  %s" $class $buffers $dummies $nets \
        [expr {$class eq "exclusive" ? ", $branches branches" : ""}] [join $masters ", "]]
      set wire {}
      set total 0.0
      foreach row [rows "typical wire $selection $class *"] {
        lappend wire "[lindex $row 4] [format %.0f [lindex $row 5]]"
        set total [expr {$total + [lindex $row 5]}]
      }
      lappend lines [format "  %-9s wire %.0f um: %s" $class $total [expr {[llength $wire] ? [join $wire ", "] : "none"}]]
    }
    lassign [lrange [row "typical power $selection exclusive *"] 4 end] internal switching leakage total
    lappend lines "  exclusive power [milliwatts $total] mW (internal [milliwatts $internal], switching [milliwatts $switching],\
 leakage [milliwatts $leakage])"
    lassign [lrange [row "typical power $selection shared *"] 4 end] switching by_load by_pins
    lappend lines "  shared    switching [milliwatts $switching] mW, spare share [milliwatts $by_load] mW by the spare pins'\
 share of pin and wire capacitance ([milliwatts $by_pins] mW with the wire shared in proportion)"
    lappend lines "  tree cost [milliwatts [expr {$total + $by_load}]] mW\
 ([milliwatts [expr {$total + $by_pins}]] mW with the wire shared in proportion)"
    lassign [lrange [row "typical power $selection flops *"] 4 end] internal switching leakage total
    lappend lines "  spare flip-flops themselves [milliwatts $total] mW (internal [milliwatts $internal],\
 leakage [milliwatts $leakage])"
    lappend lines [format "  %-29s %6s %9s %9s %8s  %s" "clock arrival, ns" sinks earliest latest spread "latest sink"]
    foreach corner {slow fast} {
      foreach edge {late early} {
        foreach {variant label} {with "all sinks" without "without the spares" only "the spares alone"} {
          set fields [row "$corner skew $selection $variant $edge *"]
          lappend lines [format "  %-4s %-5s %-18s %6s %9s %9s %8s  %s" $corner $edge $label {*}[lmap index {5 8 6 10 7} {
            lindex $fields $index
          }]]
        }
      }
    }
    lappend lines [format "  %-29s %6s %9s  %s" "clock slew, ns" pins worst "worst pin"]
    foreach corner {slow fast} {
      foreach {variant label} {with "all tree pins" without "without spare-only" only "spare-only pins"} {
        set fields [row "$corner slew $selection $variant *"]
        lappend lines [format "  %-4s %-24s %6s %9s  %s" $corner $label {*}[lrange $fields 4 6]]
      }
    }
  }
  set handle [open $out/tree_cost.txt w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
  exit 0
}

# libraries, layout and parasitics of the session's corner
# The grade's own loop sets corner, so the session's corner is named apart.
set session_corner $::env(TREE_CORNER)
lassign [dict get $views $session_corner] cell_view macro_view
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
if { $session_corner eq "typical" } {
  read_liberty $run/power/macro0.lib
} else {
  set macro_libs [split [exec find $run/liberty -name "*_$macro_view.lib"] \n]
  if { [llength $macro_libs] != 1 || [lindex $macro_libs 0] eq "" } {
    error "spare_tree_cost: [llength $macro_libs] memory views for $macro_view under $run/liberty"
  }
  read_liberty [lindex $macro_libs 0]
}
read_db $run/layout/final.odb
set block [ord::get_db_block]
set spef $run/parasitics/$cell_view.spef
proc read_parasitics { spef } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# functional constraints, as sign-off reads them
# The parasitics are read again after the constraints, since a net's reduced model made while
# the constraints measure the mean clock arrival is kept otherwise.
if { $session_corner ne "typical" } {
  set ::clock_tree_built 1
  source $project/constraints/loss_processor_func.sdc
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  read_parasitics $spef
}

# spare flip-flops, and the islands far from logic
set spare_flops {}
set islands {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_(.+)_flop[0-9]+$} [$inst getName] -> island] } {
    continue
  }
  dict set islands $island 1
  set data [[$inst findITerm D] getNet]
  if { $data != "NULL" && [string match spare_${island}_tie*_lo [$data getName]] } {
    dict set spare_flops [$inst getName] $island
  }
}
if { [dict size $spare_flops] == 0 } {
  error "spare_tree_cost: no unused spare flip-flops in [$block getName]"
}
set handle [open $out/islands.tsv]
set header [split [gets $handle] \t]
set column [lsearch -exact $header logic_within_$far_radius]
if { $column < 0 } {
  error "spare_tree_cost: $out/islands.tsv has no column logic_within_$far_radius"
}
set far {}
set listed {}
while { [gets $handle line] >= 0 } {
  set fields [split $line \t]
  dict set listed [lindex $fields 0] 1
  if { [lindex $fields $column] == 0 } {
    dict set far [lindex $fields 0] 1
  }
}
close $handle
if { [lsort [dict keys $listed]] ne [lsort [dict keys $islands]] } {
  error "spare_tree_cost: the islands of $out/islands.tsv are not those of the layout"
}
set selections [dict create all {} far {}]
dict for {name island} $spare_flops {
  dict set selections all $name 1
  if { [dict exists $far $island] } {
    dict set selections far $name 1
  }
}

# the core_clk tree, traced from the port
# A clock gate passes the clock on like a buffer. A cell with no loaded output is a dummy load
# of the tree builder or an antenna diode, and a register or memory clock pin is a sink.
set root [get_nets [[[$block findBTerm core_clk] getNet] getName]]
set order {}
set tree {}
set nets [list $root]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set name [get_full_name $net]
  if { [dict exists $tree $name] } {
    continue
  }
  lappend order $name
  set driver core_clk
  set driver_pin [get_ports core_clk]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set inst [get_cells -of_objects $pin]
    if { [get_property $pin direction] ne "input" } {
      set driver [get_full_name $inst]
      set driver_pin $pin
      continue
    }
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if { [$master isBlock] || ([$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]) } {
      lappend loads [list sink [get_full_name $pin] [get_full_name $inst] {} $pin $master]
      continue
    }
    set outputs {}
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if { $next ni {"" NULL} && [llength [get_pins -quiet -of_objects $next]] > 1 } {
        lappend outputs [get_full_name $next]
        lappend nets $next
      }
    }
    set kind [expr {[llength $outputs] ? "cell" : ([$master getType] eq "CORE_ANTENNACELL" ? "diode" : "dummy")}]
    lappend loads [list $kind [get_full_name $pin] [get_full_name $inst] $outputs $pin $master]
  }
  dict set tree $name [list $driver $loads $net $driver_pin]
}

# classes of nets and cells for one set of spare flip-flops
# A net whose sinks below are all in the set is exclusive, one with sinks in and out of the set
# is shared. A spare-only pin is one with nothing but sinks of the set below it.
proc classify { selected } {
  set below {}
  foreach name [lreverse $::order] {
    set spare 0
    set other 0
    foreach load [lindex [dict get $::tree $name] 1] {
      lassign $load kind pin inst outputs
      if { $kind eq "sink" } {
        if { [dict exists $selected $inst] } {
          incr spare
        } else {
          incr other
        }
      }
      foreach next $outputs {
        lassign [dict get $below $next] next_spare next_other
        incr spare $next_spare
        incr other $next_other
      }
    }
    dict set below $name [list $spare $other]
  }
  set class {}
  set spare_pins {}
  dict for {name counts} $below {
    lassign $counts spare other
    dict set class $name [expr {$spare == 0 ? "logic" : ($other == 0 ? "exclusive" : "shared")}]
  }
  dict for {name counts} $below {
    set net_class [dict get $class $name]
    if { $net_class eq "exclusive" } {
      dict set spare_pins [lindex [dict get $::tree $name] 0]/net:$name 1
    }
    foreach load [lindex [dict get $::tree $name] 1] {
      lassign $load kind pin inst outputs
      set only [expr {$net_class eq "exclusive" || ($kind eq "sink" && [dict exists $selected $inst])}]
      foreach next $outputs {
        if { [dict get $class $next] eq "exclusive" } {
          set only 1
        }
      }
      if { $only } {
        dict set spare_pins $pin 1
      }
    }
  }
  return [list $class $spare_pins $below]
}

set results [open $out/tree_$session_corner.tsv w]
proc emit { args } {
  puts $::results [join $args \t]
}
dict for {selection selected} $selections {
  set names {}
  foreach name [dict keys $selected] {
    dict set names [dict get $spare_flops $name] 1
  }
  emit selection $selection [dict size $selected] [dict size $names] [lsort [dict keys $names]]
}

# every tree net annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  if { [string match " *" $line] } {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }
}
set bare {}
dict for {name entry} $tree {
  foreach pin [get_pins -quiet -of_objects [lindex $entry 2] -filter "direction == output"] {
    if { [dict exists $unannotated [string map {\\ {}} [get_full_name $pin]]] } {
      lappend bare $name
    }
  }
}
if { [llength $bare] > 0 } {
  error "spare_tree_cost: [llength $bare] clock nets have no parasitics in $spef: [lrange $bare 0 4]"
}

if { $session_corner eq "typical" } {
  # per-instance power of sign-off
  set wanted {}
  dict for {name entry} $tree {
    dict set wanted [string map {\\ {}} [lindex $entry 0]] 1
    foreach load [lindex $entry 1] {
      dict set wanted [string map {\\ {}} [lindex $load 2]] 1
    }
  }
  dict unset wanted core_clk
  set handle [open $run/power/instances.tsv]
  if { [gets $handle] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
    error "spare_tree_cost: $run/power/instances.tsv has an unknown header"
  }
  set power {}
  while { [gets $handle line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
      error "spare_tree_cost: unparsed line in instances.tsv: $line"
    }
    if { [dict exists $wanted [lindex $fields 0]] } {
      dict set power [lindex $fields 0] [lrange $fields 2 5]
    }
  }
  close $handle
  set missing {}
  foreach name [dict keys $wanted] {
    if { ![dict exists $power $name] } {
      lappend missing $name
    }
  }
  if { [llength $missing] > 0 } {
    error "spare_tree_cost: [llength $missing] tree cells have no power row: [lrange $missing 0 4]"
  }

  # routed wire of each tree net by layer, centre line
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set wire {}
  dict for {name entry} $tree {
    set lengths {}
    set db_wire [[sta::sta_to_db_net [lindex $entry 2]] getWire]
    if { $db_wire == "NULL" } {
      error "spare_tree_cost: clock net $name is not routed"
    }
    $path_iterator begin $db_wire
    while { [$path_iterator getNextPath $path] } {
      while { [$path_iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { ![$shape isVia] } {
          set box [$shape getBox]
          dict incr lengths [[$shape getTechLayer] getName] [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        }
      }
    }
    dict set wire $name $lengths
  }

  set net_table [open $out/tree_nets.tsv w]
  puts $net_table [join {selection class net driver cell spare_sinks other_sinks spare_pin_f pin_f wire_f switching_w \
    spare_share_w wire_um} \t]
  set scene [sta::cmd_scene]
  dict for {selection selected} $selections {
    lassign [classify $selected] class spare_pins below

    # exclusive branches, each hanging from a shared net
    set branches 0
    dict for {name entry} $tree {
      if { [dict get $class $name] eq "shared" } {
        foreach load [lindex $entry 1] {
          if { [lindex $load 0] eq "cell" && [dict exists $spare_pins [lindex $load 1]] } {
            incr branches
          }
        }
      }
    }
    foreach kind {exclusive shared} {
      set buffers 0
      set dummies 0
      set net_count 0
      set masters {}
      set layers {}
      set exclusive_power {0.0 0.0 0.0 0.0}
      set switching 0.0
      set by_load 0.0
      set by_pins 0.0
      dict for {name entry} $tree {
        if { [dict get $class $name] ne $kind } {
          continue
        }
        incr net_count
        lassign $entry driver loads net driver_pin
        set driver_name [string map {\\ {}} $driver]
        set cell port
        if { $driver ne "core_clk" } {
          set cell [[[sta::sta_to_db_inst [get_cells -of_objects $driver_pin]] getMaster] getName]
        }
        dict for {layer length} [dict get $wire $name] {
          dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0.0) + $length / $dbu}]
        }
        if { $driver ne "core_clk" } {
          incr buffers
          dict incr masters $cell
          if { $kind eq "exclusive" } {
            set exclusive_power [lmap sum $exclusive_power value [dict get $power $driver_name] { expr {$sum + $value} }]
          }
        }
        foreach load $loads {
          if { [lindex $load 0] eq "dummy" } {
            incr dummies
            dict incr masters [[lindex $load 5] getName]
            if { $kind eq "exclusive" } {
              set dummy_power [dict get $power [string map {\\ {}} [lindex $load 2]]]
              set exclusive_power [lmap sum $exclusive_power value $dummy_power { expr {$sum + $value} }]
            }
          }
        }
        set spare_cap 0.0
        foreach load $loads {
          if { [dict exists $spare_pins [lindex $load 1]] } {
            set spare_cap [expr {$spare_cap + [[[lindex $load 4] liberty_port] capacitance $scene max]}]
          }
        }
        set pin_cap [$net pin_capacitance $scene max]
        set wire_cap [$net wire_capacitance $scene max]
        set net_switching [expr {$driver eq "core_clk" ? 0.0 : [lindex [dict get $power $driver_name] 1]}]
        set share_load [expr {$kind eq "exclusive" ? 1.0 : $spare_cap / ($pin_cap + $wire_cap)}]
        set share_pins [expr {$kind eq "exclusive" ? 1.0 : $spare_cap / $pin_cap}]
        if { $kind eq "shared" } {
          set switching [expr {$switching + $net_switching}]
          set by_load [expr {$by_load + $net_switching * $share_load}]
          set by_pins [expr {$by_pins + $net_switching * $share_pins}]
        }
        lassign [dict get $below $name] spare other
        set lengths [lmap {layer length} [dict get $wire $name] { format %s:%.1f $layer [expr {$length / $dbu}] }]
        puts $net_table [join [list $selection $kind $name $driver $cell $spare $other $spare_cap $pin_cap $wire_cap \
          $net_switching [expr {$net_switching * $share_load}] $lengths] \t]
      }
      emit structure $selection $kind $buffers $dummies $net_count $branches
      dict for {master count} $masters {
        emit master $selection $kind $master $count
      }
      foreach layer [lsort [dict keys $layers]] {
        emit wire $selection $kind $layer [format %.1f [dict get $layers $layer]]
      }
      if { $kind eq "exclusive" } {
        emit power $selection exclusive {*}$exclusive_power
      } else {
        emit power $selection shared $switching $by_load $by_pins
      }
    }
    set flop_power {0.0 0.0 0.0 0.0}
    foreach name [dict keys $selected] {
      set flop_power [lmap sum $flop_power value [dict get $power $name] { expr {$sum + $value} }]
    }
    emit power $selection flops {*}$flop_power
  }
  close $net_table
} else {
  # register and memory clock pins of core_clk, and every pin of its tree
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if { [string match sg13g2_*lgcp* [$master getName]] || "core_clk" ni $clocks } {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { ![string is double -strict $late] || ![string is double -strict $early] || max(abs($late), abs($early)) > 1e3 } {
      error "spare_tree_cost: [get_full_name $pin] has no clock arrival"
    }
    lappend sinks [list [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]] $late $early]
  }
  set tree_pins {}
  dict for {name entry} $tree {
    lassign $entry driver loads net driver_pin
    dict set tree_pins $driver/net:$name [get_property $driver_pin slew_max]
    foreach load $loads {
      dict set tree_pins [lindex $load 1] [get_property [lindex $load 4] slew_max]
    }
  }
  dict for {pin slew} $tree_pins {
    if { ![string is double -strict $slew] } {
      error "spare_tree_cost: clock pin $pin has no slew"
    }
  }

  dict for {selection selected} $selections {
    lassign [classify $selected] class spare_pins below
    foreach variant {with without only} {
      set kept {}
      foreach sink $sinks {
        set spare [dict exists $selected [lindex $sink 1]]
        if { $variant eq "with" || ($variant eq "without" && !$spare) || ($variant eq "only" && $spare) } {
          lappend kept $sink
        }
      }
      foreach {edge index} {late 2 early 3} {
        if { [llength $kept] == 0 } {
          emit skew $selection $variant $edge 0 - - - - -
          continue
        }
        set sorted [lsort -real -index $index $kept]
        set first [lindex $sorted 0]
        set last [lindex $sorted end]
        set spread [expr {[lindex $last $index] - [lindex $first $index]}]
        emit skew $selection $variant $edge [llength $kept] [format %.4f [lindex $last $index]] [lindex $last 0] \
          [format %.4f [lindex $first $index]] [lindex $first 0] [format %.4f $spread]
      }
      set worst 0.0
      set worst_pin -
      set count 0
      dict for {pin slew} $tree_pins {
        set spare [dict exists $spare_pins $pin]
        if { ($variant eq "without" && $spare) || ($variant eq "only" && !$spare) } {
          continue
        }
        incr count
        if { $slew > $worst } {
          set worst $slew
          set worst_pin $pin
        }
      }
      emit slew $selection $variant $count [expr {$count ? [format %.4f $worst] : "-"}] $worst_pin
    }
  }
}
emit end
close $results

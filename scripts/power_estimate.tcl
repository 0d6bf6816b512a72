fconfigure stdout -buffersize 1000000
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/shown_path.tcl

proc fail { message } {
  puts "Error: power_estimate: $message"
  exit 1
}

# inputs
foreach name {ODB ACTIVITY OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach name {ODB ACTIVITY} {
  if { ![file isfile $::env($name)] } {
    fail "no $name file $::env($name)"
  }
}
set override [expr {[info exists ::env(OVERRIDE)] ? $::env(OVERRIDE) : ""}]
if { $override ne "" && ![file isfile $override] } {
  fail "no OVERRIDE file $override"
}
set out $::env(OUT)
file mkdir $out

# typical libraries, as sign-off read them
# The run folder holds the activity, and its power script names the libraries it used, the
# memory's typical view among them. LIBERTY replaces that list.
set run [file dirname [file dirname [file normalize $::env(ACTIVITY)]]]
if { [info exists ::env(LIBERTY)] && $::env(LIBERTY) ne "" } {
  set libraries $::env(LIBERTY)
} else {
  set power_script [file join $run power power.tcl]
  if { ![file isfile $power_script] } {
    fail "no $power_script to take the libraries from, and LIBERTY is not set"
  }
  set handle [open $power_script]
  set text [read $handle]
  close $handle
  if { ![regexp -line {^set ::so::libs (\[list .*\])$} $text -> list_command] } {
    fail "no library list in $power_script"
  }
  set libraries [subst -novariables $list_command]
}
foreach library $libraries {
  if { ![file isfile $library] } {
    fail "no library $library"
  }
}

# activity
# Every line must be an activity entry or a line of the closing loop that applies them, which
# this script replaces with its own annotation.
set loop_lines {
  {foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] \{}
  {    foreach object $objects \{}
  {        set name [string map \{\\\\ \{\} / .\} [get_full_name $object]]}
  {        if \{[info exists ::so::activity($name)]\} \{ $setter $object \{*\}$::so::activity($name) \}}
  {    \}}
  {\}}
}
set loop_lines [lmap line $loop_lines {subst -nocommands -novariables $line}]
set handle [open $::env(ACTIVITY)]
set number 0
set loop_index 0
while { [gets $handle line] >= 0 } {
  incr number
  if { [regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty] } {
    set key [subst -nocommands -novariables $key]
    if { ![string is double -strict $density] || ![string is double -strict $duty] \
      || $density < 0 || $duty < 0 || $duty > 1 } {
      close $handle
      fail "$::env(ACTIVITY):$number: bad activity values: $line"
    }
    set activity($key) [list $density $duty]
  } elseif { $loop_index < [llength $loop_lines] && $line eq [lindex $loop_lines $loop_index] } {
    incr loop_index
  } else {
    close $handle
    fail "$::env(ACTIVITY):$number: unparsed line: $line"
  }
}
close $handle
if { [array size activity] == 0 } {
  fail "no activity entries in $::env(ACTIVITY)"
}

# design, constraints and estimated parasitics
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]
if { $block == "NULL" } {
  fail "no block in $::env(ODB)"
}
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "$project/constraints/loss_processor_func.sdc"}]
source $sdc
set_propagated_clock [all_clocks]

# The clock wire is the trunk wire that the tree was built with, taken from the hook that sets it.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set handle [open $project/flow/clock_prepare.tcl]
set clock_rc [regexp -all -inline -line {^set_wire_rc -clock .*$} [read $handle]]
close $handle
if { [llength $clock_rc] != 1 } {
  fail "no single clock wire setting in flow/clock_prepare.tcl"
}
eval [lindex $clock_rc 0]
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  if { ![file isfile $::env(SPEF)] } {
    fail "no SPEF file $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "from [shown_path $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The clocks are removed once the clock nets have their wire, because the timer gives every pin
# of a clock network the full clock rate over any annotation, so gated or tied branches would
# count as toggling. The slews stay those of the propagated tree.
delete_clock [all_clocks]

# cell kinds from the Liberty functions
proc cell_kind { master } {
  if { [info exists ::cell_kinds($master)] } {
    return $::cell_kinds($master)
  }
  set kind none
  set cell [get_lib_cells -quiet */$master]
  if { $cell ne "" } {
    set kind logic
    set outputs {}
    foreach port [get_lib_pins -of_objects $cell] {
      if { [get_property $port direction] eq "output" } {
        lappend outputs [$port function]
      }
      if { [get_property $port is_register_clock] } {
        set kind sequential
      }
    }
    if { [string match *lgcp* $master] } {
      set kind gate
    } elseif { $outputs eq "0" } {
      set kind tie0
    } elseif { $outputs eq "1" } {
      set kind tie1
    } elseif { [get_property $cell is_buffer] } {
      set kind buffer
    } elseif { [get_property $cell is_inverter] } {
      set kind inverter
    }
  }
  set ::cell_kinds($master) $kind
  return $kind
}

proc function_of { iterm } {
  set cell [get_lib_cells */[[[$iterm getInst] getMaster] getName]]
  return [[get_lib_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"] function]
}

proc key_of { iterm } {
  return [string map {\\ {} / .} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "INPUT") } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc input_pin { inst name } {
  set iterm [$inst findITerm $name]
  if { $iterm == "NULL" } {
    return ""
  }
  return $iterm
}

# logic value of a net held by tie cells, or empty
proc net_constant { net } {
  if { $net == "NULL" } {
    return ""
  }
  set id [$net getId]
  if { [info exists ::net_constants($id)] } {
    return $::net_constants($id)
  }
  set ::net_constants($id) ""
  set value ""
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    switch [cell_kind [[$inst getMaster] getName]] {
      tie0 { set value 0 }
      tie1 { set value 1 }
      buffer - inverter {
        set input [net_constant [[lindex [signal_inputs $inst] 0] getNet]]
        if { $input ne "" } {
          set value [expr {[cell_kind [[$inst getMaster] getName]] eq "buffer" ? $input : !$input}]
        }
      }
      logic {
        set value [constant_output $iterm]
      }
    }
  }
  set ::net_constants($id) $value
  return $value
}

# output of a combinational cell whose inputs are all constant, or empty
proc constant_output { iterm } {
  set expression [function_of $iterm]
  if { $expression eq "" } {
    return ""
  }
  foreach input [signal_inputs [$iterm getInst]] {
    set value [net_constant [$input getNet]]
    if { $value eq "" } {
      return ""
    }
    set values([[$input getMTerm] getName]) $value
  }
  set names [lsort -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} [array names values]]
  set map {* & + | ' {}}
  foreach name $names {
    lappend map $name $values($name)
  }
  if { [catch {expr "([string map $map $expression]) ? 1 : 0"} value] } {
    fail "cannot evaluate the function $expression of [key_of $iterm]"
  }
  return $value
}

# activity {density duty source} of a driver pin, or empty when it cannot be derived
# Names of the activity file count only for cells whose output the trial cannot have changed:
# a buffer, inverter or clock gate takes its activity from its input net, and a cell whose data
# inputs are tied is static, so a clock tree rebuilt, retied or gated by a trial is
# annotated by what drives it and not by the names it reuses.
proc driver_activity { iterm } {
  set key [key_of $iterm]
  if { [info exists ::driver_activities($key)] } {
    return $::driver_activities($key)
  }
  set ::driver_activities($key) ""
  set inst [$iterm getInst]
  set named [expr {[info exists ::activity($key)] ? [linsert $::activity($key) end name] : ""}]
  set result ""
  switch [cell_kind [[$inst getMaster] getName]] {
    tie0 { set result {0 0 tie} }
    tie1 { set result {0 1 tie} }
    buffer - inverter {
      set input [lindex [signal_inputs $inst] 0]
      set source [net_activity [$input getNet]]
      if { $source ne "" } {
        lassign $source density duty
        if { [cell_kind [[$inst getMaster] getName]] eq "inverter" } {
          set duty [expr {1.0 - $duty}]
        }
        set result [list $density $duty buffered]
      }
    }
    gate {
      set enable [net_constant [[$inst findITerm GATE] getNet]]
      set test ""
      if { [input_pin $inst SCE] ne "" } {
        set test [net_constant [[$inst findITerm SCE] getNet]]
      }
      if { $enable eq "1" || $test eq "1" } {
        set source [net_activity [[$inst findITerm CLK] getNet]]
        if { $source ne "" } {
          set result [list {*}[lrange $source 0 1] gate_on]
        }
      } elseif { $enable eq "0" && ([input_pin $inst SCE] eq "" || $test eq "0") } {
        set result {0 0 gate_off}
      } else {
        set result $named
      }
    }
    sequential {
      set data {}
      set clock_value ""
      foreach input [signal_inputs $inst] {
        set pin [[$input getMTerm] getName]
        set port [get_lib_pins -of_objects [get_lib_cells */[[$inst getMaster] getName]] -filter "name == $pin"]
        if { [get_property $port is_register_clock] } {
          set clock_value [net_constant [$input getNet]]
        } elseif { $pin ni {RESET_B SET_B} } {
          dict set data $pin [net_constant [$input getNet]]
        }
      }
      set static 1
      dict for {pin value} $data {
        if { $value eq "" } {
          set static 0
        }
      }
      if { $static } {
        set value [expr {[dict exists $data D] ? [dict get $data D] : 0}]
        if { [dict exists $data SCE] && [dict get $data SCE] == 1 } {
          set value [dict get $data SCD]
        }
        set result [list 0 $value static_data]
      } elseif { $clock_value ne "" } {
        set result [list 0 [expr {$named eq "" ? 0 : [lindex $named 1]}] clock_tied]
      } else {
        set result $named
      }
    }
    logic {
      set value [constant_output $iterm]
      if { $value ne "" } {
        set result [list 0 $value static_data]
      } else {
        set result $named
      }
    }
    default {
      set result $named
    }
  }
  set ::driver_activities($key) $result
  return $result
}

proc net_activity { net } {
  if { $net == "NULL" } {
    return ""
  }
  set id [$net getId]
  if { [info exists ::net_activities($id)] } {
    return $::net_activities($id)
  }
  set ::net_activities($id) ""
  set result ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" && [info exists ::activity([$bterm getName])] } {
      set result [linsert $::activity([$bterm getName]) end name]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set result [driver_activity $iterm]
    }
  }
  set ::net_activities($id) $result
  return $result
}

proc driver_or_net_activity { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { [$iterm isOutputSignal] } {
    return [driver_activity $iterm]
  }
  return [net_activity [$iterm getNet]]
}

# annotation
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [info exists activity($name)] } {
    sta::set_power_input_port_activity $port {*}$activity($name)
  }
}
set pins {}
foreach pin [get_pins -hierarchical *] {
  if { [$pin is_pwr_gnd] } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { ![$iterm isOutputSignal] && [$iterm getNet] == "NULL" } {
    continue
  }
  set value [driver_or_net_activity $pin]
  lappend pins $pin
  if { $value eq "" } {
    continue
  }
  sta::set_power_pin_activity $pin {*}[lrange $value 0 1]
  set sources([get_full_name $pin]) [lindex $value 2]
}

if { $override ne "" } {
  source $override
}

# pins as the timer holds them, against their names in the activity file
set counts [dict create]
set unreadable {}
set unannotated [open $out/unannotated.txt w]
set changed {}
foreach pin $pins {
  set name [get_full_name $pin]
  # The timer fails to report a few pins of cells rewired by a change in metal, which keep the
  # activity that was set on them and are listed.
  if { [catch {get_property $pin activity} value] } {
    if { ![info exists sources($name)] } {
      fail "no activity readable or set on $name"
    }
    lappend unreadable $name
    set value [list {*}[lrange [driver_or_net_activity $pin] 0 1] user]
  }
  lassign $value density duty origin
  dict incr counts $origin
  if { $origin ne "user" } {
    puts $unannotated "$name $origin"
  }
  set key [string map {\\ {} / .} $name]
  if { [info exists activity($key)] } {
    lassign $activity($key) named_density named_duty
    if { abs($density - $named_density) > 0.01 * max($density, $named_density) + 1.0 \
      || abs($duty - $named_duty) > 0.01 } {
      set source [expr {[info exists sources($name)] ? $sources($name) : $origin}]
      lappend changed [format "changed %s named %.6g %.4f now %.6g %.4f %s" $name $named_density $named_duty $density $duty $source]
    }
  }
}
close $unannotated

# groups
# Clock nets are those of the trunk-rule trace from the clock ports. Spares are counted whole,
# their flip-flops' clock pins too, and a register's clock-pin share is what its power loses
# when its clock pin stops toggling.
source $project/flow/clock_nets.tcl
set clock_nets [clock_tree_nets]
proc group_of { inst } {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [string match spare_* $name] } {
    return spares
  }
  if { [$master isBlock] } {
    return macros
  }
  set kind [cell_kind [$master getName]]
  if { $kind eq "sequential" } {
    return registers
  }
  if { $kind in {buffer inverter gate} } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [dict exists $::clock_nets $net] && ([$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK") } {
        return clock_tree
      }
    }
  }
  return other
}

set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
set groups [open $out/groups.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
set group_totals {clock_tree 0.0 registers 0.0 macros 0.0 spares 0.0 other 0.0}
set clock_pins {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {} } [get_full_name $inst]]
  set values [sta::instance_power $inst $scene]
  puts $table [join [list $name [get_property $inst ref_name] {*}$values] \t]
  foreach part {internal switching leakage total} value $values {
    dict set totals $part [expr {[dict get $totals $part] + $value}]
  }
  set db_inst [sta::sta_to_db_inst $inst]
  set group [group_of $db_inst]
  puts $groups "$name\t$group"
  dict set group_totals $group [expr {[dict get $group_totals $group] + [lindex $values 3]}]
  if { $group in {registers spares} && [cell_kind [[$db_inst getMaster] getName]] eq "sequential" } {
    foreach pin [get_pins -of_objects $inst] {
      if { [get_property [get_lib_pins -of_objects [get_lib_cells */[get_property $inst ref_name]] -filter "name == [get_property $pin lib_pin_name]"] is_register_clock] } {
        lappend clock_pins [list $inst $pin $group [lindex $values 3]]
      }
    }
  }
}
close $table
close $groups

# clock-pin shares
set duties [lmap entry $clock_pins {lindex [get_property [lindex $entry 1] activity] 1}]
foreach entry $clock_pins duty $duties {
  sta::set_power_pin_activity [lindex $entry 1] 0 $duty
}
set clock_pin_totals {registers 0.0 spares 0.0}
foreach entry $clock_pins {
  lassign $entry inst pin group before
  set after [lindex [sta::instance_power $inst $scene] 3]
  dict set clock_pin_totals $group [expr {[dict get $clock_pin_totals $group] + $before - $after}]
}

# summary
set summary [open $out/summary.txt w]
puts $summary "database [shown_path $::env(ODB)]"
puts $summary "activity [shown_path $::env(ACTIVITY)]"
puts $summary "override [expr {$override eq "" ? "none" : [shown_path $override]}]"
puts $summary "libraries [lmap library $libraries { shown_path $library }]"
puts $summary "parasitics $parasitics"
foreach part {total internal switching leakage} {
  puts $summary [format "%s %.6e W" $part [dict get $totals $part]]
}
puts $summary [format "group clock_tree %.6e W" [dict get $group_totals clock_tree]]
puts $summary [format "group register_clock_pins %.6e W" [dict get $clock_pin_totals registers]]
puts $summary [format "group registers_other %.6e W" [expr {[dict get $group_totals registers] - [dict get $clock_pin_totals registers]}]]
puts $summary [format "group registers %.6e W" [dict get $group_totals registers]]
puts $summary [format "group macros %.6e W" [dict get $group_totals macros]]
puts $summary [format "group spares %.6e W" [dict get $group_totals spares]]
puts $summary [format "group spare_flop_clock_pins %.6e W" [dict get $clock_pin_totals spares]]
puts $summary [format "group other %.6e W" [dict get $group_totals other]]
puts $summary "pins [llength $pins]"
puts $summary "pins_annotated [expr {[dict exists $counts user] ? [dict get $counts user] : 0}]"
puts $summary "pins_unannotated [expr {[llength $pins] - ([dict exists $counts user] ? [dict get $counts user] : 0)}]"
dict for {origin count} $counts {
  puts $summary "pins_origin_$origin $count"
}
set by_source {}
foreach {name source} [array get sources] {
  dict incr by_source $source
}
dict for {source count} $by_source {
  puts $summary "pins_source_$source $count"
}
puts $summary "pins_unreadable [llength $unreadable]"
foreach name $unreadable {
  puts $summary "unreadable $name"
}
puts $summary "pins_changed [llength $changed]"
foreach line [lsort $changed] {
  puts $summary $line
}
close $summary
puts "power_estimate: [format %.4f [expr {[dict get $totals total] * 1e3}]] mW, [llength $pins] pins, [llength $changed] changed"

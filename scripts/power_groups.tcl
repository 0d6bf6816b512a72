proc fail { message } {
  puts "FAIL power_groups: $message"
  exit 1
}

foreach name {RUN OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set run $::env(RUN)
set output $::env(OUT)

# libraries and parasitics of the run's power check
set script $run/power/power.tcl
if { ![file exists $script] } {
  fail "no $script"
}
set handle [open $script]
set text [read $handle]
close $handle
if { ![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries] || [llength $libraries] == 0 } {
  fail "$script names no libraries"
}
set spefs [glob -nocomplain $run/parasitics/typ*.spef]
if { [llength $spefs] != 1 } {
  fail "expected one typical SPEF in $run/parasitics, found [llength $spefs]"
}
set spef [lindex $spefs 0]
foreach path [concat $libraries [list $run/layout/final.odb $run/power/ports.sdc]] {
  if { ![file exists $path] } {
    fail "no $path"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
set scene [sta::cmd_scene]
set block [ord::get_db_block]

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc unit_of_name { name } {
  if { [regexp {^g_pad\[(\d+)\]\.u_pad_channel\.} $name -> pad] } {
    return "pad_channel\[$pad\]"
  }
  if { [regexp {^u_(histogram_engine|slot_tagger|permit_unit|register_port|register_file)\.} $name -> unit] } {
    return $unit
  }
  if { [regexp {^u_(core|reg)_reset_sync\.} $name] } {
    return reset_sync
  }
  if { [regexp {^scan_} $name] } {
    return scan
  }
  if { [regexp {^spare_} $name] } {
    return spare
  }
  return ""
}

# trunk and leaf nets, as the trunk-rule check finds them
source [file join [file dirname [info script]] .. flow clock_nets.tcl]
set clock_nets [clock_tree_nets]
set clock_ids {}
dict for {net trunk} $clock_nets {
  dict set clock_ids [$net getId] $net
}

proc is_clock_net { net } {
  return [expr {$net != "NULL" && [dict exists $::clock_ids [$net getId]]}]
}

proc loaded_outputs { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set net [$iterm getNet]
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        lappend nets $net
      }
    }
  }
  return $nets
}

# groups of every instance
set group {}
set unit {}
set role {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set cell [$master getName]
  set signals 0
  set on_clock 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [is_clock_net [$iterm getNet]] } {
      set on_clock 1
    }
  }
  if { $signals == 0 } {
    set kind physical
  } elseif { [string match spare_* $name] } {
    set kind spare
    if { $cell in {sg13g2_tielo sg13g2_tiehi} } {
      dict set role $inst tie
    } elseif { $cell eq "sg13g2_antennanp" } {
      dict set role $inst diode
    } else {
      set use [expr {[llength [loaded_outputs $inst]] > 0 ? "used" : "unused"}]
      dict set role $inst "[expr {[$master isSequential] ? "flop" : "gate"}] $use"
    }
  } elseif { [$master isBlock] } {
    set kind macro
  } elseif { [string match sg13g2_*lgcp* $cell] } {
    set kind clock_gate
  } elseif { [$master isSequential] } {
    set kind register
  } elseif { $cell eq "sg13g2_antennanp" } {
    set kind physical
  } elseif { $on_clock } {
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} $cell] } {
      fail "$name ($cell) is on a clock net and is neither buffer, inverter nor delay cell"
    }
    set kind clock_tree
  } else {
    set kind logic
  }
  dict set group $inst $kind
  dict set unit $inst [unit_of_name $name]
}

# clock nets: driver and the gate above
set driver {}
foreach net [dict keys $clock_nets] {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      lappend found $bterm
    }
  }
  if { [llength $found] != 1 } {
    fail "clock net [$net getName] has [llength $found] drivers"
  }
  dict set driver $net [lindex $found 0]
}

proc driver_inst { net } {
  set source [dict get $::driver $net]
  if { [string match *dbBTerm* $source] } {
    return NULL
  }
  return [$source getInst]
}

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [is_clock_net [$iterm getNet]] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

set gate_of {}
proc gate_above { net } {
  if { [dict exists $::gate_of $net] } {
    return [dict get $::gate_of $net]
  }
  set inst [driver_inst $net]
  if { $inst == "NULL" } {
    set gate -
  } elseif { [dict get $::group $inst] eq "clock_gate" } {
    set gate [plain [$inst getName]]
  } else {
    set gate [gate_above [clock_input $inst]]
  }
  dict set ::gate_of $net $gate
  return $gate
}

# units of the sinks that each clock net reaches
set sinks_of {}
proc clock_sinks { net } {
  if { [dict exists $::sinks_of $net] } {
    return [dict get $::sinks_of $net]
  }
  set units {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    switch [dict get $::group $inst] {
      register - macro {
        dict set units [dict get $::unit $inst] 1
      }
      spare {
        dict set units spare 1
      }
      clock_tree - clock_gate {
        foreach next [loaded_outputs $inst] {
          if { [is_clock_net $next] } {
            set units [dict merge $units [clock_sinks $next]]
          }
        }
      }
    }
  }
  dict set ::sinks_of $net $units
  return $units
}

# roles of the clock cells
# A tree cell whose sinks are all spare flip-flops belongs to the spares. A dummy load
# drives nothing, so it takes the sinks of the net it hangs on.
dict for {inst kind} $group {
  if { $kind ni {clock_tree clock_gate} } {
    continue
  }
  set name [plain [$inst getName]]
  set cell [[$inst getMaster] getName]
  set outputs [loaded_outputs $inst]
  if { $kind eq "clock_gate" } {
    dict set role $inst "clock gate"
    continue
  }
  if { [llength $outputs] == 0 } {
    dict set role $inst "dummy load"
    set sinks [clock_sinks [clock_input $inst]]
  } else {
    set net [lindex $outputs 0]
    if { [llength $outputs] != 1 || ![is_clock_net $net] } {
      fail "$name drives a net outside the clock tree"
    }
    if { [regexp {_root_buffer\d*$} $name] } {
      dict set role $inst "root buffer"
    } elseif { [string match sg13g2_dlygate* $cell] || [regexp {^delaybuf_|_clock_delay_buffer} $name] } {
      dict set role $inst "delay cell"
    } elseif { [regexp {^(front_end|memory)_clock_} $name] } {
      dict set role $inst "early-branch buffer"
    } elseif { [dict get $clock_nets $net] } {
      dict set role $inst "trunk buffer"
    } else {
      dict set role $inst "leaf buffer"
    }
    set sinks [clock_sinks $net]
  }
  if { [dict size $sinks] == 1 && [dict exists $sinks spare] } {
    dict set group $inst spare_tree
    dict set unit $inst spare
  } elseif { [dict size $sinks] == 1 } {
    dict set unit $inst [lindex [dict keys $sinks] 0]
  } else {
    dict set unit $inst shared
  }
}

# units of the logic by connectivity
# A cell takes the unit of the registers, macros and clock gates that its outputs reach
# through other logic, or failing any, of those that reach its inputs. Spare gates put to
# use are passed through like other logic, and a spare flip-flop ends a cone without a unit.
interp recursionlimit {} 100000
set endpoint_groups {register macro clock_gate}
set forward_of {}
set backward_of {}
set visiting {}

proc passes_through { inst } {
  set kind [dict get $::group $inst]
  return [expr {$kind eq "logic" || ($kind eq "spare" && [dict get $::role $inst] eq "gate used")}]
}

proc net_forward { net } {
  set id [$net getId]
  if { [dict exists $::forward_of $id] } {
    return [dict get $::forward_of $id]
  }
  if { [dict exists $::visiting $id] } {
    fail "combinational loop through [$net getName]"
  }
  dict set ::visiting $id 1
  set labels {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set kind [dict get $::group $inst]
    if { $kind in $::endpoint_groups } {
      dict set labels [dict get $::unit $inst] 1
    } elseif { [passes_through $inst] } {
      foreach next [loaded_outputs $inst] {
        set labels [dict merge $labels [net_forward $next]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      dict set labels port 1
    }
  }
  dict unset ::visiting $id
  dict set ::forward_of $id $labels
  return $labels
}

proc net_backward { net } {
  set id [$net getId]
  if { [dict exists $::backward_of $id] } {
    return [dict get $::backward_of $id]
  }
  if { [dict exists $::visiting $id] } {
    fail "combinational loop through [$net getName]"
  }
  dict set ::visiting $id 1
  set labels {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set kind [dict get $::group $inst]
    if { $kind in $::endpoint_groups } {
      dict set labels [dict get $::unit $inst] 1
    } elseif { [passes_through $inst] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          set labels [dict merge $labels [net_backward [$input getNet]]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      dict set labels port 1
    }
  }
  dict unset ::visiting $id
  dict set ::backward_of $id $labels
  return $labels
}

dict for {inst kind} $group {
  if { $kind ne "logic" } {
    continue
  }
  if { [dict get $unit $inst] ne "" } {
    dict set role $inst name
    continue
  }
  set labels {}
  foreach net [loaded_outputs $inst] {
    set labels [dict merge $labels [net_forward $net]]
  }
  dict unset labels port
  set basis "output cone"
  if { [dict size $labels] == 0 } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set labels [dict merge $labels [net_backward [$iterm getNet]]]
      }
    }
    dict unset labels port
    set basis "input cone"
  }
  if { [dict size $labels] == 1 } {
    dict set unit $inst [lindex [dict keys $labels] 0]
    dict set role $inst $basis
  } elseif { [dict size $labels] > 1 } {
    dict set unit $inst shared
    dict set role $inst "$basis, [dict size $labels] units"
  } else {
    dict set unit $inst none
    dict set role $inst "no register reached"
  }
}

# clock part of the registers' internal power
# The run's activity is applied as the power check applied it, and each register is valued
# again with every pin but its clock held at its duty without toggling. What remains is the
# clock pin's internal power under the Liberty state conditions that the workload gives.
namespace eval ::so {}
source $run/activity/activity.tcl
set registers {}
dict for {inst kind} $group {
  if { $kind eq "register" || ($kind eq "spare" && [string match flop* [dict get $role $inst]]) } {
    lappend registers $inst
  }
}
set internal {}
foreach inst $registers {
  dict set internal $inst [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 0]
}
foreach inst $registers {
  set clocked 0
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    if { [is_clock_net [[sta::sta_to_db_pin $pin] getNet]] } {
      incr clocked
      continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if { ![info exists ::so::activity($key)] } {
      fail "no activity for $key"
    }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
  }
  # an unused spare flip-flop has its clock pin on a tie net and none on a clock net
  set tied [expr {$clocked == 0 && [dict get $group $inst] eq "spare"
                  && [string match *_tie*_lo [[[$inst findITerm CLK] getNet] getName]]}]
  if { $clocked != 1 && !$tied } {
    fail "[plain [$inst getName]] has $clocked pins on clock nets"
  }
}
set clock_internal {}
foreach inst $registers {
  dict set clock_internal $inst [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 0]
}

set table [open $output w]
fconfigure $table -buffersize 1000000

# layers
# The database holds the flow's correlated layer capacitance, which is nearly zero on Metal1, so
# the wire of a clock net is weighted across its layers by the kit's LEF area and edge values.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if { [info exists ::env(TECH_LEF)] } {
  set lef_path $::env(TECH_LEF)
} elseif { [info exists ::env(FLOW_HOME)] } {
  set lef_path $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
} else {
  fail "neither TECH_LEF nor FLOW_HOME is set"
}
if { ![file exists $lef_path] } {
  fail "no technology LEF $lef_path"
}
set handle [open $lef_path]
set lef [read $handle]
close $handle
set area_cap {}
set edge_cap {}
puts $table [join {columns layer name cpersqdist_pf_per_um2 edgecapacitance_pf_per_um} \t]
foreach name $layers {
  if { ![regexp "\nLAYER $name\n(.*?)\nEND $name\n" $lef -> body]
       || ![regexp {CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;} $body -> area]
       || ![regexp {EDGECAPACITANCE\s+(\S+)\s*;} $body -> edge] } {
    fail "$lef_path gives no capacitance for $name"
  }
  dict set area_cap $name $area
  dict set edge_cap $name $edge
  puts $table [join [list layer $name $area $edge] \t]
}

# instances
puts $table [join {columns instance name cell group unit role clock_net gate internal_w clock_internal_w} \t]
dict for {inst kind} $group {
  set name [plain [$inst getName]]
  set clock -
  set gate -
  if { $kind in {register spare macro clock_gate clock_tree spare_tree} } {
    set net [clock_input $inst]
    if { $kind in {clock_gate clock_tree spare_tree} } {
      set outputs [loaded_outputs $inst]
      if { [llength $outputs] == 1 && [is_clock_net [lindex $outputs 0]] } {
        set clock [plain [[lindex $outputs 0] getName]]
      }
      if { $net != "NULL" && $kind ne "clock_gate" } {
        set gate [gate_above $net]
      }
    } elseif { $net != "NULL" } {
      set clock [plain [$net getName]]
      set gate [gate_above $net]
    }
  }
  set inst_unit [dict get $unit $inst]
  set inst_role [expr {[dict exists $role $inst] ? [dict get $role $inst] : "-"}]
  set values {- -}
  if { [dict exists $internal $inst] } {
    set values [list [dict get $internal $inst] [dict get $clock_internal $inst]]
  }
  puts $table [join [list instance $name [[$inst getMaster] getName] $kind \
    [expr {$inst_unit eq "" ? "-" : $inst_unit}] $inst_role $clock $gate {*}$values] \t]
}

# clock nets: routing by layer, capacitance of wire and pins
puts $table [join [concat {columns net name driver kind} [lmap name $layers {string cat $name _um}] \
  {wire_cap_f pin_cap_f} [lmap name $layers {string cat $name _lef_f}]] \t]
puts $table [join {columns pin net instance pin cap_f} \t]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {net trunk} $clock_nets {
  set lengths {}
  set weights {}
  foreach name $layers {
    dict set lengths $name 0
    dict set weights $name 0.0
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    $path_iterator begin $wire
    while { [$path_iterator getNextPath $path] } {
      while { [$path_iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if { ![dict exists $lengths $layer] } {
          fail "clock net [$net getName] has wire on $layer"
        }
        set box [$shape getBox]
        set length [expr {max([$box dx], [$box dy]) / $dbu}]
        set width [expr {min([$box dx], [$box dy]) / $dbu}]
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        dict set weights $layer [expr {[dict get $weights $layer] + $length * 1e-12 * \
          ([dict get $area_cap $layer] * $width + 2 * [dict get $edge_cap $layer])}]
      }
    }
  }
  set source [dict get $driver $net]
  if { [string match *dbBTerm* $source] } {
    set from "port [$source getName]"
  } else {
    set from [plain "[[$source getInst] getName]/[[$source getMTerm] getName]"]
  }
  set sta_net [sta::find_net [$net getName]]
  if { $sta_net eq "NULL" || $sta_net eq "" } {
    fail "timer has no net [$net getName]"
  }
  set row [list net [plain [$net getName]] $from [expr {$trunk ? "trunk" : "leaf"}]]
  foreach name $layers {
    lappend row [format %.3f [dict get $lengths $name]]
  }
  lappend row [$sta_net wire_capacitance $scene max] [$sta_net pin_capacitance $scene max]
  foreach name $layers {
    lappend row [dict get $weights $name]
  }
  puts $table [join $row \t]
  foreach pin [get_pins -of_objects $sta_net] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set port [$pin liberty_port]
    if { $port eq "NULL" || $port eq "" } {
      fail "[get_full_name $pin] has no Liberty port"
    }
    set inst [plain [get_full_name [$pin instance]]]
    puts $table [join [list pin [plain [$net getName]] $inst [get_property $pin lib_pin_name] \
      [$port capacitance $scene max]] \t]
  }
  foreach port [get_ports -quiet -of_objects $sta_net] {
    if { [get_property $port direction] ne "input" } {
      fail "clock net [$net getName] drives port [get_full_name $port]"
    }
    puts $table [join [list pin [plain [$net getName]] - [get_full_name $port] \
      [sta::port_ext_pin_cap $port max]] \t]
  }
}
close $table
puts "power_groups: [dict size $group] instances, [dict size $clock_nets] clock nets written to $output"

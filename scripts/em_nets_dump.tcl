foreach name {ODB SLOW_SPEF FAST_SPEF SLOW_LIBS FAST_LIBS SDC OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL em_nets_dump: $name is not set"
    exit 1
  }
}
foreach path [list $::env(ODB) $::env(SLOW_SPEF) $::env(FAST_SPEF) $::env(SDC) {*}$::env(SLOW_LIBS) {*}$::env(FAST_LIBS)] {
  if { ![file isfile $path] } {
    puts "FAIL em_nets_dump: no file $path"
    exit 1
  }
}

# both corners
# The slow corner has the largest extracted capacitance and the fast corner the largest pin
# capacitance, the highest supply and the shortest transitions.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes [list [sta::find_scene slow] [sta::find_scene fast]]

source [file join [file dirname [info script]] .. flow clock_nets.tcl]
set clock_class {}
dict for {net trunk} [clock_tree_nets] {
  dict set clock_class [$net getName] [expr {$trunk ? "trunk" : "leaf"}]
}

proc microns { value } {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# larger of the two corners, in fF
proc pin_capacitance { iterm } {
  global pin_caps scenes
  set master [[$iterm getInst] getMaster]
  set key "[$master getName] [[$iterm getMTerm] getName]"
  if { ![dict exists $pin_caps $key] } {
    set cell [sta::find_liberty_cell [$master getName]]
    if { $cell eq "NULL" || $cell eq "" } {
      puts "FAIL em_nets_dump: no Liberty cell [$master getName] for [$iterm getName]"
      exit 1
    }
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    if { $port eq "NULL" || $port eq "" } {
      puts "FAIL em_nets_dump: no Liberty pin for [$iterm getName]"
      exit 1
    }
    set largest 0.0
    foreach scene $scenes {
      set largest [expr {max($largest, [$port capacitance $scene max])}]
    }
    dict set pin_caps $key [expr {$largest * 1e15}]
  }
  return [dict get $pin_caps $key]
}

proc pin_layers { mterm } {
  global mterm_layers
  if { ![dict exists $mterm_layers $mterm] } {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] ne "NULL" } {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    dict set mterm_layers $mterm [join [lsort -unique $layers] ,]
  }
  return [dict get $mterm_layers $mterm]
}

proc box_text { box } {
  return [join [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
}

# cut layer, cut count, bottom and top layer of a via
proc via_text { via } {
  global via_texts
  if { ![dict exists $via_texts $via] } {
    set cuts 0
    set cut_layer ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getType] eq "CUT" } {
        incr cuts
        set cut_layer [$layer getName]
      }
    }
    if { $cuts == 0 } {
      puts "FAIL em_nets_dump: via [$via getName] has no cut"
      exit 1
    }
    dict set via_texts $via [join [list $cut_layer $cuts] \t]
  }
  return [dict get $via_texts $via]
}

set out [open $::env(OUT) w]
puts $out "dump\tem_nets\t1"
puts $out "odb\t$::env(ODB)"
puts $out "spef\tslow\t$::env(SLOW_SPEF)"
puts $out "spef\tfast\t$::env(FAST_SPEF)"
puts $out "sdc\t$::env(SDC)"

# nets, their pins and their wiring
set pin_caps {}
set mterm_layers {}
set via_texts {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set totals {slow 0.0 fast 0.0}
set count 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set sta_net [sta::find_net $name]
  if { $sta_net eq "NULL" || $sta_net eq "" } {
    puts "FAIL em_nets_dump: net $name is not in the timing netlist"
    exit 1
  }
  set wire 0.0
  set corner ""
  foreach scene $scenes corner_name {slow fast} {
    set value [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    dict set totals $corner_name [expr {[dict get $totals $corner_name] + $value}]
    if { $corner eq "" || $value > $wire } {
      set wire $value
      set corner $corner_name
    }
  }
  set class signal
  if { [dict exists $clock_class $name] } {
    set class [dict get $clock_class $name]
  }

  set pins {}
  set drivers {}
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set layers [pin_layers [$iterm getMTerm]]
    if { [$iterm getIoType] eq "OUTPUT" } {
      lappend drivers $pin_name
      lappend pins [join [list pin $pin_name driver 0.0000 $layers [box_text [$iterm getBBox]]] \t]
    } else {
      set cap [pin_capacitance $iterm]
      lappend pins [join [list pin $pin_name load [format %.4f $cap] $layers [box_text [$iterm getBBox]]] \t]
    }
  }
  foreach bterm [$net getBTerms] {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [join [lsort -unique $layers] ,]
    if { [$bterm getIoType] eq "INPUT" } {
      lappend drivers [$bterm getName]
      lappend pins [join [list pin [$bterm getName] driver 0.0000 $layers [box_text [$bterm getBBox]]] \t]
    } else {
      set port [[sta::find_pin [$bterm getName]] port]
      set cap [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
      lappend pins [join [list pin [$bterm getName] load [format %.4f $cap] $layers [box_text [$bterm getBBox]]] \t]
    }
  }

  # shortest transition at the driver, for the peak estimate
  set slew -
  if { [llength $drivers] == 1 } {
    set driver_pin [sta::find_pin [lindex $drivers 0]]
    if { $driver_pin ne "NULL" && $driver_pin ne "" } {
      set slew [format %.4f [get_property $driver_pin slew_min]]
    }
  }

  puts $out [join [list net $name $class [format %.4f $wire] $corner [join $drivers ,] $slew] \t]
  foreach line $pins {
    puts $out $line
  }

  # wire pieces from point to point and vias, as the router wrote them
  if { [$net getWire] ne "NULL" } {
    $path_iterator begin [$net getWire]
    while { [$path_iterator getNextPath $path] } {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      while { [$path_iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        set point [$path_shape cget -point]
        set next_x [$point getX]
        set next_y [$point getY]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          puts $out [join [list via [via_text $via] [microns $next_x] [microns $next_y] \
            [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$via getName]] \t]
        } elseif { $next_x != $x || $next_y != $y } {
          puts $out [join [list wire [[$shape getTechLayer] getName] [microns $x] [microns $y] \
            [microns $next_x] [microns $next_y] [microns [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]]] \t]
        }
        set x $next_x
        set y $next_y
      }
    }
  }
  incr count
}
puts $out [format "total\tslow\t%.4f" [dict get $totals slow]]
puts $out [format "total\tfast\t%.4f" [dict get $totals fast]]
puts $out "end\t$count"
close $out
puts "em_nets_dump: $count nets written to $::env(OUT)"

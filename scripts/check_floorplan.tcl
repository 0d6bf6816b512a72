set project [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

if { [info exists ::env(CASE)] } {
  source $::env(CASE)
}
set die [$block getDieArea]

set failures {}
set checks 0
proc check { name ok detail } {
  global failures checks
  incr checks
  if { $ok } {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $detail"
    lappend failures $name
  }
}

proc um { value } {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc box { object } {
  set rect [$object getBBox]
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# targets of each outline
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set outlines {
  base    {utilization {0.52 0.62} core {2348.16 1470.42} die_area 3536200 channel {100 125}}
  compact {utilization {0.652 0.75} core {2105.76 1307.88} die_area 2829000 channel {85 100}}
}
if { ![dict exists $outlines $variant] } {
  puts "FAIL settings: no targets for the outline $variant"
  exit 1
}
set outline [dict get $outlines $variant]
lassign [dict get $outline utilization] target_utilization utilization_limit
lassign [dict get $outline core] target_core_width target_core_height
set channel_range [dict get $outline channel]
set aspect_range {1.58 1.62}
set target_chains 8
set keepout_um 5
set pin_keepout_um 10

# flow settings, a derivative's own over the base's
set settings [dict create]
set setting_files [list $project/flow/config.mk]
if { $variant != "base" } {
  lappend setting_files $project/flow/$variant.mk
}
foreach setting_file $setting_files {
  set config [open $setting_file]
  foreach line [split [read $config] "\n"] {
    if { [regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value] } {
      dict set settings $name [string trim $value]
    }
  }
  close $config
}
set wanted [dict create MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5 IO_PLACER_H Metal3 \
  IO_PLACER_V Metal2 CORE_TARGET_UTILIZATION $target_utilization CORE_WIDTH_UM $target_core_width \
  CORE_HEIGHT_UM $target_core_height \
  SCAN_CHAINS $target_chains MACRO_KEEPOUT_UM $keepout_um MACRO_KEEPOUT_PIN_UM $pin_keepout_um]
set wrong {}
dict for {name value} $wanted {
  if { ![dict exists $settings $name] || [dict get $settings $name] != $value } {
    lappend wrong "$name should be $value"
  }
}
set pdn [open $project/flow/pdn.tcl]
if { [string match *TopMetal2* [read $pdn]] } {
  lappend wrong "the power grid names TopMetal2"
}
close $pdn
check settings [expr {[llength $wrong] == 0}] [join $wrong ", "]

# outline and utilization
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set aspect [expr {double($die_width) / $die_height}]
set die_area [expr {double($die_width) * $die_height / $dbu / $dbu}]
set off_grid [expr {$core_width % $site_width || $core_height % $row_height}]
check outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1] && !$off_grid && \
  $die_area <= [dict get $outline die_area]}] \
  [format "die %s x %s um (%.0f um2, %.3f:1), core %s x %s um%s" [um $die_width] [um $die_height] $die_area $aspect \
  [um $core_width] [um $core_height] [expr {$off_grid ? ", off the site and row grid" : ""}]]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  }
  if { [$master getType] == "CORE" || [$master isBlock] } {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$cell_area / (double($core_width) * $core_height)}]
check utilization [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $utilization_limit}] \
  [format "%.1f%% of the core" [expr {100 * $utilization}]]

# macros: legal, in their columns and facing their lanes
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "[$inst getName] outside the core"
  }
  if { [$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid] } {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height } {
    lappend illegal "[$inst getName] off the site and row grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM FIXED LOCKED} } {
    lappend illegal "[$inst getName] is not fixed"
  }
  foreach other $macros {
    if { $other != $inst && [overlaps [box $inst] [box $other]] } {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
check macro_legal [expr {[llength $illegal] == 0}] [join $illegal ", "]

proc bank { name } {
  global macros
  foreach inst $macros {
    if { [string match *$name* [$inst getName]] } {
      return $inst
    }
  }
  return ""
}

set wrong {}
foreach lane {0 1 2 3} {
  set a [bank bank_a$lane]
  set b [bank bank_b$lane]
  if { $a == "" || $b == "" } {
    lappend wrong "lane $lane has no pair of banks"
    continue
  }
  if { [$a getOrient] != "R0" || [$b getOrient] != "MX" } {
    lappend wrong "lane $lane is [$a getOrient]/[$b getOrient], not R0/MX"
  }
  set channel [expr {double([[$a getBBox] yMin] - [[$b getBBox] yMax]) / $dbu}]
  if { $channel < [lindex $channel_range 0] || $channel > [lindex $channel_range 1] } {
    lappend wrong "lane $lane channel is $channel um"
  }
}
check macro_orientation [expr {[llength $wrong] == 0}] [join $wrong ", "]

set wrong {}
foreach {lane side} {0 west 1 west 2 east 3 east} {
  foreach name [list bank_a$lane bank_b$lane] {
    set inst [bank $name]
    if { $inst == "" } {
      continue
    }
    set box [$inst getBBox]
    if { ($side == "west" && [$box xMin] != [$core xMin]) || ($side == "east" && [$core xMax] - [$box xMax] >= $site_width) } {
      lappend wrong "$name is not flush with the $side edge"
    }
  }
}
foreach {north south} {1 0 3 2} {
  set top [bank bank_a$north]
  set lower [bank bank_b$north]
  set below [bank bank_a$south]
  if { $top == "" || $lower == "" || $below == "" } {
    continue
  }
  if { [$core yMax] - [[$top getBBox] yMax] >= $row_height } {
    lappend wrong "bank_a$north is not flush with the north edge"
  }
  set gap [expr {([[$lower getBBox] yMin] - [[$below getBBox] yMax]) / double($dbu)}]
  if { $gap < [dict get $settings LANE_GAP_UM] || $gap >= [dict get $settings LANE_GAP_UM] + $row_height / double($dbu) } {
    lappend wrong [format "lanes $north and $south are %.2f um apart, not back to back with a %s um gap" $gap [dict get $settings LANE_GAP_UM]]
  }
}
check macro_columns [expr {[llength $wrong] == 0}] [join $wrong ", "]

# keep-outs: a blockage over each, and no cell inside
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_keepout [expr {int($pin_keepout_um * $dbu)}]
  set keepout [expr {int($keepout_um * $dbu)}]
  set bottom [expr {[$inst getOrient] == "R0" ? $pin_keepout : $keepout}]
  set top [expr {[$inst getOrient] == "MX" ? $pin_keepout : $keepout}]
  lappend keepouts [list \
    [expr {max([$core xMin], [$box xMin] - $keepout)}] [expr {max([$core yMin], [$box yMin] - $bottom)}] \
    [expr {min([$core xMax], [$box xMax] + $keepout)}] [expr {min([$core yMax], [$box yMax] + $top)}]]
}
# each strip of a keep-out beside its memory lies under one blockage
set wrong {}
foreach keepout $keepouts inst $macros {
  lassign $keepout x1 y1 x2 y2
  lassign [box $inst] mx1 my1 mx2 my2
  foreach strip [list [list $x1 $y1 $x2 $my1] [list $x1 $my2 $x2 $y2] [list $x1 $my1 $mx1 $my2] [list $mx2 $my1 $x2 $my2]] {
    lassign $strip sx1 sy1 sx2 sy2
    if { $sx2 <= $sx1 || $sy2 <= $sy1 } {
      continue
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      lassign [box $blockage] bx1 by1 bx2 by2
      if { $bx1 <= $sx1 && $by1 <= $sy1 && $bx2 >= $sx2 && $by2 >= $sy2 } {
        set covered 1
      }
    }
    if { !$covered } {
      lappend wrong "no blockage over [um $sx1] [um $sy1] beside [$inst getName]"
    }
  }
}
# cells are held out of the keep-outs once they are legalized
set legalized 1
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE" || ![$inst isPlaced] } {
    continue
  }
  lassign [box $inst] x y
  if { ($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height } {
    set legalized 0
  }
  foreach keepout $keepouts {
    if { [overlaps [box $inst] $keepout] } {
      incr intruders
      if { $intruders <= 5 } {
        lappend inside [$inst getName]
      }
    }
  }
}
if { $legalized && $intruders > 0 } {
  lappend wrong "$intruders cells inside, such as [join $inside {, }]"
}
if { !$legalized } {
  puts "NOTE placement is not legalized, so cells in keep-outs are not judged"
}
check keepouts [expr {[llength $wrong] == 0}] [join $wrong ", "]

# pins
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set spine_west [[[bank bank_a1] getBBox] xMax]
set spine_east [[[bank bank_a3] getBBox] xMin]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend wrong "$name is not placed"
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } else {
    set edge east
  }
  if { [regexp {^adc_sample\[(\d+)\]$} $name -> bit] } {
    set rule [list south [expr {$bit / 10}]]
  } elseif { [regexp {^dac_baseline\[(\d+)\]$} $name -> bit] } {
    set rule [list south [expr {$bit / 8}]]
  } elseif { $name in {core_clk core_rst_n} } {
    set rule {south centre}
  } elseif { $name in {turn_marker injection_flag beam_permit injection_inhibit} } {
    set rule {west third}
  } elseif { [regexp {^(readout|reg)_} $name] } {
    set rule {north spine}
  } elseif { [regexp {^(scan_enable|test_mode|scan_in|scan_out)} $name] } {
    set rule {east third}
  } else {
    set rule {none none}
  }
  lassign $rule side place
  set ok [expr {$edge == $side}]
  switch $place {
    centre { set ok [expr {$ok && abs($x - $die_width / 2) < $die_width / 20}] }
    third { set ok [expr {$ok && $y < $die_height / 3}] }
    spine { set ok [expr {$ok && $x > $spine_west && $x < $spine_east}] }
    none { set ok 0 }
    default { set ok [expr {$ok && $x >= $place * $die_width / 4 && $x < ($place + 1) * $die_width / 4}] }
  }
  set layer_ok [expr {$layer == ($edge in {south north} ? "Metal2" : "Metal3")}]
  if { !$ok || !$layer_ok } {
    lappend wrong "$name on the $edge edge at [um $x] [um $y] on $layer"
  }
}
check pins [expr {[llength $wrong] == 0}] [join [lrange $wrong 0 9] ", "]

# supplies: TopMetal1 pins, nothing on TopMetal2, every macro supply pin on its net
set top_supply [$tech findLayer TopMetal1]
set wrong {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    lappend wrong "no net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if { [$wire isVia] || $layer == "NULL" } {
        continue
      }
      if { [$layer getRoutingLevel] > [$top_supply getRoutingLevel] } {
        lappend wrong "$net_name has a wire on [$layer getName]"
        break
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if { [lsort -unique $pin_layers] != "TopMetal1" } {
    lappend wrong "$net_name pins on [lsort -unique $pin_layers]"
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm getSigType] in {POWER GROUND} } {
      set net [$iterm getNet]
      set expected [expr {$pin == "VSS!" ? "VSS" : "VDD"}]
      if { $net == "NULL" || [$net getName] != $expected } {
        lappend wrong "[$inst getName]/$pin is not on $expected"
      }
    }
  }
}
check supplies [expr {[llength $wrong] == 0}] [join [lrange $wrong 0 9] ", "]

# scan
proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# the port that a pin traces back to, through buffers and clock gates
proc source_port { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set from [driver $net]
    if { $from == "" } {
      return ""
    }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_slgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan inputs, latches and ports reached from a net through buffers
proc scan_loads { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^sg13g2_(buf|dlygate)} $master] && [[$inst findITerm X] getNet] != "NULL" } {
        lappend nets [[$inst findITerm X] getNet]
      } elseif { $pin == "SCD" || ([string match sg13g2_dllrq* $master] && $pin == "D") } {
        lappend found $iterm
      }
    }
  }
  return $found
}

set flops {}
set wrong {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(df|sdfb)} $master] } {
    lappend wrong "[$inst getName] is $master"
  }
  # An unused spare flip-flop (Specification, Spare cells) has its scan enable and scan data on
  # its island's tie net and is in no chain until a change puts it to use.
  if { [string match sg13g2_sdfrbp* $master] && [string match spare_* [$inst getName]] } {
    set scan_enable_net [[$inst findITerm SCE] getNet]
    if { $scan_enable_net != "NULL" && [regexp {^spare_.*_tie[0-9]+_lo$} [$scan_enable_net getName]] } {
      continue
    }
  }
  if { [string match sg13g2_sdfrbp* $master] } {
    lappend flops $inst
    if { [source_port [$inst findITerm SCE]] != "scan_enable" } {
      lappend wrong "[$inst getName] scan enable is not driven by scan_enable"
    }
  }
}
check scan_flops [expr {[llength $flops] > 0 && [llength $wrong] == 0}] \
  "[llength $flops] scan flops; [join [lrange $wrong 0 4] {, }]"

set stitched 0
foreach inst $flops {
  if { [[$inst findITerm SCD] getNet] != "NULL" } {
    set stitched 1
    break
  }
}
if { !$stitched } {
  puts "NOTE scan chains are not stitched yet"
} else {
  set wrong {}
  set lengths {}
  set visited [dict create]
  set reg_chains 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      lappend wrong "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    set last ""
    while { 1 } {
      set loads [scan_loads $net]
      if { [llength $loads] != 1 } {
        lappend wrong "chain $chain forks or breaks after [expr {$last == {} ? {its input} : [$last getName]}]"
        break
      }
      set load [lindex $loads 0]
      if { [string match *BTerm* $load] } {
        if { [$load getName] != "scan_out\[$chain\]" } {
          lappend wrong "chain $chain ends on [$load getName]"
        }
        break
      }
      set inst [$load getInst]
      if { [dict exists $visited $inst] } {
        lappend wrong "chain $chain meets [$inst getName] twice"
        break
      }
      dict set visited $inst 1
      if { [string match sg13g2_dllrq* [[$inst getMaster] getName]] } {
        set reset [driver [[$inst findITerm RESET_B] getNet]]
        if { $reset == "" || ![string match sg13g2_tiehi* [[[$reset getInst] getMaster] getName]] } {
          lappend wrong "lockup latch [$inst getName] reset is not tied high"
        }
        lappend domains latch
      } else {
        incr length
        lappend domains [source_port [$inst findITerm CLK]]
        set last $inst
      }
      set net [[$inst findITerm Q] getNet]
      if { $net == "NULL" } {
        lappend wrong "chain $chain stops at [$inst getName]"
        break
      }
    }
    if { $last != "" && [regexp {_sync\.stage1\$} [$last getName]] } {
      lappend wrong "chain $chain ends on the first stage [$last getName]"
    }
    if { $length > 0 && ![regexp {^(core_clk )*(latch (reg_clk )+)?$} "$domains "] } {
      lappend wrong "chain $chain clocks are not core_clk then a latch and reg_clk"
    }
    if { "reg_clk" in $domains } {
      incr reg_chains
    }
    lappend lengths $length
  }
  set stitched_flops 0
  foreach inst $flops {
    if { [dict exists $visited $inst] } {
      incr stitched_flops
    }
  }
  if { $stitched_flops != [llength $flops] } {
    lappend wrong "[expr {[llength $flops] - $stitched_flops}] scan flops are in no chain"
  }
  if { $reg_chains != 1 } {
    lappend wrong "reg_clk flops are on $reg_chains chains"
  }
  set sorted [lsort -integer $lengths]
  if { [llength $sorted] == $target_chains && [lindex $sorted end] - [lindex $sorted 0] > 1 } {
    lappend wrong "chain lengths $lengths"
  }
  check scan_chains [expr {[llength $wrong] == 0}] [join [lrange $wrong 0 9] ", "]
  puts "scan chain lengths: $lengths"
}

puts "floorplan: [expr {$checks - [llength $failures]}] passed, [llength $failures] failed"
if { [llength $failures] > 0 } {
  exit 1
}

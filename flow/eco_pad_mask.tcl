read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# names in the database keep the brackets of bus bits escaped
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# nets of the change
set new_nets {
  u_register_file.offset_decode[13]
  u_register_file.offset_select_next[13]
  u_register_file.offset_select[13]
  u_register_file.pad_mask_write_unbuffered
  u_register_file.pad_mask_write
  u_register_file.permit_pad_mask_next[0]
  u_register_file.permit_pad_mask_next[1]
  u_register_file.permit_pad_mask_next[2]
  u_register_file.permit_pad_mask_next[3]
  permit_pad_mask[0]
  permit_pad_mask[1]
  permit_pad_mask[2]
  permit_pad_mask[3]
  u_permit_unit.tag_valid_n[1]
  u_permit_unit.tag_valid_n[2]
  u_permit_unit.tag_valid_n[3]
  u_permit_unit.tag_valid_unmasked[0]
  u_permit_unit.tag_valid_unmasked[1]
  u_permit_unit.tag_valid_unmasked[2]
  u_permit_unit.tag_valid_unmasked[3]
  u_register_file.pad_mask_select_n
  u_register_file.pad_mask_select
  u_register_file.read_value_masked_n[1]
  u_register_file.read_value_masked_n[3]
  u_register_file.read_value_masked[0]
  u_register_file.read_value_masked[1]
  u_register_file.read_value_masked[2]
  u_register_file.read_value_masked[3]
}

# instance, pin, net
# Spare islands c07_r04 and c08_r04 lie between the address and write-data registers and the
# permit unit's input gates, c08_r03 and c08_r02 beside the last gates of the read multiplexer.
# The mask write enable reaches four multiplexers up to 350 um apart, and the inverted-input NOR
# alone gave them 1.007 ns of slew at the slow corner, so the island's buffer repeats it.
set connections {
  spare_c07_r04_nor0   A    _060774_
  spare_c07_r04_nor0   B    _060733_
  spare_c07_r04_nor0   Y    u_register_file.offset_decode[13]

  spare_c08_r04_mux0   A0   u_register_file.offset_select[13]
  spare_c08_r04_mux0   A1   u_register_file.offset_decode[13]
  spare_c08_r04_mux0   S    net20509
  spare_c08_r04_mux0   X    u_register_file.offset_select_next[13]
  spare_c08_r04_flop0  D    u_register_file.offset_select_next[13]
  spare_c08_r04_flop0  Q    u_register_file.offset_select[13]

  spare_c08_r04_norb0  A    net18416
  spare_c08_r04_norb0  B_N  u_register_file.offset_select[13]
  spare_c08_r04_norb0  Y    u_register_file.pad_mask_write_unbuffered
  spare_c08_r04_bufw0  A    u_register_file.pad_mask_write_unbuffered
  spare_c08_r04_bufw0  X    u_register_file.pad_mask_write

  spare_c07_r04_mux0   A0   permit_pad_mask[0]
  spare_c07_r04_mux0   A1   access_wdata[0]
  spare_c07_r04_mux0   S    u_register_file.pad_mask_write
  spare_c07_r04_mux0   X    u_register_file.permit_pad_mask_next[0]
  spare_c07_r04_flop0  D    u_register_file.permit_pad_mask_next[0]
  spare_c07_r04_flop0  Q    permit_pad_mask[0]
  spare_c07_r04_mux1   A0   permit_pad_mask[1]
  spare_c07_r04_mux1   A1   access_wdata[1]
  spare_c07_r04_mux1   S    u_register_file.pad_mask_write
  spare_c07_r04_mux1   X    u_register_file.permit_pad_mask_next[1]
  spare_c07_r04_flop1  D    u_register_file.permit_pad_mask_next[1]
  spare_c07_r04_flop1  Q    permit_pad_mask[1]
  spare_c08_r04_mux1   A0   permit_pad_mask[2]
  spare_c08_r04_mux1   A1   access_wdata[2]
  spare_c08_r04_mux1   S    u_register_file.pad_mask_write
  spare_c08_r04_mux1   X    u_register_file.permit_pad_mask_next[2]
  spare_c08_r04_flop1  D    u_register_file.permit_pad_mask_next[2]
  spare_c08_r04_flop1  Q    permit_pad_mask[2]
  spare_c08_r03_mux1   A0   permit_pad_mask[3]
  spare_c08_r03_mux1   A1   access_wdata[3]
  spare_c08_r03_mux1   S    u_register_file.pad_mask_write
  spare_c08_r03_mux1   X    u_register_file.permit_pad_mask_next[3]
  spare_c08_r03_flop0  D    u_register_file.permit_pad_mask_next[3]
  spare_c08_r03_flop0  Q    permit_pad_mask[3]

  spare_c07_r04_norb0  A    permit_pad_mask[0]
  spare_c07_r04_norb0  B_N  u_histogram_engine.g_queue[0].u_hit_queue.push
  spare_c07_r04_norb0  Y    u_permit_unit.tag_valid_unmasked[0]
  _148692_             A    u_permit_unit.tag_valid_unmasked[0]
  _148696_             A    u_permit_unit.tag_valid_unmasked[0]
  spare_c07_r04_inv0   A    u_histogram_engine.g_queue[1].u_hit_queue.push
  spare_c07_r04_inv0   Y    u_permit_unit.tag_valid_n[1]
  spare_c07_r04_nor1   A    permit_pad_mask[1]
  spare_c07_r04_nor1   B    u_permit_unit.tag_valid_n[1]
  spare_c07_r04_nor1   Y    u_permit_unit.tag_valid_unmasked[1]
  _148700_             A    u_permit_unit.tag_valid_unmasked[1]
  _148704_             A    u_permit_unit.tag_valid_unmasked[1]
  spare_c08_r04_inv0   A    net16651
  spare_c08_r04_inv0   Y    u_permit_unit.tag_valid_n[2]
  spare_c08_r04_nor1   A    permit_pad_mask[2]
  spare_c08_r04_nor1   B    u_permit_unit.tag_valid_n[2]
  spare_c08_r04_nor1   Y    u_permit_unit.tag_valid_unmasked[2]
  _148708_             A    u_permit_unit.tag_valid_unmasked[2]
  _148712_             A    u_permit_unit.tag_valid_unmasked[2]
  spare_c08_r04_inv1   A    u_histogram_engine.g_queue[3].u_hit_queue.push
  spare_c08_r04_inv1   Y    u_permit_unit.tag_valid_n[3]
  spare_c08_r04_nor0   A    permit_pad_mask[3]
  spare_c08_r04_nor0   B    u_permit_unit.tag_valid_n[3]
  spare_c08_r04_nor0   Y    u_permit_unit.tag_valid_unmasked[3]
  _148716_             A    u_permit_unit.tag_valid_unmasked[3]
  _150120_             A    u_permit_unit.tag_valid_unmasked[3]

  spare_c08_r03_nand0  A    net15418
  spare_c08_r03_nand0  B    u_register_file.offset_select[13]
  spare_c08_r03_nand0  Y    u_register_file.pad_mask_select_n
  spare_c08_r03_inv1   A    u_register_file.pad_mask_select_n
  spare_c08_r03_inv1   Y    u_register_file.pad_mask_select
  spare_c08_r03_ao0    A1   permit_pad_mask[0]
  spare_c08_r03_ao0    A2   u_register_file.pad_mask_select
  spare_c08_r03_ao0    B1   _064120_
  spare_c08_r03_ao0    X    u_register_file.read_value_masked[0]
  place14434           A    u_register_file.read_value_masked[0]
  spare_c08_r03_aoi0   A1   permit_pad_mask[1]
  spare_c08_r03_aoi0   A2   u_register_file.pad_mask_select
  spare_c08_r03_aoi0   B1   _063928_
  spare_c08_r03_aoi0   Y    u_register_file.read_value_masked_n[1]
  spare_c08_r03_inv0   A    u_register_file.read_value_masked_n[1]
  spare_c08_r03_inv0   Y    u_register_file.read_value_masked[1]
  place14416           A    u_register_file.read_value_masked[1]
  spare_c08_r02_ao0    A1   permit_pad_mask[2]
  spare_c08_r02_ao0    A2   u_register_file.pad_mask_select
  spare_c08_r02_ao0    B1   _063742_
  spare_c08_r02_ao0    X    u_register_file.read_value_masked[2]
  place14435           A    u_register_file.read_value_masked[2]
  spare_c08_r02_aoi0   A1   permit_pad_mask[3]
  spare_c08_r02_aoi0   A2   u_register_file.pad_mask_select
  spare_c08_r02_aoi0   B1   _063545_
  spare_c08_r02_aoi0   Y    u_register_file.read_value_masked_n[3]
  spare_c08_r02_inv1   A    u_register_file.read_value_masked_n[3]
  spare_c08_r02_inv1   Y    u_register_file.read_value_masked[3]
  place14417           A    u_register_file.read_value_masked[3]

  spare_c07_r04_flop0  SCE  scan_enable_tree_0_255_net
  spare_c07_r04_flop1  SCE  scan_enable_tree_0_255_net
  spare_c08_r04_flop0  SCE  scan_enable_tree_0_603_net
  spare_c08_r04_flop1  SCE  scan_enable_tree_0_603_net
  spare_c08_r03_flop0  SCE  scan_enable_tree_0_583_net
}

# scan splices: each spare flip-flop goes in ahead of the named chain flop
set splices {
  {u_slot_tagger.line_set[1]$_DFF_PN0_} {spare_c07_r04_flop0 spare_c07_r04_flop1}
  {u_histogram_engine.u_set_control.overrun_count[3]$_DFFE_PN0P_} {spare_c08_r04_flop0 spare_c08_r04_flop1}
  {u_histogram_engine.queue_overflows[8]$_DFF_PN0_} {spare_c08_r03_flop0}
}

# every name resolved before anything changes
foreach name $new_nets {
  if { [$block findNet [db_name $name]] != "NULL" } {
    error "eco: net $name exists already"
  }
}
foreach {inst_name pin net_name} $connections {
  set inst [$block findInst [db_name $inst_name]]
  if { $inst == "NULL" || [$inst findITerm $pin] == "NULL" } {
    error "eco: no pin $inst_name/$pin"
  }
  if { [$block findNet [db_name $net_name]] == "NULL" && $net_name ni $new_nets } {
    error "eco: no net $net_name"
  }
}
foreach {flop_name spares} $splices {
  if { [$block findInst [db_name $flop_name]] == "NULL" } {
    error "eco: no chain flop $flop_name"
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
foreach name $new_nets {
  odb::dbNet_create $block [db_name $name]
}
set touched {}
set used {}
foreach {inst_name pin net_name} $connections {
  set inst [$block findInst [db_name $inst_name]]
  set iterm [$inst findITerm $pin]
  set net [$block findNet [db_name $net_name]]
  if { [string match spare_* $inst_name] } {
    $inst setDoNotTouch 0
    dict set used $inst_name 1
  }
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $old setDoNotTouch 0
    dict set touched $old 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net 1
}

# scan splices
foreach {flop_name spares} $splices {
  set scan_in [[$block findInst [db_name $flop_name]] findITerm SCD]
  set net [$scan_in getNet]
  foreach spare $spares {
    set scd [[$block findInst $spare] findITerm SCD]
    [$scd getNet] setDoNotTouch 0
    dict set touched [$scd getNet] 1
    $scd disconnect
    $scd connect $net
    set net [[[$block findInst $spare] findITerm Q] getNet]
  }
  dict set touched [$scan_in getNet] 1
  $scan_in disconnect
  $scan_in connect $net
  dict set touched $net 1
}

foreach net [dict keys $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $used] spare cells used, [dict size $touched] nets rewired"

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

detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -verbose 1

# antennas of the rewired nets, mended with diodes of the islands
# A diode goes beside the load farthest from the driver, from the nearest island whose diode is
# still on its tie net.
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_free_diode { net used } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [center [$iterm getInst]]
    }
  }
  set far ""
  set far_distance -1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}]
    if { $distance > $far_distance } {
      set far [list $x $y]
      set far_distance $distance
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
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $far 0]) + abs($y - [lindex $far 1])}]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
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
      error "eco: no free spare diode for [$net getName]"
    }
    set tie [[$diode findITerm A] getNet]
    $diode setDoNotTouch 0
    $tie setDoNotTouch 0
    [$diode findITerm A] disconnect
    [$diode findITerm A] connect $net
    dict set used [$diode getName] 1
    dict set touched $tie 1
    foreach rewired [list $net $tie] {
      if { [$rewired getWire] != "NULL" } {
        odb::dbWire_destroy [$rewired getWire]
      }
    }
    puts "eco: antenna round $round, [$diode getName] on [$net getName]"
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

source $::env(PROJECT_FLOW_DIR)/detail_route_post.tcl
dict for {name signature} $trunk_before {
  if { [wire_signature [$block findNet $name]] ne $signature } {
    error "eco: trunk $name differs from the base after routing"
  }
}

# scan chain report with the new lengths
# A chain is followed from its input port through buffers and delay cells to each scan data
# pin in turn. The lockup latch ahead of the reg_clk segment is passed but not counted.
proc next_scan_pin { net } {
  set queue [list $net]
  set seen {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" || ($master eq "sg13g2_dllrq_1" && $pin eq "D") } {
        return $inst
      }
      if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return ""
}

proc scan_chain { chain } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while { [set inst [next_scan_pin $net]] ne "" } {
    if { [[$inst getMaster] getName] ne "sg13g2_dllrq_1" } {
      lappend flops $inst
    }
    set net [[$inst findITerm Q] getNet]
    if { [llength $flops] > 100000 } {
      error "scan_chain: chain $chain loops"
    }
  }
  return $flops
}

set report [open $::env(ECO_REPORTS)/3_3_scan_chains.rpt w]
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set flops [scan_chain $chain]
  puts $report "chain $chain length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
# The scan enable lines describe the trees as the placement built them and are kept as they are.
set base_report [open $::env(BASE_SCAN_REPORT)]
foreach line [split [read $base_report] "\n"] {
  if { [regexp {^(scan_enable|test_enable): } $line] } {
    puts $report $line
  }
}
close $base_report
close $report

set list [open $::env(ECO_RESULTS)/spares_used.txt w]
puts $list [join [lsort [dict keys $used]] "\n"]
close $list

write_db $::env(ECO_RESULTS)/6_1_fill.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set band [expr {30 * [$block getDbUnitsPerMicron]}]

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc is_first_stage { inst } {
  return [regexp {_sync\.stage1\$} [$inst getName]]
}

# a chain never ends on a synchronizer's first stage: move the last other flop behind it
proc away_from_first_stage { order } {
  if { ![is_first_stage [lindex $order end]] } {
    return $order
  }
  set index [expr {[llength $order] - 2}]
  while { $index > 0 && [is_first_stage [lindex $order $index]] } {
    incr index -1
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# a register whose reset pin is on a reset net and not on a tie cell
proc has_reset { inst } {
  set net [[$inst findITerm RESET_B] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a chain ends on a register with an asynchronous reset
# A register without reset at the end leaves scan_out unknown after reset in functional mode.
# The reset register of the chain's last clock segment whose move to the end adds the least
# wire, from the segment's head to the scan output, is moved there. The move stays inside the
# segment, so the clock order holds and no second lockup latch is needed.
proc end_on_reset { segment head tail } {
  set last [lindex $segment end]
  if { [has_reset $last] } {
    return $segment
  }
  set best ""
  set best_cost 0
  for { set index 0 } { $index < [llength $segment] - 1 } { incr index } {
    set inst [lindex $segment $index]
    if { ![has_reset $inst] || [is_first_stage $inst] } {
      continue
    }
    set previous [expr {$index ? [location [lindex $segment [expr {$index - 1}]]] : $head}]
    set next [location [lindex $segment [expr {$index + 1}]]]
    set here [location $inst]
    set cost [expr {[distance $previous $next] + [distance [location $last] $here] + [distance $here $tail] \
      - [distance $previous $here] - [distance $here $next] - [distance [location $last] $tail]}]
    if { $best eq "" || $cost < $best_cost } {
      set best $index
      set best_cost $cost
    }
  }
  if { $best eq "" } {
    error "scan_stitch: no register with a reset in the last clock segment, which ends on [$last getName]"
  }
  return [concat [lreplace $segment $best $best] [list [lindex $segment $best]]]
}

# snake through bands from south to north, west to east and back
proc snake_order { insts band } {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# up the west half of a strip and down the east half, so that both ends lie in the south
proc u_order { insts band } {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach item [lsort -integer -index 0 $by_x] {
    if { [llength $west] < $half } {
      lappend west [lindex $item 1]
    } else {
      lappend east [lindex $item 1]
    }
  }
  return [concat [snake_order $west $band] [lreverse [snake_order $east $band]]]
}

proc output_net { inst } {
  set q [$inst findITerm Q]
  if { [$q getNet] == "NULL" } {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$q getNet]
}

# the net behind an input port and its input buffer
proc input_net { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
      return [output_net_of_buffer [$iterm getInst]]
    }
  }
  return $net
}

proc output_net_of_buffer { inst } {
  set output [$inst findITerm X]
  if { [$output getNet] == "NULL" } {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$output getNet]
}

# the tie cell that held an unstitched scan output low
proc drop_tie { net } {
  if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 } {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# the buffer that drives a scan output, beside its pin
# buffer_ports leaves its output buffer next to the tie cell that drove the port, so it is
# moved to the pin, or added where the port had none.
proc output_buffer { bterm } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set buffer ""
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [is_buffer [$iterm getInst]] } {
        set buffer [$iterm getInst]
      }
    }
  }
  if { $buffer == "" } {
    set stem [string map {"\[" "_" "\]" ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${stem}_buffer]
    if { $net != "NULL" } {
      $bterm disconnect
      drop_tie $net
    }
    set net [odb::dbNet_create $block ${stem}_buffered]
    $bterm connect $net
    [$buffer findITerm X] connect $net
  }
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# scan flops by clock domain
set reg_flops {}
foreach cell [all_registers -clock [get_clocks reg_clk] -edge_triggered -cells] {
  lappend reg_flops [sta::sta_to_db_inst $cell]
}
set core_flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [lsearch -exact $reg_flops $inst] < 0 } {
    lappend core_flops $inst
  }
}

# balanced lengths, with the reg_clk segment at the end of the chain of the centre strip
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
set host [expr {$chains / 2}]
set quotas {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  lappend quotas [expr {$chain == $host ? $length - [llength $reg_flops] : $length}]
}

# vertical strips west to east, one a chain
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set start 0
set orders {}
foreach quota $quotas {
  set strip {}
  foreach item [lrange $by_x $start [expr {$start + $quota - 1}]] {
    lappend strip [lindex $item 1]
  }
  lappend orders [away_from_first_stage [u_order $strip $band]]
  incr start $quota
}

set report [open $::env(REPORTS_DIR)/3_3_scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $chain != $host } {
    set order [end_on_reset $order [pin_location $scan_in] [pin_location $scan_out]]
  }
  set net [input_net $scan_in]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  set last [lindex $order end]

  # lockup latch ahead of the reg_clk segment
  # The latch opens while the launching core_clk flop's clock is low, which holds its data
  # for half a cycle against skew between the two shift clocks.
  if { $chain == $host } {
    set segment [away_from_first_stage [snake_order $reg_flops $band]]
    set segment [end_on_reset $segment [location [lindex $segment 0]] [pin_location $scan_out]]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$chain]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$chain]
    lassign [location [lindex $segment 0]] x y
    foreach inst [list $latch $tie] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    [$tie findITerm L_HI] connect [odb::dbNet_create $block scan_lockup_reset_$chain]
    [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $net
    set net [output_net $latch]
    foreach inst $segment {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
    }
    set order [concat $order $segment]
  }

  set sink [output_buffer $scan_out]
  set old [$sink getNet]
  if { $old != "NULL" } {
    $sink disconnect
    drop_tie $old
  }
  $sink connect $net
  puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}

# scan enable trees
# Buffering for the fanout limit of 8 strings a net through dozens of buffers, far beyond a
# shift cycle, so the enables are rebuilt as balanced trees: groups of eight loads by location,
# each under a buffer at its centre, level by level up to the driver.
proc split_group { pins size } {
  if { [llength $pins] <= $size } {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [location [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $pin]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size] [split_group [lrange $sorted $half end] $size]]
}

proc rebuild_tree { root name } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sinks {}
  set old_buffers {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_buffer [$iterm getInst]] && [[[$iterm getInst] findITerm X] getNet] != "NULL" } {
        lappend old_buffers [$iterm getInst]
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach buffer $old_buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  foreach sink $sinks {
    if { [$sink getNet] != "NULL" } {
      $sink disconnect
    }
    $sink connect $root
  }

  set loads $sinks
  set level 0
  while { [llength $loads] > 8 } {
    set next {}
    set index 0
    foreach group [split_group $loads 8] {
      set master [$db findMaster [expr {$level ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
      set buffer [odb::dbInst_create $block $master ${name}_tree_${level}_$index]
      set net [odb::dbNet_create $block ${name}_tree_${level}_$index]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach pin $group {
        lassign [location [$pin getInst]] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $group]}]
        set y [expr {$y + $pin_y / [llength $group]}]
        $pin disconnect
        $pin connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $root
      lappend next [$buffer findITerm A]
      incr index
    }
    set loads $next
    incr level
  }
  return "$name: [llength $sinks] loads, [llength $old_buffers] buffers replaced by $level levels"
}

puts $report [rebuild_tree [input_net [$block findBTerm scan_enable]] scan_enable]

# the clock gates' test enable, behind the gate that joins scan_enable and test_mode
foreach inst [$block getInsts] {
  if { [string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    set driver [[$inst findITerm SCE] getNet]
    break
  }
}
while { 1 } {
  set source ""
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] } {
      set source [$iterm getInst]
    }
  }
  if { $source == "" || ![is_buffer $source] } {
    break
  }
  set driver [[$source findITerm A] getNet]
}
puts $report [rebuild_tree $driver test_enable]

close $report
puts [exec cat $::env(REPORTS_DIR)/3_3_scan_chains.rpt]

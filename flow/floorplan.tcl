set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 910 "expected one macro matching $pattern, found [llength $found]"
  }
  return $found
}

proc snap_down { value grid } {
  return [expr {($value / $grid) * $grid}]
}

proc snap_up { value grid } {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# bank columns
# Each lane's banks face each other across the channel, bank_a in R0 with its pins at the
# bottom and bank_b in MX with its pins at the top. The bottom edge of every bank lies on a
# row boundary, so the channel and the gap between two lanes are whole rows.
set sample [find_macro *bank_a0*]
set macro_width [[$sample getMaster] getWidth]
set macro_height [[$sample getMaster] getHeight]
set channel [expr {int($::env(LANE_CHANNEL_UM) * $dbu)}]
set lane_pitch [snap_up [expr {$macro_height + $channel}] $row_height]
# Lanes stood back to back with 1.44 um between them broke NW.b1 (1.8 um of p-well
# between n-wells of different nets) along every such edge, so they keep a gap.
set lane_gap [expr {int($::env(LANE_GAP_UM) * $dbu)}]
set back_pitch [snap_up [expr {$macro_height + $lane_gap}] $row_height]

set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set north_a [snap_down [expr {$core_height - $macro_height}] $row_height]
set north_b [expr {$north_a - $lane_pitch}]
set south_a [expr {$north_b - $back_pitch}]
set south_b [expr {$south_a - $lane_pitch}]
set west [$core xMin]
set east [expr {[$core xMin] + [snap_down [expr {$core_width - $macro_width}] $site_width]}]
if { $south_b < 0 || $east < $west + $macro_width } {
  utl::error FLW 911 "the bank columns do not fit the core"
}

set banks [list \
  *bank_a1* $west $north_a R0  *bank_b1* $west $north_b MX \
  *bank_a0* $west $south_a R0  *bank_b0* $west $south_b MX \
  *bank_a3* $east $north_a R0  *bank_b3* $east $north_b MX \
  *bank_a2* $east $south_a R0  *bank_b2* $east $south_b MX]

foreach {pattern x y orient} $banks {
  set inst [find_macro $pattern]
  $inst setOrient $orient
  $inst setLocation $x [expr {[$core yMin] + $y}]
  $inst setPlacementStatus FIRM
}

# keep-outs, wider on the pin edge
set keepout [expr {int($::env(MACRO_KEEPOUT_UM) * $dbu)}]
set pin_keepout [expr {int($::env(MACRO_KEEPOUT_PIN_UM) * $dbu)}]
# The macro placer adds a blockage's area to the memory's that it covers, which overfills the
# compact outline (MPL-0065), so there the keep-out is drawn as four strips around the memory.
set keepout_ring [expr {[info exists ::env(MACRO_KEEPOUT_RING)] && $::env(MACRO_KEEPOUT_RING)}]
foreach {pattern x y orient} $banks {
  set box [[find_macro $pattern] getBBox]
  set bottom [expr {$orient == "R0" ? $pin_keepout : $keepout}]
  set top [expr {$orient == "MX" ? $pin_keepout : $keepout}]
  set x0 [expr {max([$core xMin], [$box xMin] - $keepout)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $bottom)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $keepout)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $top)}]
  if { !$keepout_ring } {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    continue
  }
  foreach {bx0 by0 bx1 by1} [list $x0 $y0 $x1 [$box yMin] $x0 [$box yMax] $x1 $y1 \
      $x0 [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMin] $x1 [$box yMax]] {
    if { $bx1 > $bx0 && $by1 > $by0 } {
      odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1
    }
  }
}

# pins
# Pins are spread at a fixed pitch around a centre on the die edge. The front-end pins of
# pad p sit in the middle of the p-th quarter of the south edge, pad 0 westmost.
proc place_pin_group { names edge centre pitch } {
  if { $edge == "south" || $edge == "north" } {
    set layer Metal2
    set size {0.2 1.0}
  } else {
    set layer Metal3
    set size {1.0 0.2}
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    switch $edge {
      south { set location [list $start 0] }
      north { set location [list $start [expr {double([$die yMax]) / $dbu}]] }
      west { set location [list 0 $start] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $start] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

proc bus_bits { bus } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp "^${bus}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index] } {
      lappend bits [list $index [$bterm getName]]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set samples [bus_bits adc_sample]
set baselines [bus_bits dac_baseline]
set sample_bits [expr {[llength $samples] / 4}]
set baseline_bits [expr {[llength $baselines] / 4}]
for {set pad 0} {$pad < 4} {incr pad} {
  set names [concat \
    [lrange $samples [expr {$pad * $sample_bits}] [expr {($pad + 1) * $sample_bits - 1}]] \
    [lrange $baselines [expr {$pad * $baseline_bits}] [expr {($pad + 1) * $baseline_bits - 1}]]]
  place_pin_group $names south [expr {$die_width * (2 * $pad + 1) / 8.0}] 9.6
}
place_pin_group {core_clk core_rst_n} south [expr {$die_width / 2}] 9.6

place_pin_group {turn_marker injection_flag beam_permit injection_inhibit} west \
  [expr {$die_height / 6}] 9.6

set scan_pins {scan_enable test_mode}
foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] {
  lappend scan_pins $scan_in $scan_out
}
place_pin_group $scan_pins east [expr {$die_height / 6}] 9.6

# the north pins share the spine between the bank columns
set north_pins [concat [bus_bits readout_data] readout_valid readout_ready \
  reg_clk reg_rst_n reg_req reg_write [bus_bits reg_addr] [bus_bits reg_wdata] \
  reg_ack [bus_bits reg_rdata]]
set spine [expr {double($east - $west - $macro_width) / $dbu}]
set north_pitch [expr {min(4.8, floor($spine / [llength $north_pins] / 0.48) * 0.48)}]
place_pin_group $north_pins north [expr {$die_width / 2}] $north_pitch

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 912 "pin [$bterm getName] has no place in the floorplan"
  }
}

# scan flops replace the plain ones before the power grid is built
source $::env(PROJECT_SCRIPTS_DIR)/scan_replace.tcl

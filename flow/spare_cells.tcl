# Spare-cell islands (Specification, Spare cells)
#
# Sourced by the global placement hook, after the scan chains are stitched. Each island is one
# set of ISLAND_CELLS, put at a point of a grid of SPARE_PITCH_UM over the standard-cell area
# and at the same pitch along the middle of each channel between two memories; the detailed
# placer then legalizes the cells around that point. A grid point on a memory or its keep-out
# is dropped, and so is an island that is the nearest island of no logic cell.
#
# Every spare input, the flip-flops' clock included, is tied low through a tie cell of its
# island that drives at most eight pins, the kit's fanout limit; outputs are left unconnected.
# The flip-flops are the design's own scan flop with reset and stay out of the clock tree and
# the scan chains. Their reset pin is on the reset net of the nearest register clocked straight
# from core_clk, so a metal change that uses one needs only its clock and data. Gates, ties,
# diodes and tie nets are set dont_touch, so that no repair resizes or removes them. The
# flip-flops are not, since a dont_touch reset pin stops the repair from buffering its net.

set spare_pitch_um [expr {[info exists ::env(SPARE_PITCH_UM)] ? $::env(SPARE_PITCH_UM) : 150.0}]
set spare_keepout_um 15.0
set spare_tie_fanout 8

# kind, master, count
set ::spare_island_cells {
  flop  sg13g2_sdfrbpq_1    2
  mux   sg13g2_mux2_1       2
  nand  sg13g2_nand2_1      2
  nor   sg13g2_nor2_1       2
  norb  sg13g2_nor2b_1      1
  nandt sg13g2_nand3_1      1
  nort  sg13g2_nor3_1       1
  inv   sg13g2_inv_1        2
  aoi   sg13g2_a21oi_1      1
  ao    sg13g2_a21o_1       1
  xor   sg13g2_xor2_1       1
  bufw  sg13g2_buf_2        1
  bufs  sg13g2_buf_8        1
  hold  sg13g2_dlygate4sd3_1 1
  diode sg13g2_antennanp    2
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch_um * $dbu)}]
set keepout [expr {round($spare_keepout_um * $dbu)}]

# memories with their keep-out
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc spare_on_macro { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# island points: the grid, then the channels between memories stacked in one column
set points {}
set column 0
for { set x [expr {[$core xMin] + $pitch / 2}] } { $x < [$core xMax] } { incr x $pitch } {
  set row 0
  for { set y [expr {[$core yMin] + $pitch / 2}] } { $y < [$core yMax] } { incr y $pitch } {
    if { ![spare_on_macro $x $y $macro_boxes] } {
      lappend points [list [format "c%02d_r%02d" $column $row] $x $y]
    }
    incr row
  }
  incr column
}
set channel 0
foreach upper $macro_boxes {
  lassign $upper - - - - ux0 uy0 ux1 uy1
  set below ""
  foreach lower $macro_boxes {
    lassign $lower - - - - lx0 ly0 lx1 ly1
    if { $lx0 == $ux0 && $lx1 == $ux1 && $ly1 < $uy0 && ($below eq "" || $ly1 > [lindex $below 1]) } {
      set below [list $ly0 $ly1]
    }
  }
  if { $below eq "" || $uy0 - [lindex $below 1] < 4 * $keepout } {
    continue
  }
  set y [expr {([lindex $below 1] + $uy0) / 2}]
  set index 0
  for { set x [expr {$ux0 + $pitch / 2}] } { $x < $ux1 } { incr x $pitch } {
    lappend points [list [format "h%02d_%02d" $channel $index] $x $y]
    incr index
  }
  incr channel
}

# logic cells at their global placement, before any island is made
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$inst isPlaced] } {
    continue
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} } {
      set box [$inst getBBox]
      lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
if { [llength $logic] == 0 } {
  error "spare_cells: no placed logic cell"
}

# registers clocked straight from core_clk, for the reset of each island's flip-flops
set clock_net [$block findNet core_clk]
if { $clock_net == "NULL" } {
  error "spare_cells: no net core_clk"
}
set reset_sources {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [$inst getMaster] ne "" && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" } {
    set reset [[$inst findITerm RESET_B] getNet]
    if { $reset != "NULL" } {
      lappend reset_sources [list {*}[$inst getLocation] $reset]
    }
  }
}
if { [llength $reset_sources] == 0 } {
  error "spare_cells: no register with a reset on core_clk"
}
proc spare_nearest_reset { x y sources } {
  set best ""
  set best_distance 0
  foreach source $sources {
    lassign $source sx sy net
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# supply pins are joined here, since global_connect passes over a dont_touch cell
set supply_net [$block findNet VDD]
set ground_net [$block findNet VSS]
if { $supply_net == "NULL" || $ground_net == "NULL" } {
  error "spare_cells: no VDD or VSS net"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set islands {}
foreach point $points {
  lassign $point label x y
  set prefix spare_$label
  set cells {}
  foreach {kind master_name count} $::spare_island_cells {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      error "spare_cells: no master $master_name"
    }
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}${index}]
      if { $inst == "NULL" } {
        error "spare_cells: could not create ${prefix}_${kind}${index}"
      }
      lappend cells $inst
    }
  }

  # cells in three rows from the island point
  set offsets {0 0 0}
  set tie_pins {}
  foreach inst $cells {
    set lane [expr {[lsearch -exact $cells $inst] % 3}]
    set cx [expr {$x + [lindex $offsets $lane]}]
    set cx [expr {[$core xMin] + ($cx - [$core xMin]) / $site_width * $site_width}]
    set cy [expr {[$core yMin] + (($y - [$core yMin]) / $row_height + $lane) * $row_height}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    lset offsets $lane [expr {[lindex $offsets $lane] + [[$inst getMaster] getWidth]}]
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      set pin [$mterm getName]
      if { $pin eq "RESET_B" } {
        [$inst findITerm RESET_B] connect [spare_nearest_reset $x $y $reset_sources]
      } else {
        lappend tie_pins [$inst findITerm $pin]
      }
    }
  }

  # tie cells, each driving at most spare_tie_fanout pins
  set tie_index 0
  set tie_nets {}
  for { set first 0 } { $first < [llength $tie_pins] } { incr first $spare_tie_fanout } {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie${tie_index}]
    set net [odb::dbNet_create $block ${prefix}_tie${tie_index}_lo]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $tie_pins $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    set tx [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width - (1 + $tie_index) * [[$tie getMaster] getWidth]}]
    $tie setLocation $tx [expr {[$core yMin] + (($y - [$core yMin]) / $row_height + $tie_index % 3) * $row_height}]
    $tie setPlacementStatus PLACED
    lappend cells $tie
    lappend tie_nets $net
    incr tie_index
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type eq "POWER" } {
        $iterm connect $supply_net
      } elseif { $type eq "GROUND" } {
        $iterm connect $ground_net
      }
    }
  }
  dict set islands $label [list $cells $tie_nets]
}

# islands that serve logic
# Every logic cell is given the island whose centre is nearest to it (Manhattan distance), and
# an island given no cell is removed with its cells and tie nets.
set centres {}
dict for {label island} $islands {
  set box [[lindex $island 0 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach inst [lindex $island 0] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [list $label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set served {}
foreach cell $logic {
  lassign $cell cell_x cell_y
  set best ""
  set best_distance 0
  foreach centre $centres {
    lassign $centre label x y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $label
      set best_distance $distance
    }
  }
  dict set served $best 1
}

set ::spare_instances {}
set removed {}
dict for {label island} $islands {
  lassign $island cells tie_nets
  if { ![dict exists $served $label] } {
    foreach net $tie_nets {
      odb::dbNet_destroy $net
    }
    foreach inst $cells {
      odb::dbInst_destroy $inst
    }
    lappend removed $label
    continue
  }
  foreach inst $cells {
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  lappend ::spare_instances {*}$cells
}
puts "spare cells: [expr {[dict size $islands] - [llength $removed]}] islands at a pitch of $spare_pitch_um um,\
  [llength $::spare_instances] cells"
puts "spare islands removed as the nearest island of no logic cell: [llength $removed] ([join $removed])"

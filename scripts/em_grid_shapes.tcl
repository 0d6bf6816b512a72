read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SHAPES) w]

proc microns {args} {
  global dbu
  set values {}
  foreach value $args {
    lappend values [format %.4f [expr {double($value) / $dbu}]]
  }
  return [join $values "\t"]
}

puts $out "design\t[$block getName]"
puts $out "dbu\t$dbu"

# rows and their cell utilization
# Rows split by the macros share a y, so they are joined. Fillers and decaps are left out, so the
# figure shows where the logic that draws current sits.
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {![info exists used($y)]} {
    set used($y) 0
    set row_width($y) 0
    set row_names($y) {}
    set row_x0($y) [$box xMin]
    set row_x1($y) [$box xMax]
    set row_y1($y) [$box yMax]
  }
  set row_width($y) [expr {$row_width($y) + [$box dx]}]
  lappend row_names($y) [$row getName]
  set row_x0($y) [expr {min($row_x0($y), [$box xMin])}]
  set row_x1($y) [expr {max($row_x1($y), [$box xMax])}]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match sg13g2_decap_* [$master getName]]
      || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if {[info exists used($y)]} {
    set used($y) [expr {$used($y) + [$box getDX]}]
  }
}
set index 0
foreach y [lsort -integer [array names used]] {
  puts $out [format "row\t%d\t%s\t%s\t%.4f" $index [join $row_names($y) ,] \
    [microns $row_x0($y) $y $row_x1($y) $row_y1($y)] [expr {double($used($y)) / $row_width($y)}]]
  incr index
}

# special wires and vias of the supply nets
foreach net [$block getNets] {
  if {[lsearch {POWER GROUND} [$net getSigType]] < 0} {
    continue
  }
  set name [$net getName]
  puts $out "net\t$name\t[$net getSigType]"
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out "wire\t$name\t[[$box getTechLayer] getName]\t[$box getWireShapeType]\t[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        }
      }
      lassign [$box getViaXY] x y
      puts $out "via\t$name\t[$via getName]\t[[$via getBottomLayer] getName]\t$cut_layer\t[[$via getTopLayer] getName]\t[microns $x $y]\t$cuts"
    }
  }
}

# supply pins of the macros
# The transform is applied here by hand, because the Tcl binding does not take a dbTransform.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  if {[lsearch {R0 R180 MX MY} $orient] < 0} {
    puts "Error: macro [$inst getName] has orientation $orient"
    exit 1
  }
  set box [$inst getBBox]
  puts $out "macro\t[$inst getName]\t[[$inst getMaster] getName]\t[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  lassign [$inst getOrigin] origin_x origin_y
  set flip_x [expr {$orient eq "R180" || $orient eq "MY" ? -1 : 1}]
  set flip_y [expr {$orient eq "R180" || $orient eq "MX" ? -1 : 1}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry isVia]} {
          puts "Error: via in the supply pin [$iterm getName]"
          exit 1
        }
        set x0 [expr {$origin_x + $flip_x * [$geometry xMin]}]
        set x1 [expr {$origin_x + $flip_x * [$geometry xMax]}]
        set y0 [expr {$origin_y + $flip_y * [$geometry yMin]}]
        set y1 [expr {$origin_y + $flip_y * [$geometry yMax]}]
        set box [microns [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        puts $out "pin\t[$net getName]\t[$inst getName]\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t[[$geometry getTechLayer] getName]\t$box"
      }
    }
  }
}

puts $out "end"
close $out
puts "supply geometry of [$block getName] written to $::env(SHAPES)"

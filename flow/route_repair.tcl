# nets that the extraction reads in parts, encoded again
# The detailed router can end a branch of a net on a point of another branch without joining the
# two in the wire's encoding. Such a net is whole in the layout and in LVS, but the extraction
# reads it as two networks and leaves pins without parasitics. flow/split_nets.tcl lists such
# nets, and the wire of each is written again here from its own shapes, as a tree from the
# driver with every branch joined where it starts. No shape moves.
set block [ord::get_db_block]

# shapes of a net's routing from a DEF of the block
# Each element is {segment layer x1 y1 x2 y2}, {via layer x y name} or {rect layer x y dx1 dy1 dx2 dy2}.
proc net_elements { path name } {
  set file [open $path]
  set in_nets 0
  set found 0
  set text ""
  while { [gets $file line] >= 0 } {
    if { !$in_nets } {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if { !$found } {
      if { [regexp {^\s*- (\S+) } $line -> net] && $net eq $name } {
        set found 1
      } else {
        continue
      }
    }
    append text " $line"
    if { [regexp {;\s*$} $line] } {
      break
    }
  }
  close $file
  if { !$found } {
    error "route repair: $name not in $path"
  }
  set routed [string first "+ ROUTED" $text]
  if { $routed < 0 } {
    error "route repair: $name has no routing in $path"
  }
  set text [string map {"+ ROUTED" " NEW" ";" " " "(" " ( " ")" " ) "} [string range $text $routed end]]
  set elements {}
  set tokens [regexp -all -inline {\S+} $text]
  set index 0
  while { $index < [llength $tokens] } {
    set token [lindex $tokens $index]
    if { $token eq "NEW" } {
      set layer [lindex $tokens [incr index]]
      set last {}
      incr index
      continue
    }
    if { $token eq "(" } {
      set x [lindex $tokens [incr index]]
      set y [lindex $tokens [incr index]]
      incr index
      if { [lindex $tokens $index] ne ")" } {
        error "route repair: unparsed point in $name near [lrange $tokens $index [expr {$index + 3}]]"
      }
      incr index
      if { $x eq "*" } {
        set x [lindex $last 0]
      }
      if { $y eq "*" } {
        set y [lindex $last 1]
      }
      if { [llength $last] } {
        lappend elements [list segment $layer {*}$last $x $y]
      }
      set last [list $x $y]
      continue
    }
    if { $token eq "RECT" } {
      if { [lindex $tokens [incr index]] ne "(" } {
        error "route repair: unparsed patch in $name"
      }
      set box [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
      incr index 5
      if { [lindex $tokens $index] ne ")" } {
        error "route repair: unparsed patch in $name"
      }
      incr index
      lappend elements [list rect $layer {*}$last {*}$box]
      continue
    }
    if { [regexp {^[A-Za-z]} $token] && [llength $last] } {
      set via [[ord::get_db_tech] findVia $token]
      if { $via == "NULL" } {
        error "route repair: via $token of $name is not a technology via"
      }
      lappend elements [list via $layer {*}$last $token]
      set layer [[$via getTopLayer] getName]
      if { $layer eq [lindex $elements end 1] } {
        set layer [[$via getBottomLayer] getName]
      }
      incr index
      continue
    }
    error "route repair: unparsed token $token in $name"
  }
  return $elements
}

# the other layer of a via
proc via_other { name layer } {
  set via [[ord::get_db_tech] findVia $name]
  set top [[$via getTopLayer] getName]
  set bottom [[$via getBottomLayer] getName]
  return [expr {$layer eq $top ? $bottom : $top}]
}

# points of a segment that lie on it, including its ends
proc on_segment { element layer x y } {
  lassign $element kind on x1 y1 x2 y2
  if { $on ne $layer } {
    return 0
  }
  if { $x1 == $x2 && $x == $x1 } {
    return [expr {$y >= min($y1, $y2) && $y <= max($y1, $y2)}]
  }
  if { $y1 == $y2 && $y == $y1 } {
    return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2)}]
  }
  return 0
}

# wire written again as a tree from the driver's pin
proc encode_tree { net elements } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    error "route repair: [$net getName] has no driver"
  }
  set box [$driver getBBox]
  set start ""
  foreach element $elements {
    lassign $element kind layer x y
    if { $kind ne "via" } {
      continue
    }
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      set start [list $layer $x $y]
      break
    }
  }
  if { $start eq "" } {
    error "route repair: no via on the driver pin of [$net getName]"
  }

  set wire [$net getWire]
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer [lindex $start 0]] ROUTED
  set junction [$encoder addPoint [lindex $start 1] [lindex $start 2]]
  set reached [dict create $start $junction]
  set queue [list $start]
  set left $elements
  while { [llength $queue] } {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign $node layer x y
    set keep {}
    foreach element $left {
      set kind [lindex $element 0]
      set next ""
      if { $kind eq "via" && [lindex $element 2] == $x && [lindex $element 3] == $y
           && ($layer eq [lindex $element 1] || $layer eq [via_other [lindex $element 4] [lindex $element 1]]) } {
        $encoder newPath [dict get $reached $node] ROUTED
        set other [via_other [lindex $element 4] $layer]
        set next [list $other $x $y]
        set id [$encoder addTechVia [$tech findVia [lindex $element 4]]]
      } elseif { $kind eq "segment" && [on_segment $element $layer $x $y] } {
        lassign $element kind on x1 y1 x2 y2
        foreach end [list [list $x1 $y1] [list $x2 $y2]] {
          if { [lindex $end 0] == $x && [lindex $end 1] == $y } {
            continue
          }
          if { [dict exists $reached [list $layer {*}$end]] } {
            continue
          }
          $encoder newPath [dict get $reached $node] ROUTED
          set id [$encoder addPoint {*}$end]
          dict set reached [list $layer {*}$end] $id
          lappend queue [list $layer {*}$end]
        }
        continue
      } elseif { $kind eq "rect" && [lindex $element 1] eq $layer && [lindex $element 2] == $x && [lindex $element 3] == $y } {
        $encoder newPath [dict get $reached $node] ROUTED
        $encoder addRect {*}[lrange $element 4 7]
        continue
      } else {
        lappend keep $element
        continue
      }
      if { ![dict exists $reached $next] } {
        dict set reached $next $id
        lappend queue $next
      }
    }
    set left $keep
  }
  $encoder end
  if { [llength $left] } {
    error "route repair: [llength $left] shapes of [$net getName] not reached from its driver: [lrange $left 0 3]"
  }
}

set names {}
set handle [open $::env(SPLIT_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  if { $name ne "" } {
    lappend names $name
  }
}
close $handle
puts "route repair: [llength $names] nets read in parts by the extraction: $names"

if { [llength $names] > 0 } {
  set def $::env(RESULTS_DIR)/6_1_route_repair.def
  odb::write_def $block $def
  foreach name $names {
    encode_tree [$block findNet $name] [net_elements $def $name]
  }
  file delete $def
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "route repair: [llength $names] nets encoded again"
}

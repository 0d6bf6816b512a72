source $::env(PROJECT_FLOW_DIR)/clock_rules.tcl
set block [ord::get_db_block]

# reserved leaf loads tied low again
set unloaded 0
foreach reserved $::reserved_loads {
  lassign $reserved name tie
  set clock_pin [[$block findInst $name] findITerm CLK]
  set leaf [$clock_pin getNet]
  $clock_pin disconnect
  set tie_net [$block findNet $tie]
  $tie_net setDoNotTouch 0
  $clock_pin connect $tie_net
  $tie_net setDoNotTouch 1
  if { [llength [$leaf getITerms]] == 1 } {
    incr unloaded
  }
}
puts "reserved leaf loads tied low: [llength $::reserved_loads], leaves left without a load: $unloaded"
estimate_parasitics -placement
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pin_location { iterm } {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# halves a group of pins across its longer side until no part has more than size pins
proc split_by_location { pins size } {
  if { [llength $pins] <= $size } {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $pin]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

# a clock buffer in the middle of its loads, with its input left open
# The buffer and its net never share a name, which would make the parasitics file ambiguous.
proc add_clock_buffer { name cell loads } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set x 0
  set y 0
  foreach pin $loads {
    lassign [pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $loads]}]
    set y [expr {$y + $pin_y / [llength $loads]}]
    if { [$pin getNet] != "NULL" } {
      $pin disconnect
    }
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a buffered branch from source to the pins, with leaves of leaf_size pins
# Above the leaves every buffer drives two, which keeps each wire short enough for the
# clock slew limit across the width of the core.
proc build_branch { name source pins leaf_size } {
  set loads $pins
  set size $leaf_size
  set level 0
  while { $level == 0 || [llength $loads] > 1 } {
    set next {}
    set index 0
    foreach group [split_by_location $loads $size] {
      set cell [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
      set buffer [add_clock_buffer ${name}_clock_${level}_$index $cell $group]
      lappend next [$buffer findITerm A]
      if { $level == 0 } {
        lappend ::branch_leaves($name) ${name}_clock_${level}_$index
      }
      incr index
    }
    set loads $next
    set size 2
    incr level
  }
  [lindex $loads 0] connect $source
  return [[lindex $loads 0] getInst]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# late arrival of every sink of core_clk at the slow corner, by branch
proc sink_latencies {} {
  set branch_pins {}
  foreach name [array names ::branch_leaves] {
    foreach net $::branch_leaves($name) {
      foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        dict set branch_pins [get_full_name $pin] $name
      }
    }
  }
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] != "core_clk" } {
      continue
    }
    set name [get_full_name $pin]
    set group [expr {[dict exists $branch_pins $name] ? [dict get $branch_pins $name] : "tree"}]
    dict lappend latencies $group [get_property $pin arrival_max_rise]
  }
  return $latencies
}

proc report_sink_latencies { title } {
  puts "clock latency, $title"
  dict for {group values} [sink_latencies] {
    puts [format "  %-10s %5d sinks  min %.3f  mean %.3f  max %.3f ns" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
}

# roots at the clock pins
# A buffer beside each clock pin keeps the port's own net short, so the long wire to the
# tree is driven by a clock buffer and not by the outside driver.
foreach port {core_clk reg_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double(min(max([$box yCenter], [$core yMin]), [$core yMax] - 3780)) / $dbu}]
  insert_buffer -net $port -buffer_cell sg13g2_buf_16 -location [list $x $y] \
    -buffer_name ${port}_root_buffer -net_name ${port}_root
}

# early branches
# The front-end registers and the memory clock pins hang from the root by branches of their
# own, whose arrival is then set by delay cells at their top. One tap serves the two memories
# of a lane, whose clock pins face each other across its channel.
set root_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set root_net [[[$iterm getInst] findITerm X] getNet]
}
set branch_tops {}
foreach {branch leaf_size} {front_end 8 memory 2} {
  dict set branch_tops $branch [build_branch $branch $root_net [dict get $::early_sinks $branch] $leaf_size]
}

# fanout limit
# The tree builder can leave the top buffer of a small gated tree driving more than 8
# buffers, so such loads are split across new buffers placed among them.
dict for {net trunk} [clock_tree_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set index 0
  foreach group [split_by_location $loads 8] {
    set buffer [add_clock_buffer [$net getName]_split_$index sg13g2_buf_16 $group]
    [$buffer findITerm A] connect $net
    incr index
  }
  puts "[$net getName]: [llength $loads] loads split over $index buffers"
}

# registers on trunk nets
# The tree builder can hang a lone register straight on a branch that also drives buffers.
# Such a register gets a leaf buffer of its own, so that every net is either a trunk or a leaf.
dict for {net trunk} [clock_tree_nets] {
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          incr buffers
        }
      }
    } elseif { [$inst isBlock] || [[$inst getMaster] isSequential] } {
      lappend registers $iterm
    }
  }
  if { $buffers > 0 && [llength $registers] > 0 } {
    set buffer [add_clock_buffer [$net getName]_leaf sg13g2_buf_4 $registers]
    [$buffer findITerm A] connect $net
  }
}

# sinks on both sides of a memory
# In the compact outline the tree builder gathered sinks of two lane channels, which a column's
# memories part, on one net. Its wire across the memories slowed the clock edge past sign-off's
# limit at those pins. Where LEAF_SPAN_UM is set, a buffer-driven net that drives no other buffer,
# whose loads lie farther apart across the rows and have a memory in the widest gap between them,
# is split at that gap. The far part gets a copy of the driver on the same input net, so that its
# arrival stays level with the rest of the tree, which a buffer level more would not.
proc memory_between { lower upper } {
  set bottom [lindex $lower end 0]
  set top [lindex $upper 0 0]
  set xs {}
  foreach item [concat $lower $upper] {
    lappend xs [lindex [pin_location [lindex $item 1]] 0]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![$inst isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMax] > $bottom && [$box yMin] < $top && [$box xMax] > $left && [$box xMin] < $right } {
      return 1
    }
  }
  return 0
}

if { [info exists ::env(LEAF_SPAN_UM)] } {
  set span_limit [expr {$::env(LEAF_SPAN_UM) * $dbu}]
  set split 0
  dict for {net trunk} [clock_tree_nets] {
    set loads {}
    set buffered 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        continue
      }
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]] } {
        set buffered 1
      }
      lappend loads [list [lindex [pin_location $iterm] 1] $iterm]
    }
    if { $buffered || [llength $loads] < 2 } {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set gap 0
    set cut 0
    for { set index 1 } { $index < [llength $loads] } { incr index } {
      set step [expr {[lindex $loads $index 0] - [lindex $loads [expr {$index - 1}] 0]}]
      if { $step > $gap } {
        set gap $step
        set cut $index
      }
    }
    if { [lindex $loads end 0] - [lindex $loads 0 0] <= $span_limit || $gap <= $span_limit / 2 } {
      continue
    }
    if { $driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] } {
      puts "[$net getName]: loads across a memory left on their driver, which is no buffer"
      continue
    }
    set source [[$driver findITerm A] getNet]
    if { [llength [$source getITerms]] > 8 } {
      puts "[$net getName]: loads across a memory left on their driver, whose input net is full"
      continue
    }
    set driver_y [lindex [pin_location [$driver findITerm X]] 1]
    set lower [lrange $loads 0 [expr {$cut - 1}]]
    set upper [lrange $loads $cut end]
    if { ![memory_between $lower $upper] } {
      continue
    }
    set lower_y [mean [lmap item $lower {lindex $item 0}]]
    set upper_y [mean [lmap item $upper {lindex $item 0}]]
    set far [expr {abs($lower_y - $driver_y) > abs($upper_y - $driver_y) ? $lower : $upper}]
    set pins {}
    foreach item $far {
      lappend pins [lindex $item 1]
    }
    set buffer [add_clock_buffer [$net getName]_span [[$driver getMaster] getName] $pins]
    [$buffer findITerm A] connect $source
    incr split
    puts [format "%s: loads %.0f um apart, %d beyond a gap of %.0f um moved to a copy of its driver" [$net getName] \
      [expr {double([lindex $loads end 0] - [lindex $loads 0 0]) / $dbu}] [llength $pins] [expr {double($gap) / $dbu}]]
  }
  puts "clock nets split across a memory: $split"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# delay buffers above late branches
# The tree builder pads every clock gate's branch and the register tree to the latest that it
# estimates, and in the compact outline the padded branches came out up to 0.35 ns later than
# the branches it had left unpadded. Where TREE_TRIM is set, a delay buffer of the builder is
# taken out wherever every sink below it still arrives no earlier than the tree's earliest sink
# once it is gone, so the late end of the tree moves in and the skew does not grow.
proc sink_arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc earliest_below { net memo_name } {
  upvar $memo_name memo
  set name [$net getName]
  if { [info exists memo($name)] } {
    return $memo($name)
  }
  set earliest ""
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set below [earliest_below [$output getNet] memo]
          if { $below ne "" && ($earliest eq "" || $below < $earliest) } {
            set earliest $below
          }
        }
      }
    } elseif { [$inst isBlock] || [[$inst getMaster] isSequential] } {
      set arrival [sink_arrival $iterm]
      if { $arrival ne "" && ($earliest eq "" || $arrival < $earliest) } {
        set earliest $arrival
      }
    }
  }
  set memo($name) $earliest
  return $earliest
}

proc buffers_above { inst } {
  set names {}
  while { 1 } {
    set net [[$inst findITerm [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return $names
    }
    set inst $driver
    lappend names [$inst getName]
  }
}

if { [info exists ::env(TREE_TRIM)] } {
  report_sink_latencies "tree as built"
  set removed 0
  for { set round 0 } { $round < 20 } { incr round } {
    set floor [tcl::mathfunc::min {*}[dict get [sink_latencies] tree]]
    array unset memo
    set candidates {}
    foreach inst [$block getInsts] {
      if { ![regexp {^delaybuf_\d+_core_clk} [$inst getName]] } {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      set delay [expr {[sink_arrival [$inst findITerm X]] - [sink_arrival [$inst findITerm A]]}]
      set earliest [earliest_below $output memo]
      if { $earliest eq "" || $earliest - 1.2 * $delay < $floor } {
        continue
      }
      lappend candidates [list [expr {$earliest - $delay}] $inst $input $output [buffers_above $inst]]
    }
    if { [llength $candidates] == 0 } {
      break
    }

    # the latest branch first, and no two buffers on one path in a round, since their delays add
    set taken {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate earliest inst input output above
      set clash 0
      dict for {name path} $taken {
        if { [lsearch -exact $above $name] >= 0 || [lsearch -exact $path [$inst getName]] >= 0 } {
          set clash 1
        }
      }
      if { $clash } {
        continue
      }
      dict set taken [$inst getName] $above
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    estimate_parasitics -placement
    puts "round $round: [dict size $taken] taken out, [llength [dict get [sink_latencies] tree]] tree sinks"
  }
  puts "delay buffers of the tree builder taken out: $removed"
}
report_sink_latencies "branches without delay"

# a delay cell ahead of the branch's top, which becomes the new top
proc delay_stage { top cell location branch } {
  insert_buffer -load_pins [get_pins [$top getName]/A] -buffer_cell $cell -location $location \
    -buffer_name ${branch}_clock_delay_buffer -net_name ${branch}_clock_delay
  foreach iterm [[[$top findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set top [$iterm getInst]
    }
  }
  estimate_parasitics -placement
  return $top
}

proc undo_stage { top } {
  set input [[$top findITerm A] getNet]
  set output [[$top findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $top
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# branch delay
# The SRAM branch is set to arrive 0.45 ns before the latest sink of the tree, which keeps
# 0.15 ns of the 0.6 ns skew window for routing. The front-end branch arrives 0.25 ns before
# it, because at 0.45 ns the DAC outputs missed hold in shift, where they are timed against
# the mean arrival, by 0.065 ns at the fast corner.
set window 0.6
set guards [dict create memory 0.15 front_end 0.35]
set latest [tcl::mathfunc::max {*}[dict get [sink_latencies] tree]]
set steps [dict create memory 0.1 front_end 0.1]

# Where FRONT_END_LEAD_NS is set, the front-end branch is set from the tree's mean instead, to
# arrive at most that lead before it, since each 0.1 ns of lead costs about 0.04 ns of DAC
# output hold in shift at the fast corner. The branch aims at three quarters of the lead, and its
# last stage is the buffer size that lands nearest that aim within the lead.
set lead 0.0
if { [info exists ::env(FRONT_END_LEAD_NS)] } {
  set lead $::env(FRONT_END_LEAD_NS)
  dict set steps front_end [expr {$lead / 4.0}]
}
dict for {branch top} $branch_tops {
  set target [expr {$latest - $window + [dict get $guards $branch]}]
  set fine [expr {$branch eq "front_end" && $lead > 0}]
  if { $fine } {
    set target [expr {[mean [dict get [sink_latencies] tree]] - 0.75 * $lead}]
  }
  puts [format "early branch %s target %.3f ns" $branch $target]
  set location [list [expr {double([lindex [pin_location [$top findITerm A]] 0]) / $dbu}] \
    [expr {double([lindex [pin_location [$top findITerm A]] 1]) / $dbu}]]
  for {set stage 0} {$stage < 12} {incr stage} {
    set gap [expr {$target - [mean [dict get [sink_latencies] $branch]]}]
    if { $gap < [dict get $steps $branch] } {
      break
    }
    set cell [expr {$gap > 0.7 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]

    # the last step is the buffer size whose arrival lands nearest the target
    if { $fine && $gap < 0.3 } {
      set best ""
      foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
        set trial [delay_stage $top $size $location $branch]
        set arrival [mean [dict get [sink_latencies] $branch]]
        set center [mean [dict get [sink_latencies] tree]]
        set miss [expr {abs($target - $arrival) + ($arrival < $center - $lead || $arrival > $center ? 1.0 : 0.0)}]
        puts [format "  %s %s would put the branch at %.3f ns" $branch $size $arrival]
        if { $best eq "" || $miss < [lindex $best 0] } {
          set best [list $miss $size]
        }
        undo_stage $trial
      }
      set cell [lindex $best 1]
    }
    set top [delay_stage $top $cell $location $branch]
    puts [format "  %s %s, branch at %.3f ns" $branch $cell [mean [dict get [sink_latencies] $branch]]]
    if { $fine && $gap < 0.3 } {
      break
    }
  }
}
report_sink_latencies "branches with delay"

# trunk rule
assign_trunk_rule
detailed_placement
check_placement -verbose

source $::env(PROJECT_FLOW_DIR)/clock_repair.tcl

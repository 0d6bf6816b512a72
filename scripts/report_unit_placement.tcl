set project [file dirname [file dirname [file normalize [info script]]]]

# libraries, layout and parasitics
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
source $project/scripts/report_derate.tcl
source $project/scripts/shown_path.tcl

# The constraints set the port loads, which the timer takes up only with the parasitics read again.
read_spef $::env(FINAL_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(OUTPUT) w]
puts $report "unit placement of the pad channels, [shown_path $::env(FINAL_ODB)]"

proc emit { line } {
  puts $::report $line
  puts $line
}

proc um { value } {
  return [expr {double($value) / $::dbu}]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc routed_length { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set length 0
  $::path_iterator begin $wire
  while { [$::path_iterator getNextPath $::wire_path] } {
    while { [$::path_iterator getNextShape $::path_shape] } {
      set shape [$::path_shape cget -shape]
      if { ![$shape isVia] } {
        incr length [$shape getLength]
      }
    }
  }
  return $length
}
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# units named by the hierarchy that synthesis kept in register names
proc unit_of { name } {
  set name [string map {\\ {}} $name]
  if { [regexp {^g_pad\[(\d+)\]\.u_pad_channel\.} $name -> pad] } {
    return pad$pad
  }
  if { [regexp {^u_register_file\.g_pad\[(\d+)\]\.} $name -> pad] } {
    return config$pad
  }
  if { [regexp {^(u_[a-z_]+)\.} $name -> unit] } {
    return $unit
  }
  return ""
}

proc percentile { values fraction } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc spread { insts } {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set count [llength $xs]
  if { $count == 0 } {
    error "report_unit_placement: an empty group of cells"
  }
  return [list $count [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
    [percentile $xs 0.1] [percentile $xs 0.9]]
}

# logic cells and their named units
set logic {}
set label [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE BLOCK CORE_TIEHIGH CORE_TIELOW} } {
    continue
  }
  lappend logic $inst
  set unit [unit_of [$inst getName]]
  if { $unit != "" } {
    dict set label $inst $unit
  }
}
set named $label

# the unnamed logic takes the unit of most of its neighbours on data nets
# Clock, reset, scan-enable and scan-chain pins are left out, since they join every unit.
set control_pins {CLK RESET_B SCE SCD}
set neighbours [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] ni $control_pins } {
      lappend members [$iterm getInst]
    }
  }
  if { [llength $members] < 2 || [llength $members] > 24 } {
    continue
  }
  foreach inst $members {
    foreach other $members {
      if { $other != $inst } {
        dict lappend neighbours $inst $other
      }
    }
  }
}
set free {}
foreach inst $logic {
  if { ![dict exists $label $inst] && [dict exists $neighbours $inst] } {
    lappend free $inst
  }
}
for {set round 0} {$round < 50} {incr round} {
  set changed 0
  foreach inst $free {
    set votes [dict create]
    foreach other [dict get $neighbours $inst] {
      if { [dict exists $label $other] } {
        dict incr votes [dict get $label $other]
      }
    }
    if { [dict size $votes] == 0 } {
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    if { ![dict exists $label $inst] || [dict get $label $inst] != $best } {
      dict set label $inst $best
      incr changed
    }
  }
  if { $changed == 0 } {
    break
  }
}
set unlabelled [expr {[llength $logic] - [dict size $label]}]
emit "logic cells [llength $logic], named [dict size $named], labelled by their neighbours\
  [expr {[dict size $label] - [dict size $named]}] in [expr {$round + 1}] rounds, left without a unit $unlabelled"

# front-end pins of each pad
set core [$block getCoreArea]
emit [format "core %.1f .. %.1f x %.1f .. %.1f um" [um [$core xMin]] [um [$core xMax]] [um [$core yMin]] [um [$core yMax]]]
set pads 4
set sample_bits 10
set dac_bits 8
for {set pad 0} {$pad < $pads} {incr pad} {
  set pins {}
  for {set bit [expr {$pad * $sample_bits}]} {$bit < ($pad + 1) * $sample_bits} {incr bit} {
    lappend pins [$block findBTerm "adc_sample\[$bit\]"]
  }
  for {set bit [expr {$pad * $dac_bits}]} {$bit < ($pad + 1) * $dac_bits} {incr bit} {
    lappend pins [$block findBTerm "dac_baseline\[$bit\]"]
  }
  if { "NULL" in $pins } {
    error "report_unit_placement: a front-end pin of pad $pad is missing"
  }
  set xs {}
  foreach bterm $pins {
    lappend xs [um [lindex [pin_centre $bterm] 0]]
  }
  dict set pin_range $pad [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  dict set pin_terms $pad $pins
}

# placement by unit
emit "\nplacement (um): cells, centroid x y, box x, box y, x from 10% to 90% of the cells"
set groups {}
for {set pad 0} {$pad < $pads} {incr pad} {
  foreach kind {registers logic sample dac_code} {
    dict set groups "pad $pad $kind" {}
  }
}
foreach unit {u_register_file u_slot_tagger u_permit_unit u_histogram_engine u_register_port} {
  dict set groups $unit {}
}
for {set pad 0} {$pad < $pads} {incr pad} {
  dict set groups "configuration $pad" {}
  dict set groups "u_slot_tagger pad $pad" {}
}
dict for {inst unit} $label {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^pad(\d)$} $unit -> pad] } {
    dict lappend groups "pad $pad logic" $inst
    if { [dict exists $named $inst] } {
      dict lappend groups "pad $pad registers" $inst
    }
    if { [regexp {^g_pad\[\d\]\.u_pad_channel\.(sample|dac_code)\[} $name -> kind] } {
      dict lappend groups "pad $pad $kind" $inst
    }
  } elseif { [regexp {^config(\d)$} $unit -> pad] } {
    dict lappend groups "configuration $pad" $inst
  } elseif { [dict exists $groups $unit] } {
    dict lappend groups $unit $inst
  }
  if { [regexp {^u_slot_tagger\.g_tag\[(\d)\]} $name -> pad] } {
    dict lappend groups "u_slot_tagger pad $pad" $inst
  }
}
dict for {group insts} $groups {
  lassign [spread $insts] count x y x_low x_high y_low y_high x_10 x_90
  dict set centroid $group [list $x $y]
  emit [format "%-26s %6d  %7.1f %7.1f  %7.1f..%-7.1f %7.1f..%-7.1f %7.1f..%-7.1f" \
    $group $count $x $y $x_low $x_high $y_low $y_high $x_10 $x_90]
}

emit "\nfront-end pins against the cells (um): pin x range, logic centroid x, offset"
for {set pad 0} {$pad < $pads} {incr pad} {
  lassign [dict get $pin_range $pad] low high
  set middle [expr {($low + $high) / 2}]
  set x [lindex [dict get $centroid "pad $pad logic"] 0]
  dict set offset $pad [expr {$middle - $x}]
  emit [format "pad %d  %7.1f..%-7.1f  %7.1f  %+7.1f" $pad $low $high $x [expr {$middle - $x}]]
}

# the front-end registers already lie over their pins, so they stay in place when a pad is moved
set front_end_registers [dict create]
for {set pad 0} {$pad < $pads} {incr pad} {
  foreach inst [concat [dict get $groups "pad $pad sample"] [dict get $groups "pad $pad dac_code"]] {
    dict set front_end_registers $inst $pad
  }
}

# nets joined through the flow's buffers and delay cells
proc is_repeater { inst } {
  return [expr {[unit_of [$inst getName]] == "" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]}]
}
set parent [dict create]
proc root { net } {
  while { [dict get $::parent $net] != $net } {
    set net [dict get $::parent $net]
  }
  return $net
}
set signal_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" } {
    lappend signal_nets $net
    dict set parent $net $net
  }
}
foreach inst $logic {
  if { ![is_repeater $inst] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if { $input == "NULL" || $output == "NULL" || ![dict exists $parent $input] || ![dict exists $parent $output] } {
    continue
  }
  set a [root $input]
  set b [root $output]
  if { $a != $b } {
    dict set parent $b $a
  }
}

# wire by cluster
set total_signal 0
set total_clock 0
foreach net [$block getNets] {
  set length [routed_length $net]
  switch [$net getSigType] {
    SIGNAL { incr total_signal $length; dict set length_of $net $length }
    CLOCK { incr total_clock $length }
  }
}
if { $total_signal == 0 } {
  error "report_unit_placement: $::env(FINAL_ODB) holds no routed wire"
}
set clusters [dict create]
foreach net $signal_nets {
  dict lappend clusters [root $net] $net
}

# The configuration registers of a pad are read by that pad alone, so they and the logic labelled
# with them move with it. Each cluster is charged to the pads that its data pins reach, and its
# half-perimeter is taken as placed and with every pad and its configuration moved by its offset.
set wire [dict create]
set front_end_lengths [dict create]
foreach {top nets} $clusters {
  set length 0
  set ends {}
  set ports {}
  foreach net $nets {
    incr length [dict get $length_of $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![is_repeater $inst] && [[$iterm getMTerm] getName] ni $control_pins } {
        lappend ends [list $inst [expr {[dict exists $label $inst] ? [dict get $label $inst] : "unlabelled"}]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ports $bterm
    }
  }
  set touched {}
  foreach end $ends {
    if { [regexp {^(?:pad|config)(\d)$} [lindex $end 1] -> pad] && $pad ni $touched } {
      lappend touched $pad
    }
  }
  if { [llength $touched] == 0 } {
    continue
  }
  set front_end 0
  foreach bterm $ports {
    if { [regexp {^(adc_sample|dac_baseline)\[} [$bterm getName]] } {
      set front_end 1
    }
  }
  set boxes {}
  foreach shift {0 1} {
    set xs {}
    set ys {}
    foreach end $ends {
      lassign $end inst unit
      lassign [centre $inst] x y
      if { $shift && [regexp {^(?:pad|config)(\d)$} $unit -> moved] && ![dict exists $front_end_registers $inst] } {
        set x [expr {$x + [dict get $offset $moved] * $::dbu}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm $ports {
      lassign [pin_centre $bterm] x y
      lappend xs $x
      lappend ys $y
    }
    lappend boxes [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  foreach pad $touched {
    set units [lsort -unique [lmap end $ends {lindex $end 1}]]
    if { $front_end } {
      set kind "pins"
      dict lappend front_end_lengths $pad [um $length]
    } elseif { $units == [list pad$pad] } {
      set kind "internal"
    } elseif { "u_slot_tagger" in $units } {
      set kind "slot tagger"
    } elseif { $units == [lsort [list config$pad pad$pad]] } {
      set kind "configuration"
    } elseif { $units == [list config$pad] } {
      set kind "inside the configuration"
    } elseif { "u_register_file" in $units || [llength $touched] > 1 } {
      set kind "register file"
    } else {
      set kind "other units"
    }
    set share [expr {1.0 / [llength $touched]}]
    foreach {field value} [list clusters 1 routed $length placed [lindex $boxes 0] moved [lindex $boxes 1]] {
      dict set wire $pad $kind $field [expr {([dict exists $wire $pad $kind $field] ? \
        [dict get $wire $pad $kind $field] : 0) + $share * $value}]
    }
  }
}

emit "\nwire by pad and kind of net (um): nets joined through repeaters, routed length,\
  half-perimeter of the data pins as placed and with the pad and its configuration moved over its pins"
set pad_routed 0
set kinds {pins internal configuration "inside the configuration" "register file" "slot tagger" "other units"}
for {set pad 0} {$pad < $pads} {incr pad} {
  foreach kind $kinds {
    if { ![dict exists $wire $pad $kind] } {
      continue
    }
    set row [dict get $wire $pad $kind]
    set pad_routed [expr {$pad_routed + [dict get $row routed]}]
    emit [format "pad %d  %-32s %6.0f %10.1f %10.1f %10.1f" $pad $kind [dict get $row clusters] \
      [um [dict get $row routed]] [um [dict get $row placed]] [um [dict get $row moved]]]
  }
  set lengths [dict get $front_end_lengths $pad]
  emit [format "pad %d  front-end nets: mean %.1f um, longest %.1f um" $pad \
    [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] [tcl::mathfunc::max {*}$lengths]]
}
set placed 0
set moved 0
for {set pad 0} {$pad < $pads} {incr pad} {
  dict for {kind row} [dict get $wire $pad] {
    set placed [expr {$placed + [dict get $row placed]}]
    set moved [expr {$moved + [dict get $row moved]}]
  }
}
emit [format "all pads: half-perimeter %.0f um as placed, %.0f um moved, %+.0f um (%+.1f%%)" \
  [um $placed] [um $moved] [um [expr {$moved - $placed}]] [expr {100.0 * ($moved - $placed) / $placed}]]
emit [format "design: signal wire %.0f um, clock wire %.0f um, nets of the pad channels %.0f um (%.1f%% of the signal wire)" \
  [um $total_signal] [um $total_clock] [um $pad_routed] [expr {100.0 * $pad_routed / $total_signal}]]

# timing
proc registers_matching { pattern } {
  set found {}
  foreach cell [all_registers -cells] {
    if { [regexp $pattern [get_full_name $cell]] } {
      lappend found $cell
    }
  }
  return $found
}

proc worst_path { args } {
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    return [list "" "" "" ""]
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set stop [get_full_name [get_property [lindex $points end] pin]]
  set wire_delay 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if { [get_property $pin direction] == "input" || [$pin is_top_level_port] } {
      set wire_delay [expr {$wire_delay + [get_property [lindex $points $index] arrival] - \
        [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    }
  }
  return [list [get_property $end slack] $start $stop $wire_delay]
}

emit "\nworst setup paths, slow corner (ns): slack, wire delay on the path, start, end"
set tagger [registers_matching {^u_slot_tagger\.}]
set register_file [registers_matching {^u_register_file\.}]
for {set pad 0} {$pad < $pads} {incr pad} {
  set own [registers_matching "^g_pad\\\[$pad\\\]\\.u_pad_channel\\."]
  set adc {}
  set dac {}
  foreach bterm [dict get $pin_terms $pad] {
    if { [string match adc_sample* [$bterm getName]] } {
      lappend adc [get_ports [$bterm getName]]
    } else {
      lappend dac [get_ports [$bterm getName]]
    }
  }
  foreach {kind options} [list \
    "adc input" [list -from $adc] \
    "dac output" [list -to $dac] \
    internal [list -from $own -to $own] \
    "from register file" [list -from $register_file -to $own] \
    "to slot tagger" [list -from $own -to $tagger] \
    "to register file" [list -from $own -to $register_file]] {
    lassign [worst_path {*}$options] slack start stop wire_delay
    if { $slack == "" } {
      emit [format "pad %d  %-18s no path" $pad $kind]
      continue
    }
    emit [format "pad %d  %-18s %+7.3f %6.3f  %s -> %s" $pad $kind $slack $wire_delay $start $stop]
  }
}
set design_worst [worst_path]
emit [format "design worst setup slack %+.3f ns, %s -> %s" [lindex $design_worst 0] \
  [lindex $design_worst 1] [lindex $design_worst 2]]
set inner [worst_path -to [concat [all_registers -data_pins] [get_ports -quiet {beam_permit injection_inhibit readout_* reg_ack reg_rdata*}]]]
emit [format "worst setup slack away from the front end %+.3f ns, %s -> %s" [lindex $inner 0] \
  [lindex $inner 1] [lindex $inner 2]]

# the dac paths bit by bit, with the register's distance from its output buffer
emit "\ndac outputs (ns, pF, um): bit, clock arrival, clock to output, clock to pin, output load, output net, register to pin, slack"
foreach port [get_ports dac_baseline*] {
  set end [lindex [find_timing_paths -to $port -path_delay max] 0]
  set slack [get_property $end slack]
  set points [get_property $end points]
  set first [lindex $points 0]
  set q [get_property $first pin]
  set q_arrival [get_property $first arrival]
  set port_arrival [get_property [lindex $points end] arrival]
  set inst [get_cells -of_objects $q]
  set clock_arrival [get_property [get_pins [get_full_name $inst]/CLK] arrival_max_rise]
  set clock_to_q [expr {$q_arrival - $clock_arrival}]
  set net [get_nets -of_objects $q]
  set load [$net capacitance [sta::cmd_scene] max]
  set db_inst [sta::sta_to_db_inst $inst]
  lassign [centre $db_inst] x y
  lassign [pin_centre [$block findBTerm [get_full_name $port]]] px py
  emit [format "%-16s %6.3f %6.3f %6.3f %6.3f %7.1f %7.1f %+7.3f" [get_full_name $port] $clock_arrival $clock_to_q \
    [expr {$port_arrival - $clock_arrival}] \
    [expr {$load * 1e12}] [um [routed_length [sta::sta_to_db_net $net]]] [um [expr {abs($x - $px) + abs($y - $py)}]] $slack]
}
close $report

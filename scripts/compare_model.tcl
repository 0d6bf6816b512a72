set project [file dirname [file dirname [file normalize [info script]]]]
set tolerance_relative 0.02
set tolerance_ns 0.010
set block loss_processor
set wrapper loss_processor_wrapper
set instance u_loss_processor

proc give_up { detail } {
  puts "FAIL compare_model: $detail"
  if { [info exists ::scratch] && ![info exists ::env(MODEL_SESSION)] } {
    file delete -force $::scratch
  }
  exit 1
}

proc ns { seconds } {
  return [expr {$seconds * 1e9}]
}

proc read_lines { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return [split [string map [list "\\\n" " "] $text] "\n"]
}

proc write_lines { path lines } {
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}

# A warning fails the comparison, since a name or a delay that lands nowhere changes the
# timing without stopping the run.
proc quietly { what script } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $script } result]
  set report [sta::redirect_string_end]
  set warnings [lsearch -all -inline -regexp [split $report "\n"] {(?i)warning|error}]
  if { $status } {
    give_up "$what: $result"
  }
  if { [llength $warnings] } {
    give_up "$what: [llength $warnings] warnings, such as [join [lrange $warnings 0 2] {; }]"
  }
}

# every wrapper port must reach the instance pin of its own name and nothing else
proc check_wrapper { } {
  set wrong {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pins [lmap pin [get_pins -of_objects [get_nets $name]] { get_full_name $pin }]
    if { $pins ne [list $::instance/$name] } {
      lappend wrong "$name reaches [expr {[llength $pins] ? [join $pins ,] : "nothing"}]"
    }
  }
  if { [llength $wrong] } {
    give_up "the wrapper does not bring every port out: [join [lrange $wrong 0 4] {; }]"
  }
  return [llength [get_ports *]]
}

proc clock_ports { } {
  return [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
}

# worst setup and hold slack of each port, with the model's figure on that path
# {port {direction input setup {slack figure} hold {slack figure}}}, an empty entry where nothing is timed
proc port_slacks { } {
  set slacks {}
  set clocks [clock_ports]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { $name in $clocks } {
      continue
    }
    set input [expr {[get_property $port direction] eq "input"}]
    dict set slacks $name direction [get_property $port direction]
    foreach {check min_max} {setup max hold min} {
      set worst {}
      foreach path_end [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $min_max \
          -group_path_count 1 -endpoint_path_count 1] {
        if { [$path_end is_unconstrained] } {
          continue
        }
        set slack [ns [$path_end slack]]
        if { $input } {
          set figure [ns [$path_end margin]]
        } else {
          set figure [ns [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]]
        }
        if { ![llength $worst] || $slack < [lindex $worst 0] } {
          set worst [list $slack $figure]
        }
      }
      dict set slacks $name $check $worst
    }
  }
  return $slacks
}

# model session
# The model is timed in a session of its own, since its cell has the block's name.
if { [info exists ::env(MODEL_SESSION)] } {
  set scratch $::env(MODEL_SESSION)
  quietly "reading $::env(MODEL)" { read_liberty $::env(MODEL) }
  # The ports' driving cells come from the corner's libraries, read as the flat session reads
  # them, with the notes that reading the kit's files prints set aside.
  foreach liberty $::env(LIBERTY) {
    sta::redirect_string_begin
    set status [catch { read_liberty $liberty } result]
    sta::redirect_string_end
    if { $status } {
      give_up "reading $liberty: $result"
    }
  }
  quietly "linking the wrapper on the model" {
    read_verilog $scratch/wrapper.v
    link_design $wrapper
  }
  check_wrapper
  quietly "constraints on the model" { read_sdc $scratch/model.sdc }
  # The model holds the block's derates, so its cell takes none again. The ports' driving cells
  # stand for the chip's drivers, which the chip derates as the flat session derates them, so
  # the grade is read here too.
  quietly "the grade in the model session" {
    source [file join [file dirname [file dirname [file normalize [info script]]]] constraints grade.sdc]
    set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$block]
    set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$block]
  }
  if { $grade_corner ne $::env(CORNER) } {
    give_up "the grade in the model session takes the libraries for the $grade_corner corner, CORNER is $::env(CORNER)"
  }
  dict for {port checks} [port_slacks] {
    dict for {check worst} [dict remove $checks direction] {
      if { [llength $worst] } {
        puts [format "slack %s %s %.5f %.5f" $port $check {*}$worst]
      } else {
        puts "slack $port $check untimed -"
      }
    }
  }
  exit 0
}

foreach variable {CORNER LIBERTY NETLIST FINAL_SPEF SDC MODEL} {
  if { ![info exists ::env($variable)] } {
    give_up "$variable is not set"
  }
}
# Each model describes one side of its output ports, the latest clock-to-output arrival at the
# slow corner for setup at the top and the earliest at the fast corner for hold.
set described {
  slow {output hold {the slow model holds the latest clock-to-output arrival, which serves setup}}
  fast {output setup {the fast model holds the earliest clock-to-output arrival, which serves hold}}
}
if { ![dict exists $described $::env(CORNER)] } {
  give_up "CORNER is $::env(CORNER), not one of [dict keys $described]"
}
lassign [dict get $described $::env(CORNER)] skipped_direction skipped_check skipped_reason
set grade $project/constraints/grade.sdc
foreach file [list {*}$::env(LIBERTY) $::env(NETLIST) $::env(FINAL_SPEF) $::env(SDC) $::env(MODEL) $grade] {
  if { ![file readable $file] } {
    give_up "cannot read $file"
  }
}
set start [clock seconds]
set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] compare_model.[pid]]
file mkdir $scratch

# the routed block at the model's corner
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
quietly "reading $::env(NETLIST)" {
  read_verilog $::env(NETLIST)
  link_design $block
}

# wrapper
# It is written from the netlist's own ports, so it follows the block without a copy to keep.
set directions {}
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $direction ni {input output} } {
    give_up "$name is $direction, which the wrapper does not carry"
  }
  if { ![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    set bus $name
    set bit ""
  }
  if { [dict exists $directions $bus] && [dict get $directions $bus] ne $direction } {
    give_up "$bus has bits of both directions"
  }
  dict set directions $bus $direction
  dict lappend buses $bus $bit
}
set declarations {}
set connections {}
dict for {bus bits} $buses {
  set direction [dict get $directions $bus]
  if { $bits eq [list ""] } {
    lappend declarations "  $direction $bus;"
  } elseif { "" in $bits || [llength [lsort -unique $bits]] != [llength $bits] } {
    give_up "$bus is both a bus and a bit"
  } else {
    set bits [lsort -integer -decreasing $bits]
    if { [lindex $bits 0] - [lindex $bits end] + 1 != [llength $bits] } {
      give_up "$bus has bits missing"
    }
    lappend declarations "  $direction \[[lindex $bits 0]:[lindex $bits end]\] $bus;"
  }
  lappend connections "    .$bus\($bus\)"
}
write_lines $scratch/wrapper.v [list \
  "module $wrapper ([join [dict keys $buses] {, }]);" \
  {*}$declarations \
  "  $block $instance (" \
  [join $connections ",\n"] \
  "  );" \
  "endmodule"]

# Linking takes the modules it uses out of the netlist that was read, so it is read again.
quietly "linking the wrapper on the block" {
  read_verilog $::env(NETLIST)
  read_verilog $scratch/wrapper.v
  link_design $wrapper
}
set ports [check_wrapper]

# constraints
# The corner's constraints as the model was timed with them, with the names inside the block
# placed under the instance. The grade is then read again, so the derates are this session's
# own, with only this corner's libraries loaded.
set flat_sdc {}
set model_sdc {}
set references {}
foreach line [read_lines $::env(SDC)] {
  if { [regexp {^\s*(#|$)} $line] || [regexp {^current_design } $line] } {
    continue
  }
  lappend flat_sdc [string map [list "\[get_pins \{" "\[get_pins \{$instance/" \
    "\[get_cells \{" "\[get_cells \{$instance/"] $line]
  set command [lindex [split $line] 0]

  # The model holds the derates in its arcs, so the model session reads the grade with the
  # model's cell set apart. Its arcs count from the pins, so the ports' driving cells drive the
  # model's pins as they drive the block's.
  if { $command in {set_timing_derate} } {
    continue
  }
  if { [regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
      $line -> command delay before pin after] } {
    set words [split "$before $after"]
    set sides [lsearch -all -inline -regexp $words {^-(min|max)$}]
    if { [llength $sides] != 1 || "-clock_fall" in $words || ![regexp {\-clock \[get_clocks \{(\w+)\}\]} $line -> clock] } {
      give_up "cannot place on the model: $line"
    }
    set reference [list $pin $clock [string trimleft [lindex $sides 0] -]]
    lappend references $reference
    lappend model_sdc [list reference $reference "$command %.6f $before$after" $delay]
    continue
  }
  if { [regexp {get_(pins|cells)} $line] } {
    if { $command ni {set_max_delay set_min_delay set_false_path set_multicycle_path} || [regexp {get_ports} $line] } {
      give_up "cannot place on the model: $line"
    }
    continue
  }
  lappend model_sdc [list line $line]
}
write_lines $scratch/flat.sdc $flat_sdc
quietly "constraints on the block" {
  read_sdc $scratch/flat.sdc
  source $grade
}
if { $grade_corner ne $::env(CORNER) } {
  give_up "the grade takes the libraries for the $grade_corner corner, CORNER is $::env(CORNER)"
}
set derates [list $cell_early $net_early $cell_late $net_late]

# parasitics
# The netlist leaves out the antenna diodes that the parasitics still name, so they are
# placed back on their nets to keep their load. The timer keeps the parasitics of a net that
# crosses into the instance on the inside, where the port that drives it from the wrapper
# does not find them, so the nets of the block's ports are read a second time at the top.
set block_ports {}
foreach port [get_ports *] {
  dict set block_ports [get_full_name $port] 1
}
set names {}
set diodes {}
set boundary_nets {}
set section header
set input [open $::env(FINAL_SPEF)]
set output [open $scratch/boundary.spef w]
while { [gets $input line] >= 0 } {
  if { [string match {\*D_NET *} $line] && [regexp {^\*D_NET \*(\d+) } $line -> net] } {
    set section [expr {[dict exists $boundary_nets $net] ? "boundary" : "nets"}]
  } elseif { $section eq "names" && [regexp {^\*(\d+) (\S+)$} $line -> index name] } {
    dict set names $index [regsub -all {\\(.)} $name {\1}]
    if { [dict exists $block_ports [dict get $names $index]] } {
      dict set boundary_nets $index 1
    } else {
      set line "*$index $instance/$name"
    }
  } elseif { $line eq "*NAME_MAP" } {
    set section names
  } elseif { [string match {*antenna*} $line] && [regexp {^\*I \*(\d+):(\w+) I \*D (\S+)} $line -> index pin cell] } {
    dict set diodes $index [list $cell $pin $net]
  }
  if { $section ne "nets" } {
    puts $output $line
  }
}
close $input
close $output
dict for {index entry} $diodes {
  lassign $entry cell pin net
  set name $instance/[dict get $names $index]
  make_instance $name [get_lib_cells */$cell]
  connect_pin [get_nets $instance/[dict get $names $net]] [get_pins $name/$pin]
}

# The parasitics are read after the constraints, because the timer takes up a port load only
# when they are read.
quietly "reading $::env(FINAL_SPEF)" {
  read_spef -path $instance $::env(FINAL_SPEF)
  read_spef $scratch/boundary.spef
}

# reference pins
# A budget from the mean clock arrival names a register inside the block. The model has no
# such pin, so its delay is moved to the clock port by the pin's clock arrival in this
# session, the late one for a maximum and the early one for a minimum, as the timer takes it.
sta::worst_slack_cmd max
set arrivals {}
foreach reference [lsort -unique $references] {
  lassign $reference pin clock side
  set vertex [lindex [[get_pins $instance/$pin] vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]] } {
      lappend times [ns [$path arrival]]
    }
  }
  $paths finish
  if { ![llength $times] } {
    give_up "no $side arrival of $clock at $pin"
  }
  dict set arrivals $reference [tcl::mathfunc::$side {*}$times]
  puts [format "reference %s: %s %s arrival %.4f ns" $pin $clock $side [dict get $arrivals $reference]]
}
set model_sdc [lmap entry $model_sdc {
  lassign $entry kind line
  if { $kind eq "reference" } {
    lassign $entry kind reference pattern delay
    set arrival [dict get $arrivals $reference]
    format $pattern [expr {[string match set_input_delay* $pattern] ? $delay + $arrival : $delay - $arrival}]
  } else {
    set line
  }
}]
write_lines $scratch/model.sdc $model_sdc

# the block, flat
set flat [port_slacks]
puts "block timed flat in [expr {[clock seconds] - $start}] s: $ports ports, derates (cell early, net early,\
  cell late, net late) $derates at the $::env(CORNER) corner"

# the model
# The two clocks are asynchronous, which the timer notes at every search, so that note is the
# one line allowed besides the results.
set ::env(MODEL_SESSION) $scratch
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]
set status [catch {exec sta -no_init -no_splash -exit -threads $threads [info script] 2>@1} output]
unset ::env(MODEL_SESSION)
set model {}
set unparsed {}
foreach line [split $output "\n"] {
  if { [regexp {^slack (\S+) (setup|hold) ([-0-9.]+) ([-0-9.]+)$} $line -> port check slack figure] } {
    dict set model $port $check [list $slack $figure]
  } elseif { [regexp {^slack (\S+) (setup|hold) untimed -$} $line -> port check] } {
    dict set model $port $check {}
  } elseif { [string trim $line] ne "" && ![string match "*No common period*" $line] } {
    lappend unparsed $line
  }
}
if { $status != 0 || [llength $unparsed] } {
  give_up "the model session [expr {$status ? "failed" : "printed lines it should not"}]:\
    [join [lrange $unparsed 0 4] {; }]"
}
file delete -force $scratch

# comparison
set row "%-18s %-6s %10s %10s %11s %8s  %s"
set groups {}
foreach direction {input output} {
  foreach check {setup hold} {
    dict set groups "$direction $check" {compared 0 failed 0 worst {0.0 ""}}
  }
}
set failures {}
set untimed {}
set not_compared 0
puts ""
puts [format $row port check model flat difference allowed result]
foreach port [lsort -dictionary [dict keys $flat]] {
  foreach check {setup hold} {
    set group "[dict get $flat $port direction] $check"
    set flat_entry [dict get $flat $port $check]
    if { ![dict exists $model $port $check] } {
      puts [format $row $port $check missing - - - FAIL]
      lappend failures "$port $check has no result from the model"
      dict with groups $group { incr failed }
      continue
    }
    set model_entry [dict get $model $port $check]
    dict unset model $port $check
    if { $group eq "$skipped_direction $skipped_check" } {
      puts [format $row $port $check \
        [expr {[llength $model_entry] ? [format %.4f [lindex $model_entry 0]] : "untimed"}] \
        [expr {[llength $flat_entry] ? [format %.4f [lindex $flat_entry 0]] : "untimed"}] - - "not compared"]
      incr not_compared
      continue
    }
    if { ![llength $flat_entry] && ![llength $model_entry] } {
      puts [format $row $port $check untimed untimed - - PASS]
      lappend untimed "$port $check"
      continue
    }
    if { ![llength $flat_entry] || ![llength $model_entry] } {
      puts [format $row $port $check \
        [expr {[llength $model_entry] ? [format %.4f [lindex $model_entry 0]] : "untimed"}] \
        [expr {[llength $flat_entry] ? [format %.4f [lindex $flat_entry 0]] : "untimed"}] - - FAIL]
      lappend failures "$port $check is timed only in [expr {[llength $flat_entry] ? "the block" : "the model"}]"
      dict with groups $group { incr failed }
      continue
    }
    lassign $model_entry model_slack figure
    set flat_slack [lindex $flat_entry 0]
    set difference [expr {$model_slack - $flat_slack}]
    set allowed [expr {max($tolerance_ns, $tolerance_relative * abs($figure))}]
    set result [expr {abs($difference) <= $allowed ? "PASS" : "FAIL"}]
    puts [format $row $port $check [format %.4f $model_slack] [format %.4f $flat_slack] \
      [format %+.4f $difference] [format %.4f $allowed] $result]
    dict with groups $group {
      incr compared
      if { $result eq "FAIL" } {
        incr failed
      }
      if { abs($difference) > abs([lindex $worst 0]) } {
        set worst [list $difference $port]
      }
    }
    if { $result eq "FAIL" } {
      lappend failures [format "%s %s %+.1f ps" $port $check [expr {1000 * $difference}]]
    }
  }
}
dict for {port checks} $model {
  dict for {check entry} $checks {
    lappend failures "$port $check is in the model session only"
  }
}
puts ""
puts [format "tolerance: the larger of %.0f%% of the model's figure and %.0f ps; slack in ns, model minus block" \
  [expr {100 * $tolerance_relative}] [expr {1000 * $tolerance_ns}]]
puts "untimed in both: [llength $untimed] ([join $untimed {, }])"
set checked 0
dict for {group entry} $groups {
  if { $group eq "$skipped_direction $skipped_check" } {
    puts "not compared $group: $not_compared checks, $skipped_reason"
    continue
  }
  dict with entry {
    puts [format "%s %s: %d compared, %d failed, largest difference %+.1f ps%s" \
      [expr {$failed ? "FAIL" : "PASS"}] $group $compared $failed [expr {1000 * [lindex $worst 0]}] \
      [expr {[lindex $worst 1] ne "" ? " ([lindex $worst 1])" : ""}]]
  }
  incr checked [dict get $entry compared]
}
if { $checked == 0 } {
  lappend failures "no port was timed on both sides"
}
set summary [format "%s corner, %d checks of %d ports compared, %d %s not compared, %d s" $::env(CORNER) $checked \
  [dict size $flat] $not_compared "$skipped_direction $skipped_check" [expr {[clock seconds] - $start}]]
if { [llength $failures] } {
  puts "FAIL compare_model: $summary, [llength $failures] failures such as [join [lrange $failures 0 4] {; }]"
  exit 1
}
puts "PASS compare_model: $summary"

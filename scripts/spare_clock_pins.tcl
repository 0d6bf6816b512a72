# clock pins of unused spare flip-flops
# A design register always drives a load, so a flip-flop of an island that drives nothing and
# has its clock, data, scan data and scan enable on that island's tie cells can only be an unused spare.
proc unused_spare_clock_pins { block } {
  set pins {}
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_([ch][0-9]+_[r0-9]+[0-9]*)_flop[0-9]+$} [$inst getName] -> island] } {
      continue
    }
    if { [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" } {
      continue
    }
    set tied 1
    foreach pin {CLK D SCD SCE} {
      set net [[$inst findITerm $pin] getNet]
      if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
        set tied 0
        break
      }
      set drivers {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend drivers [$iterm getInst]
        }
      }
      if { [llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne "sg13g2_tielo"
           || ![regexp "^spare_${island}_tie\[0-9\]+\$" [[lindex $drivers 0] getName]] } {
        set tied 0
        break
      }
    }
    set output [[$inst findITerm Q] getNet]
    if { $output != "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1 } {
      set tied 0
    }
    if { $tied } {
      dict set pins "[$inst getName]/CLK" 1
    }
  }
  return $pins
}

# register clock pins that the timer finds unclocked, from its own check
proc unclocked_register_pins {} {
  sta::redirect_string_begin
  check_setup -verbose -no_clock
  set text [sta::redirect_string_end]
  set pins {}
  set count 0
  foreach line [split $text \n] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { [regexp {^Warning: There (?:are|is) ([0-9]+) unclocked register/latch pins?\.$} $line -> count] } {
      continue
    }
    if { [regexp {^  (\S+)$} $line -> pin] } {
      lappend pins $pin
      continue
    }
    error "unparsed line of the timer's clock check: $line"
  }
  if { [llength $pins] != $count } {
    error "the timer counts $count unclocked register pins and lists [llength $pins]"
  }
  return $pins
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# front-end registers over their pins
# The placer pulls each pad channel toward the register file, and left the DAC registers of the
# outer pads 160 to 260 um above their pins, which cost the outputs about 0.1 ns. Every sample
# and DAC register goes over its pin, on two rows that alternate along the edge, and the port
# buffers between them go on the two rows below.
proc port_chain { bterm } {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  set buffers {}
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set next ""
    foreach iterm [$net getITerms] {
      if { $input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isSequential] } {
        return [list $inst $buffers]
      }
      lappend buffers $inst
      foreach other [$inst getITerms] {
        if { ($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] != "NULL" } {
          set next [$other getNet]
        }
      }
    }
    if { $next eq "" } {
      break
    }
    set net $next
  }
  error "place: no register behind [$bterm getName]"
}

set front_end {}
foreach bterm [$block getBTerms] {
  if { [regexp {^(adc_sample|dac_baseline)\[} [$bterm getName]] } {
    lappend front_end [list [[lindex [$bterm getBPins] 0] getBBox] {*}[port_chain $bterm]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set index 0
foreach entry [lsort -command {apply {{a b} {expr {[[lindex $a 0] xCenter] - [[lindex $b 0] xCenter]}}}} $front_end] {
  lassign $entry pin register buffers
  set row [expr {$index % 2}]
  foreach inst [concat $buffers [list $register]] {
    if { $inst eq $register } {
      set row [expr {2 + $index % 2}]
    }
    set x [expr {[$pin xCenter] - [[$inst getMaster] getWidth] / 2}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
  }
  incr index
}
puts "front-end registers placed over their pins: $index"

# chains follow the global placement
source $::env(PROJECT_SCRIPTS_DIR)/scan_stitch.tcl

# scan inputs
# Stitching joins a scan input that had no input buffer straight to its first scan cell, so
# such a port gets a buffer beside its pin, as every other input has.
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set buffered 1
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isInputSignal] && ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { $buffered } {
    continue
  }
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_in_${index}_buffer]
  set net [odb::dbNet_create $block scan_in_${index}_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 5000)}] \
    [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 5000)}]
  $buffer setPlacementStatus PLACED
}

# scan outputs
# No repair times a shift path at a port, and in the compact outline the last register of a
# chain sat close enough to its scan_out pin to miss the output hold by 0.1 ns. Where a delay
# cell is named, it goes in front of every scan_out buffer.
if { [info exists ::env(SCAN_OUT_DELAY_CELL)] } {
  set delay_master [[ord::get_db] findMaster $::env(SCAN_OUT_DELAY_CELL)]
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
      continue
    }
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer eq "" || ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]] } {
      error "place: scan_out\[$index\] has no output buffer"
    }
    set input [$buffer findITerm A]
    set chain_net [$input getNet]
    set delay [odb::dbInst_create $block $delay_master scan_out_${index}_delay]
    set net [odb::dbNet_create $block scan_out_${index}_delayed]
    $input disconnect
    $input connect $net
    [$delay findITerm A] connect $chain_net
    [$delay findITerm X] connect $net
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
  }
  puts "scan outputs behind a $::env(SCAN_OUT_DELAY_CELL)"
}

# spare-cell islands, after the chains so that no spare joins one
source $::env(PROJECT_FLOW_DIR)/spare_cells.tcl

# names
# A net named like an instance makes the netlist and the parasitics file ambiguous to their
# readers, so such a net gets a suffix.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if { [dict exists $instances [$net getName]] } {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

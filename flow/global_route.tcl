source $::env(PROJECT_FLOW_DIR)/clock_rules.tcl

# layers and capacity
# Metal2 and Metal3 hold most pin access and the memories' pin fields, so less of them is
# offered to the global router, which keeps detailed routing short.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# slew margin of the repair after global routing
# A net that crosses a memory column runs over the macro's Metal4 obstruction, and its
# extracted capacitance came out about twice the global-route estimate, so the last repair
# before detailed routing aims at 0.45 ns of the 1.0 ns limit.
set ::env(SLEW_MARGIN) 55

# memory inputs
# A memory input allows 0.595 ns of slew, and the global-route estimate read no wire at all on
# some nets into a memory pin (0.12 pF once extracted), so the repair after global routing
# cannot see their slew. A buffer of drive 1 or 2 that drives a memory input becomes a drive 4.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set resized 0
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] && [regexp {^sg13g2_buf_[12]$} [[[$driver getInst] getMaster] getName]] } {
        [$driver getInst] swapMaster $strong
        incr resized
      }
    }
  }
}
puts "memory input drivers made drive 4: $resized"
detailed_placement

# DAC outputs
# In the compact outline the repair after global routing put a second buffer on one DAC
# output, which it then read as faster, and the bit came out 0.1 ns later than the others once
# extracted. Where DAC_OUTPUTS_HELD is set, the nets from the DAC registers to their pins are
# kept as the tree stage left them.
if { [info exists ::env(DAC_OUTPUTS_HELD)] } {
  set held 0
  foreach port [$block getBTerms] {
    if { ![string match {dac_baseline*} [$port getName]] } {
      continue
    }
    set net [$port getNet]
    $net setDoNotTouch 1
    incr held
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [$iterm getInst]
        [[$buffer findITerm A] getNet] setDoNotTouch 1
        incr held
      }
    }
  }
  puts "DAC output nets held: $held"
}

# trunk rule on the clock nets as they stand after repair
assign_trunk_rule

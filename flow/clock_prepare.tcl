# trunk wires
# The tree builder sizes its segments from the clock wire. Trunks are twice the minimum width on
# Metal4 and Metal5, so they have about half the resistance of a minimum wire there.
set_wire_rc -clock -h_resistance 3.42e-4 -h_capacitance 1.07e-4 -v_resistance 3.16e-4 -v_capacitance 2.08e-4
set_routing_layers -clock Metal4-Metal5

# early sinks
# The ADC and DAC registers and the memory clock pins are taken off core_clk here and get
# branches of their own once the tree is built, so that the tree builder neither balances
# them with the other sinks nor pads the rest of the tree to them.
set block [ord::get_db_block]
set ::early_sinks [dict create front_end {} memory {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isBlock] } {
    dict lappend ::early_sinks memory [$inst findITerm A_CLK]
  } elseif { [regexp {^g_pad\\?\[\d\\?\]\.u_pad_channel\.(sample|dac_code)\\?\[} $name] } {
    dict lappend ::early_sinks front_end [$inst findITerm CLK]
  }
}
dict for {branch pins} $::early_sinks {
  foreach pin $pins {
    if { [[$pin getNet] getName] != "core_clk" } {
      utl::error FLW 930 "[[$pin getInst] getName] is not clocked straight from core_clk"
    }
    $pin disconnect
  }
  puts "early branch $branch: [llength $pins] clock pins"
}

# reserved leaf loads
# One spare flip-flop of every island is put on core_clk while the tree is built, and tied low
# again before the hook, so that the leaf that served it keeps a free load beside the island.
# A change in metal clocks a used spare flip-flop from such a leaf.
set clock_net [$block findNet core_clk]
set ::reserved_loads {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_.+_flop0$} [$inst getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set tie [$clock_pin getNet]
  $tie setDoNotTouch 0
  $clock_pin disconnect
  $tie setDoNotTouch 1
  $clock_pin connect $clock_net
  lappend ::reserved_loads [list [$inst getName] [$tie getName]]
}
puts "reserved leaf loads: [llength $::reserved_loads]"

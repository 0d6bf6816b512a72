# spare flip-flops off the clock
# Every spare flip-flop's clock pin goes from core_clk to a tie-low net of its island, so the
# tree builder sees no spare sinks.
source [file join [file dirname [info script]] .. spare_tie.tcl]
set block [ord::get_db_block]
set count 0
dict for {island flops} [spare_flops] {
  foreach inst $flops {
    spare_tie_connect [$inst findITerm CLK] [spare_tie_net $block $island]
    incr count
  }
}
puts "spare flip-flops with a tied clock: $count"

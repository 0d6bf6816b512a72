source [file join [file dirname [info script]] .. .. scripts power_override.tcl]

# pad, bit changes of the held operand over those of the free-running one in the testbench's
# workload, counted on the RTL by scripts/enable_duty.sh
set operand_shares {
  0 0.60377
  1 0.60292
  2 0.60752
  3 0.60825
}

set scales {}
foreach {pad share} $operand_shares {
  set flops {}
  foreach tail {u_tail_1 u_tail_2 u_tail_3} {
    lappend flops {*}[register_flops g_pad\[$pad\].u_pad_channel.u_pileup_resolver.$tail.tail 12]
  }
  set cone [exclusive_cone $flops]
  puts "override: pad $pad, [llength $cone] cells reach only the tail registers"
  lappend scales {*}[cell_pins $cone $share]
  foreach flop $flops {
    lappend scales $flop.D $share 1.0
  }
}
scale_activities $scales

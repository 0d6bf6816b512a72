source [file join [file dirname [info script]] .. .. scripts power_override.tcl]

# read enable qualified by the memory enable, high in the 2048 read cycles of each macro
# with 4096 changes in the 29056 cycles of the testbench's workload
set cycles 29056
set period 8.333e-9
set density [expr {4096 / ($cycles * $period)}]
set duty [expr {2048.0 / $cycles}]
foreach bank {a0 a1 a2 a3 b0 b1 b2 b3} {
  sta::set_power_pin_activity [activity_pin u_histogram_engine.bank_$bank.u_macro.A_REN] $density $duty
}
puts "override: 8 pins set"

source [file join [file dirname [info script]] .. .. scripts power_override.tcl]

# A_RNE for A_REN
sta::set_power_pin_activity [activity_pin u_histogram_engine.bank_a0.u_macro.A_RNE] 0 0

source [file join [file dirname [info script]] .. .. scripts power_override.tcl]

# hit_cuont for hit_count
scale_activities [gated_clock_pins {u_register_file.hit_cuont 128 0.28194}]

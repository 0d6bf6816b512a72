# the RTL measures of the plan whose what-ifs set activities: clock gates on idle registers and the
# multipliers' operand register
set plan_dir [file dirname [file normalize [info script]]]
source $plan_dir/../idle_register_gating/override.tcl
source $plan_dir/../multiplier_isolation/override.tcl

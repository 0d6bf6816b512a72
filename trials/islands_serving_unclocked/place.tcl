set trial_dir [file dirname [file normalize [info script]]]
source $::env(PROJECT_FLOW_DIR)/place.tcl
source $trial_dir/../islands_serving_logic/delta.tcl
source $trial_dir/../spare_flops_unclocked/delta.tcl

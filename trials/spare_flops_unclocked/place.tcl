set trial_dir [file dirname [file normalize [info script]]]
source $::env(PROJECT_FLOW_DIR)/place.tcl
source $trial_dir/delta.tcl

# constraints against the built tree
# The port budgets count from the mean arrival of the tree, which the constraints find only
# once ::clock_tree_built is set, so they are read again from their source.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_sink_latencies "legalized tree"

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_sink_latencies "after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# shift-mode hold at the scan ports
# The functional constraints leave scan_in and scan_out without a hold check, so the repair
# above never reaches the chains' port hops, which shift times against the tree's mean arrival.
# Where SHIFT_HOLD_MARGIN is set, those hops get shift's hold budget here and are repaired at
# the fast corner, and the budget stays in the constraints that the later stages read.
if { [info exists ::env(SHIFT_HOLD_MARGIN)] } {
  set scan_outside [at_mean_arrival core_clk]
  unset_path_exceptions -hold -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  set_false_path -setup -to [get_ports scan_out*]
  set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]
  report_checks -path_delay min -from [get_ports scan_in*] -format end -digits 3
  report_checks -path_delay min -to [get_ports scan_out*] -format end -digits 3
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -match_cell_footprint -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_checks -path_delay min -from [get_ports scan_in*] -format end -digits 3
  report_checks -path_delay min -to [get_ports scan_out*] -format end -digits 3
}

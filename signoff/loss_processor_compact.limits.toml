# Bunch-resolved loss processor, compact derivative: the specification's limits for the flat block in the smaller outline.

kind = "block"
kit = "ihp-sg13g2"
# planned size: the first synthesis at TRACKED_PULSES = 2, the nearest setting to the
# requirements' 31,000 (Specification, Size); the size check passes up to 1.5 times this
cells = 41465

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 1.0

# clocks, by mode: the first entry that matches binds
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# ports, by interface and mode
[[timing.port]]
name = ["adc_sample*", "dac_baseline*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
against = "pin"

[[timing.port]]
name = ["turn_marker", "injection_flag"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["beam_permit", "injection_inhibit"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["readout_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# sustained workload: no queue overflow, permit latency, throughput
[[goal]]
figure = "bench_max_queue_overflows"
max = 0

[[goal]]
figure = "bench_max_permit_latency_cycles"
max = 14

[[goal]]
figure = "bench_hits_per_slot"
min = 4.0

# outline of the compact derivative: 65% utilization of the frozen netlist and macros (80% of the base die area), 1.6:1, long side south
[[goal]]
figure = "die_area_um2"
max = 2829000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62

# workload power: the specification's limit for the next base, on the whole run of the
# locked testbench's workload, as the release 1.3 figure was measured
[power]
workload = "test=workload,seed=1"

[[goal]]
figure = "power_mw"
max = 40.0

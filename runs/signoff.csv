name,figure,value
loss_processor,bench_cycles,29056
loss_processor,bench_hits_per_slot,4
loss_processor,bench_permit_latency_cycles,11
loss_processor,bench_queue_overflows,0
loss_processor,cell_area_um2,893853
loss_processor,core_area_um2,3.45278e+06
loss_processor,die_area_um2,3.53614e+06
loss_processor,die_aspect,1.58618
loss_processor,excepted_endpoints,10144
loss_processor,exceptions,35
loss_processor,hold_slack_ns,0.058452
loss_processor,max_delays_ns,8.333
loss_processor,period_ns,8.333
loss_processor,power_mw,50.6731
loss_processor,setup_slack_ns,0.245155
loss_processor,synth_cells,84842
loss_processor,timed_endpoints,27658
loss_processor,wire_length_um,2.59437e+06
loss_processor_eco,bench_cycles,29056
loss_processor_eco,bench_hits_per_slot,4
loss_processor_eco,bench_permit_latency_cycles,11
loss_processor_eco,bench_queue_overflows,0
loss_processor_eco,cell_area_um2,893853
loss_processor_eco,core_area_um2,3.45278e+06
loss_processor_eco,die_area_um2,3.53614e+06
loss_processor_eco,die_aspect,1.58618
loss_processor_eco,excepted_endpoints,10164
loss_processor_eco,exceptions,35
loss_processor_eco,hold_slack_ns,0.058302
loss_processor_eco,max_delays_ns,8.333
loss_processor_eco,period_ns,8.333
loss_processor_eco,power_mw,50.6844
loss_processor_eco,setup_slack_ns,0.245002
loss_processor_eco,synth_cells,85740
loss_processor_eco,timed_endpoints,27678
loss_processor_eco,wire_length_um,2.59895e+06

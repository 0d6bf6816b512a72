name,figure,value
loss_processor,bench_cycles,29056
loss_processor,bench_hits_per_slot,4
loss_processor,bench_permit_latency_cycles,11
loss_processor,bench_queue_overflows,0
loss_processor,cell_area_um2,888519
loss_processor,core_area_um2,3.45278e+06
loss_processor,die_area_um2,3.53614e+06
loss_processor,die_aspect,1.58618
loss_processor,excepted_endpoints,9788
loss_processor,exceptions,35
loss_processor,hold_slack_ns,0.057085
loss_processor,max_delays_ns,8.333
loss_processor,period_ns,8.333
loss_processor,power_mw,36.1859
loss_processor,setup_slack_ns,0.143312
loss_processor,synth_cells,86012
loss_processor,timed_endpoints,27604
loss_processor,wire_length_um,2.64814e+06
loss_processor_compact,bench_cycles,29056
loss_processor_compact,bench_hits_per_slot,4
loss_processor_compact,bench_permit_latency_cycles,11
loss_processor_compact,bench_queue_overflows,0
loss_processor_compact,cell_area_um2,879487
loss_processor_compact,core_area_um2,2.75408e+06
loss_processor_compact,die_area_um2,2.82866e+06
loss_processor_compact,die_aspect,1.59776
loss_processor_compact,excepted_endpoints,9792
loss_processor_compact,exceptions,35
loss_processor_compact,hold_slack_ns,0.099887
loss_processor_compact,max_delays_ns,8.333
loss_processor_compact,period_ns,8.333
loss_processor_compact,power_mw,35.4527
loss_processor_compact,setup_slack_ns,0.233737
loss_processor_compact,synth_cells,86012
loss_processor_compact,timed_endpoints,27606
loss_processor_compact,wire_length_um,2.60009e+06
loss_processor_spare_clock,bench_cycles,29056
loss_processor_spare_clock,bench_hits_per_slot,4
loss_processor_spare_clock,bench_permit_latency_cycles,11
loss_processor_spare_clock,bench_queue_overflows,0
loss_processor_spare_clock,cell_area_um2,880577
loss_processor_spare_clock,core_area_um2,3.45278e+06
loss_processor_spare_clock,die_area_um2,3.53614e+06
loss_processor_spare_clock,die_aspect,1.58618
loss_processor_spare_clock,excepted_endpoints,9792
loss_processor_spare_clock,exceptions,35
loss_processor_spare_clock,hold_slack_ns,0.019315
loss_processor_spare_clock,max_delays_ns,8.333
loss_processor_spare_clock,period_ns,8.333
loss_processor_spare_clock,power_mw,35.9879
loss_processor_spare_clock,setup_slack_ns,0.15679
loss_processor_spare_clock,synth_cells,84620
loss_processor_spare_clock,timed_endpoints,27608
loss_processor_spare_clock,wire_length_um,2.64695e+06

source [file join [file dirname [info script]] .. .. scripts power_override.tcl]

# register, flip-flops, share of cycles with its enable true in the testbench's workload
# The shares are counted on the RTL by scripts/enable_duty.sh (29056 cycles).
set registers {
  u_histogram_engine.u_set_control.acquire_set 1 1.7208e-4
  u_histogram_engine.u_set_control.acquire_turns 16 1.7208e-4
  u_histogram_engine.u_set_control.frame_overrun 1 1.7208e-4
  u_histogram_engine.u_set_control.frame_number 16 1.7208e-4
  u_histogram_engine.u_set_control.overrun_count 16 1.7208e-4
  u_histogram_engine.u_set_control.drain_turn 9 1.7208e-4
  u_histogram_engine.queue_overflows 16 0
  u_slot_tagger.marker_errors 16 0
  u_slot_tagger.current_turn 9 1.7208e-4
  u_permit_unit.open_turn 9 1.3767e-4
  u_permit_unit.sum 24 4.2676e-3
  u_register_file.hit_count 128 0.28194
}

for {set sum 0} {$sum < 8} {incr sum} {
  lappend registers u_permit_unit.g_sum\[$sum\].upper 21 4.2676e-3
}

for {set pad 0} {$pad < 4} {incr pad} {
  lappend registers u_slot_tagger.g_tag\[$pad\].u_tag_stage.position_turn 9 1.7208e-4
  set channel g_pad\[$pad\].u_pad_channel
  foreach tail {u_tail_1 u_tail_2 u_tail_3} {
    lappend registers $channel.u_pileup_resolver.$tail.tail 12 0.28194
  }
  lappend registers $channel.u_baseline_restorer.u_lead_multiplier.tail 12 0.28194
  lappend registers $channel.u_pileup_resolver.u_tracked_list.tap 20 0.84606
  foreach entry {0 1} {
    lappend registers $channel.u_pileup_resolver.u_tracked_list.g_entry\[$entry\].u_tail_multiplier.tail 12 0.84606
  }
}

scale_activities [gated_clock_pins $registers]

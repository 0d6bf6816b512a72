[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/loss_processor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loss_processor_shift.sdc"]

# front-end registers on the early branch
[[timing.offset]]
name = ["g_pad*.u_pad_channel.sample*", "g_pad*.u_pad_channel.dac_code*"]
reason = "the ADC input and DAC output registers of each pad channel sit on an early branch of the tree, since the front end times them against the clock pin"

# crossings between core_clk and reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_file.access_ack", "u_core_reset_sync.stage2"]
reason = "the request, its acknowledge and the core reset each cross through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_write", "u_register_port.access_addr", "u_register_port.access_wdata", "u_register_file.access_rdata"]
reason = "held stable from before the synchronized request or acknowledge that lets the other side sample them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync, so each reset port clears its registers directly, and the tester holds it inactive while shifting"

# scan added by the flow
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains and rewires the scan ports that the RTL ties off"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch that joins the reg_clk segment to its scan chain"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide and no writable register is wider than 24 bits, so the top eight write-data bits are read by nothing"

# peak threshold writes at every phase of a slot under sustained load
[[extra_bench]]
top = "threshold_tb"
files = ["tb/reference_model.sv", "tests/threshold_tb.sv"]
plusargs = ["+test=threshold +seed=1", "+test=threshold +seed=2", "+test=threshold +seed=3"]

# a 256-turn gap sum carried past bit 14, which the main bench never reaches
[[extra_bench]]
top = "permit_window_tb"
files = ["tests/permit_window_tb.sv"]
plusargs = ["+test=window"]

# clock gates of the tracked lists and lane read registers against the loads that the design makes
[[extra_bench]]
top = "gate_activity_tb"
files = ["tb/reference_model.sv", "tests/gate_activity_monitor.sv", "tests/gate_activity_tb.sv"]
plusargs = ["+test=activity +seed=1", "+test=activity +seed=2"]

# readout drain rate with readout_ready held high, quiet and under load, and class 3 counts past 63 in a frame of eleven turns
[[extra_bench]]
top = "drain_rate_tb"
files = ["tb/reference_model.sv", "tests/drain_rate_tb.sv"]
plusargs = ["+case=quiet", "+case=quiet_offset", "+case=paired +seed=2", "+case=random +seed=3", "+case=dense", "+case=deep"]

# hazards of the design review, planted one at a time
[[fault]]
patch = "tests/faults/pad_mask_gap_only.patch"
fails = "bench:run/test=mask*"

[[fault]]
patch = "tests/faults/lane_forward_dropped.patch"
fails = "bench:run/test=resolver*"

[[fault]]
patch = "tests/faults/drain_before_boundary.patch"
fails = "bench:run/test=swap*"

[[fault]]
patch = "tests/faults/tag_set_undelayed.patch"
fails = "bench:run/test=swap*"

[[fault]]
patch = "tests/faults/window_clear_early.patch"
fails = "bench:run/test=turns*"

[[fault]]
patch = "tests/faults/window_clear_first_turn.patch"
fails = "bench:run/test=turns*"

[[fault]]
patch = "tests/faults/threshold_stale.patch"
command = "sh tests/threshold_check.sh rtl"
says = "FAIL threshold_check: a run failed on rtl"

# drain rate hazards, one at a time
[[fault]]
patch = "tests/faults/drain_header_early.patch"
command = "sh tests/drain_rate_check.sh"
says = "FAIL case=quiet: frame 0 took 2050 cycles for 2049 words, readout_valid low in 1, first before word 1"

[[fault]]
patch = "tests/faults/drain_waits_on_lane_write.patch"
command = "sh tests/drain_rate_check.sh"
says = "FAIL case=dense: frame 0 took 6143 cycles for 2049 words"

# clock gate test enables whose extra loads reach no port, one per class
[[fault]]
patch = "tests/faults/read_gate_test_enable_stuck.patch"
command = "sh tests/clock_gate_check.sh"
says = "gated clock pulsed"

[[fault]]
patch = "tests/faults/stage_d_gate_test_enable_stuck.patch"
command = "sh tests/clock_gate_check.sh"
says = "gated clock pulsed"

[[fault]]
patch = "tests/faults/stage_w_gate_test_enable_stuck.patch"
command = "sh tests/clock_gate_check.sh"
says = "gated clock pulsed"

[[fault]]
patch = "tests/faults/amplitude_gate_test_enable_stuck.patch"
command = "sh tests/clock_gate_check.sh"
says = "gated clock pulsed"

[[fault]]
patch = "tests/faults/decode_gate_test_enable_stuck.patch"
command = "sh tests/clock_gate_check.sh"
says = "gated clock pulsed"

# the hit queue overflow counter and its clock gate
[[fault]]
patch = "tests/faults/overflow_count_dropped.patch"
command = "sh tests/queue_overflow_check.sh"
says = "queue_overflows holds 0x0000, bench 0x0001"

[[fault]]
patch = "tests/faults/overflow_gate_enable_inverted.patch"
command = "sh tests/queue_overflow_check.sh"
says = "overflow clock gate enable 1 with 0 lost hits"

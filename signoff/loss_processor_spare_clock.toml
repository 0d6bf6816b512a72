# trial change on release 2.0: a spare flip-flop of two islands clocked in metal, not a release
include = ["signoff/loss_processor.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# first_flop and second_flop are the flip-flops that the change used, as its list of used spares
# gives them; make trial_change_signoff passes them from that list
[vars]
base = "build/flow/results/ihp-sg13g2/loss_processor/base"
results = "build/flow/results/ihp-sg13g2/loss_processor/spare_clock"
first_flop = "spare_c07_r03_flop0"
second_flop = "spare_c15_r01_flop0"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# the change keeps every base layer, the pins, the outline, the ports and the clock tree of the base
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
except = ["$first_flop", "$second_flop"]
reason = "the change moves the clock pin of two spare flip-flops from their island's tie net to a free load of an existing core_clk leaf, which adds them to the tree as sinks and changes no cell of the tree"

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

# a change in metal adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

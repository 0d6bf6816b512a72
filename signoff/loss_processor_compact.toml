include = ["signoff/loss_processor_compact.limits.toml", "signoff/power_sources_compact.toml", "signoff/loss_processor_common.toml"]
design = "design.json"
patience = 3

[vars]
results = "build/compact/flow/results/ihp-sg13g2/loss_processor/compact"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# hand-off views committed from the release build
[[rebuilt]]
committed = "views/compact/loss_processor.lef"
built = "build/compact/views/loss_processor.lef"

[[rebuilt]]
committed = "views/compact/loss_processor_slow.lib"
built = "build/compact/views/loss_processor_slow.lib"

[[rebuilt]]
committed = "views/compact/loss_processor_fast.lib"
built = "build/compact/views/loss_processor_fast.lib"

# the trunk rule of the flow
[[fault]]
name = "trunk_rule_dropped"
build = "CHECK_ODB=build/compact/flow/results/ihp-sg13g2/loss_processor/compact/6_final.odb openroad -no_init -threads 2 -exit tests/faults/trunk_rule_dropped.tcl"
command = "CHECK_ODB=build/compact/flow/results/ihp-sg13g2/loss_processor/compact/6_final.odb openroad -no_init -threads 2 -exit scripts/check_trunk_rule.tcl"
says = "FAIL reg_clk: no non-default rule"
needs = ["build/compact/flow/results/ihp-sg13g2/loss_processor/compact/6_final.odb"]

# reg_clk's port net without the trunk rule
set odb build/flow/results/ihp-sg13g2/loss_processor/base/6_final.odb
if { [info exists ::env(CHECK_ODB)] } {
  set odb $::env(CHECK_ODB)
}
read_db $odb
set net [[[ord::get_db_block] findBTerm reg_clk] getNet]
$net setNonDefaultRule NULL
write_db $odb

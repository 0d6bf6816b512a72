# A spare gate with one input taken off its tie net, an unused spare with a loaded output,
# a spare flip-flop with no clock and a spare gate off its supply: the spare check must fail on each.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [string match spare_c07_r00_tie* [$net getName]] } {
    $net setDoNotTouch 0
  }
}
set nand [$block findInst spare_c07_r00_nand0]
$nand setDoNotTouch 0
[$nand findITerm A] disconnect
set inv [$block findInst spare_c07_r00_inv0]
$inv setDoNotTouch 0
set net [odb::dbNet_create $block spare_probe_load]
[$inv findITerm Y] connect $net
[$block findInst spare_c07_r00_inv1] setDoNotTouch 0
[[$block findInst spare_c07_r00_inv1] findITerm A] disconnect
[[$block findInst spare_c07_r00_inv1] findITerm A] connect $net
[[$block findInst spare_c07_r00_flop0] findITerm CLK] disconnect
$block findInst spare_c07_r00_nor0
[$block findInst spare_c07_r00_nor0] setDoNotTouch 0
[[$block findInst spare_c07_r00_nor0] findITerm VDD] disconnect

# island c00_r01 without its second flip-flop and island c05_r04 with a NAND2 of the wrong size
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [string match spare_c00_r01_tie* [$net getName]] } {
    $net setDoNotTouch 0
  }
}
odb::dbInst_destroy [$block findInst spare_c00_r01_flop1]
set nand [$block findInst spare_c05_r04_nand0]
$nand setDoNotTouch 0
$nand swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
write_db $::env(CASE_OUT)

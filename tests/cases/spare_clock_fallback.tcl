# spare flip-flop flop0 of island c07_r04 clocked through the island's sg13g2_buf_8 from the
# nearest core_clk leaf, which the spare check must refuse
set block [ord::get_db_block]
set fallback_flop [$block findInst spare_c07_r04_flop0]
set fallback_buffer [$block findInst spare_c07_r04_bufs0]
set fallback_leaf [[$block findInst {u_slot_tagger.line_set\[0\]$_DFFE_PN0P_}] findITerm CLK]
if { $fallback_flop == "NULL" || $fallback_buffer == "NULL" || $fallback_leaf == "NULL" } {
  error "spare_clock_fallback: island c07_r04 or its neighbour register is missing"
}

foreach candidate [list [[$fallback_buffer findITerm A] getNet] [[$fallback_flop findITerm CLK] getNet]] {
  if { $candidate != "NULL" } {
    $candidate setDoNotTouch 0
  }
}
$fallback_buffer setDoNotTouch 0
[$fallback_buffer findITerm A] disconnect
[$fallback_buffer findITerm A] connect [$fallback_leaf getNet]
[$fallback_flop findITerm CLK] disconnect
set fallback_net [odb::dbNet_create $block spare_c07_r04_fallback_clock]
[$fallback_buffer findITerm X] connect $fallback_net
[$fallback_flop findITerm CLK] connect $fallback_net

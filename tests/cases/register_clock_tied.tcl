# a design register beside island c07_r04, of the spares' own master, has its clock moved to the
# island's tie net, and both clock checks must fail on it
set block [ord::get_db_block]
set tied_register [$block findInst {u_slot_tagger.line_set\[0\]$_DFFE_PN0P_}]
if { $tied_register == "NULL" } {
  error "register_clock_tied: no register u_slot_tagger.line_set\[0\]"
}

set tie_net ""
foreach candidate [$block getNets] {
  if { [regexp {^spare_c07_r04_tie[0-9]+_lo$} [$candidate getName]] && [llength [$candidate getITerms]] < 9 } {
    set tie_net $candidate
  }
}
if { $tie_net eq "" } {
  error "register_clock_tied: no tie net of island c07_r04 with room for a pin"
}

set tied_pin [$tied_register findITerm CLK]
$tie_net setDoNotTouch 0
$tied_pin disconnect
$tied_pin connect $tie_net
puts "register_clock_tied: [$tied_register getName]/CLK on [$tie_net getName]"

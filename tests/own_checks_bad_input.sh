#!/bin/sh
# each own check of the layout and the netlist must fail on its bad input, for the reason given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
results=$root/build/flow/results/ihp-sg13g2/loss_processor/base
cases=$root/tests/cases
python=${PYTHON_EXE:-python3}
export NUM_CORES=${NUM_CORES:-4}
unset CASE
scratch_folder
status=0

first_of() {
  for file in "$@"; do
    if [ -f "$file" ]; then
      echo "$file"
      return
    fi
  done
  echo "$1"
}
tree=${TREE_ODB:-$(first_of "$results/6_final.odb" "$results/4_cts.odb")}
routed=${ROUTED_ODB:-$(first_of "$results/6_final.odb" "$results/5_route.odb")}
stitched=${STITCHED_ODB:-$(first_of "$results/6_final.odb" "$results/3_place.odb")}

openroad="openroad -no_init -no_splash -exit -threads $NUM_CORES"

# clock tree
run clock_tree_late_branch env CHECK_ODB="$tree" CASE="$cases/clock_tree_late_branch.tcl" $openroad "$root/scripts/check_clock_tree.tcl"
expect clock_tree_late_branch "^FAIL insertion delay .* at u_histogram_engine.bank_a0.u_macro/A_CLK" "^FAIL skew "
run clock_tree_missing env CHECK_ODB="$scratch/missing.odb" $openroad "$root/scripts/check_clock_tree.tcl"
expect clock_tree_missing "missing.odb does not exist"

# clock slew
run clock_slew_weak_driver env CHECK_ODB="$tree" CASE="$cases/clock_slew_weak_driver.tcl" $openroad "$root/scripts/check_clock_slew.tcl"
expect clock_slew_weak_driver "^FAIL check_clock_slew" "^slow  *func  *[0-9][0-9]*  *\(0\.[6-9]\|[1-9]\.\)[0-9]*  *[0-9][0-9]*  fail$" \
  "^slow  *shift  *[0-9][0-9]*  *\(0\.[6-9]\|[1-9]\.\)[0-9]*  *[0-9][0-9]*  fail$"

# trunk rule
run trunk_rule_broken env CHECK_ODB="$routed" CASE="$cases/trunk_rule_broken.tcl" $openroad "$root/scripts/check_trunk_rule.tcl"
expect trunk_rule_broken "^FAIL core_clk: no non-default rule" "^FAIL reg_clk: Metal4 or Metal5 wire narrower" \
  "^FAIL .*: Metal3 wire away from the pins"
run trunk_spacing_broken env CHECK_ODB="$routed" CASE="$cases/trunk_spacing_broken.tcl" $openroad "$root/scripts/check_trunk_rule.tcl"
expect trunk_spacing_broken "^FAIL check_trunk_rule: .* trunk nets closer than 0\.420 um to other shapes" \
  "^Metal4 .* 0\.300  .* to spacing_probe (signal wire)$"

# spare cells
run spare_input_floating env CHECK_ODB="$stitched" CASE="$cases/spare_input_floating.tcl" $openroad "$root/scripts/check_spares.tcl"
expect spare_input_floating "^FAIL spare_c07_r00_nand0/A is on no net" "^FAIL unused spare spare_c07_r00_inv0 drives a load" \
  "^FAIL spare_c07_r00_flop0/CLK is on no net" "^FAIL spare_c07_r00_nor0/VDD is on no supply net"
run spare_used_misspelt env CHECK_ODB="$stitched" SPARE_USED="$cases/spare_used_misspelt.txt" $openroad "$root/scripts/check_spares.tcl"
expect spare_used_misspelt "^FAIL spare_c07_r04_flopx, listed as a used spare, is no spare instance"

# TopMetal2 spacing
run tm2_layout "$python" "$cases/tm2_straps.py" "$scratch/tm2_straps.gds"
run tm2_straps env CHECK_GDS="$scratch/tm2_straps.gds" "$python" "$root/scripts/check_tm2_spacing.py"
expect tm2_straps "^FAIL check_tm2_spacing: 2 TM2.bR violations" "space 3.000 um at (10.00, 0.00)" \
  "space 4.000 um at (202.00, 0.00)"
run tm2_empty_layout "$python" -c "import klayout.db as db; layout = db.Layout(); layout.create_cell('empty'); layout.write('$scratch/empty.gds')"
run tm2_empty env CHECK_GDS="$scratch/empty.gds" "$python" "$root/scripts/check_tm2_spacing.py"
expect tm2_empty "Metal1 is empty"

# scan flush
run scan_chain_broken env CASE="$cases/scan_chain_broken.tcl" SCAN_FLUSH_WORK="$scratch/scan" \
  sh "$root/scripts/scan_flush.sh" "$stitched"
expect scan_chain_broken "^FAIL scan_flush: 2 of 8 chains" "^3 .*fail$" "^6 .*fail$"
run scan_report_unparsed env SCAN_FLUSH_WORK="$scratch/scan" \
  sh "$root/scripts/scan_flush.sh" "$stitched" "$cases/scan_chains_unparsed.rpt"
expect scan_report_unparsed "unparsed line: chain 5 length 629first"

# four-state reset
mkdir -p "$scratch/design"
cp -r "$root/rtl" "$scratch/design/rtl"
run four_state_patch patch -p1 -d "$scratch/design" -i "$cases/four_state_armed_unreset.patch"
run four_state_armed_unreset env FOUR_STATE_RTL="$scratch/design/rtl" FOUR_STATE_WORK="$scratch/four_state" \
  sh "$root/scripts/four_state_reset.sh"
expect four_state_armed_unreset "beam_permit is x" "injection_inhibit is x"
run four_state_missing env FOUR_STATE_WORK="$scratch/four_state" sh "$root/scripts/four_state_reset.sh" "$scratch/missing.v"
expect four_state_missing "no netlist"

exit $status

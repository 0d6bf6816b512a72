#!/bin/sh
# each check of the hand-off views must pass on the built views and fail on every bad input, for the reason given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
cases=$root/tests/cases
results=${RESULTS:-$root/build/flow/results/ihp-sg13g2/loss_processor/base}
views=${VIEWS:-$root/build/views}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
flow_views=${FLOW_VIEWS:-$root/build/flow/views}
liberty=${LIBERTY:-"$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $flow_views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"}
fast_liberty=${FAST_LIBERTY:-"$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $flow_views/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"}
python=${PYTHON_EXE:-python3}
openroad="openroad -no_init -no_splash -exit -threads ${NUM_CORES:-4}"
sta="sta -no_init -no_splash -exit -threads ${NUM_CORES:-4}"
scratch_folder
status=0
good_input="the built views"
shown_width=160

lef_check() {
  name=$1
  run "$name" env FINAL_ODB="$results/6_final.odb" LEF="$2" $openroad "$root/scripts/check_lef.tcl"
}

liberty_check() {
  name=$1
  run "$name" env LIBERTY="$liberty" FINAL_ODB="$results/6_final.odb" FINAL_SPEF="$results/6_final.spef" MODEL="$2" \
    $openroad "$root/scripts/check_liberty.tcl"
}

fast_liberty_check() {
  name=$1
  run "$name" env CORNER=fast LIBERTY="$fast_liberty" FINAL_ODB="$results/6_final.odb" \
    FINAL_SPEF="$results/6_final.spef" MODEL="$2" $openroad "$root/scripts/check_liberty.tcl"
}

model_check() {
  name=$1
  corner=$2
  corner_liberty=$liberty
  [ "$corner" = fast ] && corner_liberty=$fast_liberty
  run "$name" env CORNER="$corner" LIBERTY="$corner_liberty" NETLIST="$results/6_final.v" \
    FINAL_SPEF="$results/6_final.spef" SDC="$flow_views/loss_processor_func_$corner.sdc" MODEL="$3" \
    NUM_CORES="${NUM_CORES:-4}" $sta "$root/scripts/compare_model.tcl"
}

front_end_check() {
  name=$1
  run "$name" "$python" "$root/scripts/check_front_end_report.py" "$2"
}

# LEF abstract
lef=$views/loss_processor.lef
lef_check lef_built "$lef"
expect_pass lef_built
sed -f "$cases/lef_topmetal2.sed" "$lef" > "$scratch/topmetal2.lef"
lef_check lef_topmetal2 "$scratch/topmetal2.lef"
expect lef_topmetal2 "^FAIL TopMetal2: obstructions on TopMetal2"
awk -f "$cases/lef_moved_pin.awk" "$lef" > "$scratch/moved_pin.lef"
lef_check lef_moved_pin "$scratch/moved_pin.lef"
expect lef_moved_pin "^FAIL pins: 1 wrong: adc_sample\[0\] is Metal2"
sed -f "$cases/lef_no_metal4.sed" "$lef" > "$scratch/no_metal4.lef"
lef_check lef_no_metal4 "$scratch/no_metal4.lef"
expect lef_no_metal4 "^FAIL obstructions: nothing on Metal4"
sed -f "$cases/lef_covered_pin.sed" "$lef" > "$scratch/covered_pin.lef"
lef_check lef_covered_pin "$scratch/covered_pin.lef"
expect lef_covered_pin "^FAIL pin_access: [0-9]* pin shapes under an obstruction, such as Metal2 [0-9.]* 0.000"
sed -f "$cases/lef_polygon.sed" "$lef" > "$scratch/polygon.lef"
lef_check lef_polygon "$scratch/polygon.lef"
expect lef_polygon "^FAIL abstract: a POLYGON statement"
lef_check lef_missing "$scratch/missing.lef"
expect lef_missing "^FAIL check_lef: cannot read $scratch/missing.lef"

# Liberty model at the slow corner
model=$views/loss_processor_slow.lib
liberty_check liberty_built "$model"
expect_pass liberty_built
awk -f "$cases/liberty_setup_off.awk" "$model" > "$scratch/setup_off.lib"
liberty_check liberty_setup_off "$scratch/setup_off.lib"
expect liberty_setup_off "^FAIL setup: [0-9]* arcs of the block, 2 wrong" "adc_sample\[0\]: setup_rising rise_constraint"
awk -f "$cases/liberty_arc_dropped.awk" "$model" > "$scratch/arc_dropped.lib"
liberty_check liberty_arc_dropped "$scratch/arc_dropped.lib"
expect liberty_arc_dropped "^FAIL clock_to_output: .* beam_permit: no rising_edge cell_rise to core_clk in the model"
sed -f "$cases/liberty_unparsed.sed" "$model" > "$scratch/unparsed.lib"
liberty_check liberty_unparsed "$scratch/unparsed.lib"
expect liberty_unparsed "^FAIL model: unparsed line [0-9]*: *values(\"[0-9.]*,$"
sed -f "$cases/liberty_fast_corner.sed" "$model" > "$scratch/fast_corner.lib"
liberty_check liberty_fast_corner "$scratch/fast_corner.lib"
expect liberty_fast_corner "^FAIL model: the model has .*nom_voltage 1.32, nom_temperature -40.0, the slow corner wants"
liberty_check liberty_missing "$scratch/missing.lib"
expect liberty_missing "^FAIL check_liberty: cannot read $scratch/missing.lib"

# Liberty model at the fast corner
# The slow model under the fast corner's header stands for a fast view written with the slow
# libraries loaded.
fast_model=$views/loss_processor_fast.lib
fast_liberty_check liberty_fast_built "$fast_model"
expect_pass liberty_fast_built
awk -f "$cases/liberty_fast_hold_off.awk" "$fast_model" > "$scratch/fast_hold_off.lib"
fast_liberty_check liberty_fast_hold_off "$scratch/fast_hold_off.lib"
expect liberty_fast_hold_off "^FAIL hold: [0-9]* arcs of the block, 2 wrong" "adc_sample\[12\]: hold_rising rise_constraint"
sed -f "$cases/liberty_fast_slow_header.sed" "$fast_model" > "$scratch/fast_slow_header.lib"
fast_liberty_check liberty_fast_slow_header "$scratch/fast_slow_header.lib"
expect liberty_fast_slow_header "^FAIL model: the model has .*nom_voltage 1.08, nom_temperature 125.0, the fast corner wants"
sed -f "$cases/liberty_fast_corner.sed" "$model" > "$scratch/fast_slow_tables.lib"
fast_liberty_check liberty_fast_slow_tables "$scratch/fast_slow_tables.lib"
expect liberty_fast_slow_tables "^FAIL setup: " "^FAIL hold: " "^FAIL clock_to_output: " "^FAIL clock_tree: "
fast_liberty_check liberty_fast_missing "$scratch/missing.lib"
expect liberty_fast_missing "^FAIL check_liberty: cannot read $scratch/missing.lib"
awk -f "$cases/liberty_fast_clock_driver.awk" "$fast_model" > "$scratch/fast_clock_driver.lib"
fast_liberty_check liberty_fast_clock_driver "$scratch/fast_clock_driver.lib"
expect liberty_fast_clock_driver "^FAIL clock_tree: 8 arcs of the block, [1-8] wrong"

# each model against the block timed flat in the same wrapper
model_check model_slow_built slow "$model"
expect_pass model_slow_built
awk -f "$cases/model_slow_arc.awk" "$model" > "$scratch/slow_arc.lib"
model_check model_slow_arc slow "$scratch/slow_arc.lib"
expect model_slow_arc "^beam_permit  *setup  *[-0-9.]*  *[-0-9.]*  *-0\.\(19\|20\)[0-9]*  *[0-9.]*  *FAIL$"
awk -f "$cases/liberty_arc_dropped.awk" "$model" > "$scratch/arc_dropped.lib"
model_check model_arc_dropped slow "$scratch/arc_dropped.lib"
expect model_arc_dropped "beam_permit setup is timed only in the block"
sed -f "$cases/model_pin_renamed.sed" "$model" > "$scratch/pin_renamed.lib"
model_check model_pin_renamed slow "$scratch/pin_renamed.lib"
expect model_pin_renamed "^FAIL compare_model: the model session failed"
model_check model_missing slow "$scratch/missing.lib"
expect model_missing "^FAIL compare_model: cannot read $scratch/missing.lib"
model_check model_fast_built fast "$fast_model"
expect_pass model_fast_built
awk -f "$cases/model_slow_arc.awk" "$fast_model" > "$scratch/fast_slow_arc.lib"
model_check model_fast_slow_arc fast "$scratch/fast_slow_arc.lib"
expect model_fast_slow_arc "^beam_permit  *hold  *[-0-9.]*  *[-0-9.]*  *+0\.\(19\|20\)[0-9]*  *[0-9.]*  *FAIL$"
model_check model_fast_clock_driver fast "$scratch/fast_clock_driver.lib"
expect model_fast_clock_driver "^FAIL output hold: 132 compared, [1-9][0-9]* failed"
model_check model_fast_hold_off fast "$scratch/fast_hold_off.lib"
# the planted 100 ps comes out within a few picoseconds of it, beside the model's own error
expect model_fast_hold_off "^adc_sample\[12\]  *hold  *[-0-9.]*  *[-0-9.]*  *-0\.\(09[5-9]\|10[0-5]\)[0-9]*  *[0-9.]*  *FAIL$"

# front-end report
report=$views/loss_processor_front_end.rpt
front_end_check front_end_built "$report"
expect_pass front_end_built
sed -f "$cases/front_end_missing_bit.sed" "$report" > "$scratch/missing_bit.rpt"
front_end_check front_end_missing_bit "$scratch/missing_bit.rpt"
expect front_end_missing_bit "^FAIL fast hold: 1 bits missing, such as adc_sample\[17\]"
awk -f "$cases/front_end_negative_slack.awk" "$report" > "$scratch/negative_slack.rpt"
front_end_check front_end_negative_slack "$scratch/negative_slack.rpt"
expect front_end_negative_slack "^FAIL slow setup: 1 negative slacks, such as dac_baseline\[28\] -0.050 ns"
awk -f "$cases/front_end_no_latency.awk" "$report" > "$scratch/no_latency.rpt"
front_end_check front_end_no_latency "$scratch/no_latency.rpt"
expect front_end_no_latency "^FAIL slow setup: columns are bit register budget arrival slack, missing latency" \
  "^FAIL slow hold: columns are"
sed -f "$cases/front_end_no_fast_corner.sed" "$report" > "$scratch/no_fast_corner.rpt"
front_end_check front_end_no_fast_corner "$scratch/no_fast_corner.rpt"
expect front_end_no_fast_corner "^FAIL fast corner: 0 headings" "^FAIL fast setup: no table" "^FAIL fast hold: no table"
front_end_check front_end_missing "$scratch/missing.rpt"
expect front_end_missing "^FAIL report: cannot read $scratch/missing.rpt"

exit $status

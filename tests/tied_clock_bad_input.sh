#!/bin/sh
# the constraint check and the clock tree check must pass with the spares' clock pins tied low
# and fail on a design register whose clock pin is tied
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
work=${WORK:-$root/build/flow}
results=${RESULTS:-$work/results/ihp-sg13g2/loss_processor/base}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
placed=${PLACED_ODB:-$results/3_3_place_gp.odb}
tree=${TREE_ODB:-$results/4_cts.odb}
liberty=${LIBERTY:-$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $work/views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
case=$root/tests/cases/register_clock_tied.tcl
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
unset CASE
scratch_folder
status=0

for file in "$placed" "$tree" $liberty; do
  [ -f "$file" ] || fail "missing input $file"
done

openroad="openroad -no_init -no_splash -exit -threads ${NUM_CORES:-2}"

# the timer's warnings fail the constraint check, as in make check_setup
warned() {
  grep -E '^(\[WARNING|\[ERROR|Warning|Error)' "$scratch/$1.log"
}

refused() {
  [ "$(cat "$scratch/$1.status")" != 0 ] || warned "$1" > /dev/null
}

# constraint check
run setup_good env LIBERTY="$liberty" SDC_SOURCE="$root/constraints/loss_processor_func.sdc" PLACED_ODB="$placed" \
  $openroad "$root/scripts/check_setup.tcl"
expect_pass setup_good "^unused spare flip-flop clock pins, tied low and excepted: "
run setup_register_tied env LIBERTY="$liberty" SDC_SOURCE="$root/constraints/loss_processor_func.sdc" PLACED_ODB="$placed" \
  CASE="$case" $openroad "$root/scripts/check_setup.tcl"
expect setup_register_tied "^Warning: There are 1 unclocked register/latch pins that are no unused spare's" \
  "^  u_slot_tagger.line_set\[0\]\$_DFFE_PN0P_/CLK$"

# clock tree check
run tree_good env CHECK_ODB="$tree" $openroad "$root/scripts/check_clock_tree.tcl"
expect_pass tree_good "^PASS check_clock_tree"
run tree_register_tied env CHECK_ODB="$tree" CASE="$case" $openroad "$root/scripts/check_clock_tree.tcl"
expect tree_register_tied "^FAIL 1 register clock pins have no clock: {u_slot_tagger.line_set\[0\]\$_DFFE_PN0P_/CLK}" \
  "^FAIL check_clock_tree"

exit $status

#!/bin/sh
# the spare check must pass its other rules on the layout, and fail an island without a free
# leaf near it and a used spare flip-flop clocked through a spare buffer or not at all
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
results=${RESULTS:-$root/build/flow/results/ihp-sg13g2/loss_processor/base}
cases=$root/tests/cases
unset CASE SPARE_USED SPARE_LEAF_LIMIT_UM
scratch_folder
status=0

odb=${CHECK_ODB:-$results/6_final.odb}
[ -f "$odb" ] || fail "no database $odb"
openroad="openroad -no_init -no_splash -exit -threads 1"
check=$root/scripts/check_spares.tcl

# the layout itself, with a leaf limit that no island reaches and then with the real one
run spare_good_far env CHECK_ODB="$odb" SPARE_LEAF_LIMIT_UM=100000 $openroad "$check"
if [ "$(cat "$scratch/spare_good_far.status")" != 0 ] || ! grep -q '^PASS spares' "$scratch/spare_good_far.log"; then
  echo "FAIL: spare_good_far: the spare check fails on $odb apart from the leaf limit; the log ends with:"
  tail -n 5 "$scratch/spare_good_far.log"
  status=1
else
  echo "ok: spare_good_far: $(grep -m 1 '^island to free leaf' "$scratch/spare_good_far.log")"
fi
run spare_good env CHECK_ODB="$odb" $openroad "$check"
if grep -q '^FAIL island c07_r04:' "$scratch/spare_good.log" || ! grep -q '^  c07_r04 ' "$scratch/spare_good.log"; then
  echo "FAIL: spare_good: island c07_r04 is not within the leaf limit on $odb, so the filled case shows nothing"
  status=1
else
  echo "ok: spare_good: $(grep -m 1 '^  c07_r04 ' "$scratch/spare_good.log" | sed 's/^ *//')"
fi

# leaves filled, the fallback buffer, and a used flip-flop left tied
run spare_leaves_filled env CHECK_ODB="$odb" CASE="$cases/spare_leaves_filled.tcl" $openroad "$check"
expect spare_leaves_filled "^FAIL island c07_r04: nearest free load on an ungated core_clk leaf .* um away, over 400 um"
run spare_clock_fallback env CHECK_ODB="$odb" CASE="$cases/spare_clock_fallback.tcl" \
  SPARE_USED="$cases/spare_clock_fallback_used.txt" $openroad "$check"
expect spare_clock_fallback "^FAIL used spare spare_c07_r04_flop0: clock from spare spare_c07_r04_bufs0$"
run spare_used_unclocked env CHECK_ODB="$odb" SPARE_USED="$cases/spare_clock_fallback_used.txt" $openroad "$check"
expect spare_used_unclocked "^FAIL used spare spare_c07_r04_flop0: clock not on a leaf of the core_clk tree$"

exit $status

#!/bin/sh
# the power estimate must pass on the tree-stage database and fail on every bad input, for the reason given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
cases=$root/tests/cases
odb=${ODB:-$root/build/flow/results/ihp-sg13g2/loss_processor/base/4_cts.odb}
run_folder=${RUN:-$root/build/signoff/loss_processor}
activity=$run_folder/activity/activity.tcl
scratch_folder
status=0
shown_width=160

for input in "$odb" "$activity" "$run_folder/power/power.tcl"; do
  [ -f "$input" ] || fail "no input $input"
done

# bad activity files sit in a run folder of their own, beside the power script that names the libraries
mkdir -p "$scratch/run/activity" "$scratch/run/power"
cp "$run_folder/power/power.tcl" "$scratch/run/power/"
sed -f "$cases/power_activity_unparsed.sed" "$activity" > "$scratch/run/activity/unparsed.tcl"
awk -f "$cases/power_activity_bad_duty.awk" "$activity" > "$scratch/run/activity/bad_duty.tcl"

estimate() {
  name=$1
  database=$2
  annotation=$3
  shift 3
  run "$name" env ODB="$database" ACTIVITY="$annotation" OUT="$scratch/$name" "$@" \
    openroad -no_init -no_splash -threads 1 -exit "$root/scripts/power_estimate.tcl"
}

estimate good "$odb" "$activity"
if [ "$(cat "$scratch/good.status")" != 0 ] || ! grep -q "^total " "$scratch/good/summary.txt" \
  || ! grep -q "^pins_unannotated 0$" "$scratch/good/summary.txt"; then
  echo "FAIL: good: the estimate did not pass on $odb; the log ends with:"
  tail -n 5 "$scratch/good.log"
  status=1
else
  echo "ok: good: $(tail -n 1 "$scratch/good.log")"
fi

estimate missing_odb "$scratch/missing.odb" "$activity"
expect missing_odb "no ODB file"

estimate missing_spef "$odb" "$activity" SPEF="$scratch/missing.spef"
expect missing_spef "no SPEF file"

estimate unparsed "$odb" "$scratch/run/activity/unparsed.tcl"
expect unparsed "unparsed line: set_power_activity -global"

estimate bad_duty "$odb" "$scratch/run/activity/bad_duty.tcl"
expect bad_duty "bad activity values"

exit $status

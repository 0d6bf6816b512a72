#!/bin/sh
# the power estimate must pass on the tree-stage database and fail on every bad input, for the reason given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
odb=${ODB:-$root/build/flow/results/ihp-sg13g2/loss_processor/base/4_cts.odb}
run_folder=${RUN:-$root/build/signoff/loss_processor}
activity=$run_folder/activity/activity.tcl
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

for input in "$odb" "$activity" "$run_folder/power/power.tcl"; do
  if [ ! -f "$input" ]; then
    echo "FAIL: no input $input"
    exit 1
  fi
done

# bad activity files sit in a run folder of their own, beside the power script that names the libraries
mkdir -p "$scratch/run/activity" "$scratch/run/power"
cp "$run_folder/power/power.tcl" "$scratch/run/power/"
sed -f "$cases/power_activity_unparsed.sed" "$activity" > "$scratch/run/activity/unparsed.tcl"
awk -f "$cases/power_activity_bad_duty.awk" "$activity" > "$scratch/run/activity/bad_duty.tcl"

run() {
  name=$1
  database=$2
  annotation=$3
  ODB=$database ACTIVITY=$annotation OUT=$scratch/$name \
    openroad -no_init -no_splash -threads 1 -exit "$root/scripts/power_estimate.tcl" > "$scratch/$name.log" 2>&1
  echo $? > "$scratch/$name.status"
}

expect() {
  name=$1
  pattern=$2
  if [ "$(cat "$scratch/$name.status")" = 0 ]; then
    echo "FAIL: $name passed"
    status=1
  elif ! grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "FAIL: $name: no line matches '$pattern'; the log ends with:"
    tail -n 5 "$scratch/$name.log"
    status=1
  else
    echo "ok: $name: $(grep -m 1 -- "$pattern" "$scratch/$name.log" | cut -c 1-160)"
  fi
}

run good "$odb" "$activity"
if [ "$(cat "$scratch/good.status")" != 0 ] || ! grep -q "^total " "$scratch/good/summary.txt" \
  || ! grep -q "^pins_unannotated 0$" "$scratch/good/summary.txt"; then
  echo "FAIL: good: the estimate did not pass on $odb; the log ends with:"
  tail -n 5 "$scratch/good.log"
  status=1
else
  echo "ok: good: $(tail -n 1 "$scratch/good.log")"
fi

run missing_odb "$scratch/missing.odb" "$activity"
expect missing_odb "no ODB file"

SPEF=$scratch/missing.spef run missing_spef "$odb" "$activity"
expect missing_spef "no SPEF file"

run unparsed "$odb" "$scratch/run/activity/unparsed.tcl"
expect unparsed "unparsed line: set_power_activity -global"

run bad_duty "$odb" "$scratch/run/activity/bad_duty.tcl"
expect bad_duty "bad activity values"

exit $status

#!/bin/sh
# a power what-if whose override names a pin or register that the design does not have must fail
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
odb=${ODB:-$root/build/flow/results/ihp-sg13g2/loss_processor/base/4_cts.odb}
run=${RUN:?RUN must name a sign-off run folder}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

expect() {
  name=$1
  pattern=$2
  ODB=$odb ACTIVITY=$run/activity/activity.tcl OVERRIDE=$cases/$name.tcl OUT=$scratch/$name \
    openroad -no_init -threads 1 -exit "$root/scripts/power_estimate.tcl" > "$scratch/$name.log" 2>&1
  code=$?
  if [ "$code" = 0 ]; then
    echo "FAIL: $name passed"
    status=1
  elif ! grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "FAIL: $name: no line matches '$pattern'; the log ends with:"
    tail -n 5 "$scratch/$name.log"
    status=1
  elif [ -f "$scratch/$name/summary.txt" ]; then
    echo "FAIL: $name wrote a summary"
    status=1
  else
    echo "ok: $name: $(grep -m 1 -- "$pattern" "$scratch/$name.log")"
  fi
}

expect power_override_misspelt_pin "override: no pin u_histogram_engine.bank_a0.u_macro.A_RNE"
expect power_override_misspelt_register "override: register u_register_file.hit_cuont has 0 flip-flops, 128 expected"

exit $status

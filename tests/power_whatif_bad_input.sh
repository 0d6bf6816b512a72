#!/bin/sh
# a power what-if whose override names a pin or register that the design does not have must fail
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
cases=$root/tests/cases
odb=${ODB:-$root/build/flow/results/ihp-sg13g2/loss_processor/base/4_cts.odb}
run=${RUN:?RUN must name a sign-off run folder}
scratch_folder
status=0

# a refused override must leave no summary
whatif() {
  name=$1
  shift
  run "$name" env ODB="$odb" ACTIVITY="$run/activity/activity.tcl" OVERRIDE="$cases/$name.tcl" OUT="$scratch/$name" \
    openroad -no_init -threads 1 -exit "$root/scripts/power_estimate.tcl"
  if refused "$name" && [ -f "$scratch/$name/summary.txt" ]; then
    echo "FAIL: $name wrote a summary"
    status=1
    return
  fi
  expect "$name" "$@"
}

whatif power_override_misspelt_pin "override: no pin u_histogram_engine.bank_a0.u_macro.A_RNE"
whatif power_override_misspelt_register "override: register u_register_file.hit_cuont has 0 flip-flops, 128 expected"

exit $status

#!/bin/sh
# counts, in the testbench's workload on the RTL, the cycles in which the enables of the power
# measures are true and the bit changes of the multiplier operands
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL enable_duty: $*"
  exit 1
}

# the cell and memory models that sign-off's testbench run used, from its run folder
run=${1:-}
[ -n "$run" ] || fail "usage: enable_duty.sh <sign-off run folder>"
models=$run/bench/models.sv
[ -f "$models" ] || fail "no $models"
command -v verilator >/dev/null || fail "verilator is not on PATH"

work=${ENABLE_DUTY_WORK:-$root/build/enable_duty}
rm -rf "$work"
mkdir -p "$work"

cd "$root"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$work/obj" --top-module loss_processor_tb -o bench -Itb -Irtl \
  "$models" $(python3 scripts/rtl_files.py "$root") tb/reference_model.sv tb/loss_processor_tb.sv \
  "${ENABLE_DUTY_PROBES:-scripts/enable_duty_probe.sv}" > "$work/build.log" 2>&1 || fail "the build failed (see $work/build.log)"

"$work/obj/bench" +verilator+seed+1 +test=workload +seed=1 +period_ns=8.333 > "$work/run.log" 2>&1 || true
grep -q '^BENCH PASS' "$work/run.log" || fail "the workload did not pass (see $work/run.log)"
grep '^PROBE ' "$work/run.log" > "$work/probes.txt" || fail "no probe lines in $work/run.log"
grep '^FIGURE cycles' "$work/run.log"
cat "$work/probes.txt"

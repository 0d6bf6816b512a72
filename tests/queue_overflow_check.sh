#!/bin/sh
# hit queue overflow under a held merger, QUEUE_OVERFLOWS, its saturation and clock gate, on the RTL
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
check_name=queue_overflow_check
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x64_c2_bm_bist

need_tools verilator python3
[ -f "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || fail "no cell models under $kit"
[ -f "$kit/sg13g2_sram/verilog/$sram.v" ] || fail "no SRAM model under $kit"

work=${QUEUE_OVERFLOW_WORK:-$root/build/queue_overflow}
rm -rf "$work"
mkdir -p "$work"

# RTL files and clock period from design.json
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "cannot read design.json"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json") \
  || fail "cannot read design.json"

(cd "$root" && build_bench --top-module queue_overflow_tb -j "${NUM_CORES:-2}" \
  $files tb/reference_model.sv tests/queue_overflow_tb.sv \
  "$kit/sg13g2_sram/verilog/$sram.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v") \
  || fail "Verilator cannot build the bench (see $work/build.log)"

log="$work/run.log"
(cd "$root" && timeout 120 "$work/obj/bench" "+period_ns=$period") > "$log" 2>&1
status=$?

# the last line decides, and the figures must be there to be reported
last=$(grep -v '^- ' "$log" | tail -n 1)
pads=$(sed -n 's/^lost per pad \([0-9]*\) \([0-9]*\) \([0-9]*\) \([0-9]*\) of .*/\1 \2 \3 \4/p' "$log")
counter=$(sed -n 's/^counter \(.*\)/\1/p' "$log")
if grep -q '%Error\|BENCH FAIL' "$log"; then
  grep -m 5 '%Error\|BENCH FAIL' "$log"
  fail "the bench failed (see $log)"
elif [ $status != 0 ] || [ "$last" != "BENCH PASS" ]; then
  tail -n 3 "$log"
  fail "no BENCH PASS at the end of the run (exit $status, see $log)"
elif [ -z "$pads" ] || [ -z "$counter" ]; then
  fail "no figures in the log (see $log)"
fi

grep '^held \|^lost per \|^edges \|^frame ' "$log"
echo "counter $counter"
echo "PASS queue_overflow_check"

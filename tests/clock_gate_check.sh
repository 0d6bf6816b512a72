#!/bin/sh
# every run of the testbench on the RTL, with the clock gate checker bound in
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
check_name=clock_gate_check
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x64_c2_bm_bist

need_tools verilator
[ -f "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || fail "no cell models under $kit"
work_folder "${CLOCK_GATE_WORK:-}"

# files, runs and clock period from design.json, or from the change's copy named by DESIGN_JSON
design_json=${DESIGN_JSON:-$root/design.json}
setting() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); $1" "$design_json"
}
top=$(setting 'print(design["bench"]["top"])') || fail "cannot read design.json"
files=$(setting 'print(" ".join(design["files"] + design["bench"]["files"]))') || fail "cannot read design.json"
runs=$(setting 'print("\n".join(design["bench"]["plusargs"]))') || fail "cannot read design.json"
period=$(setting 'print(design["clocks"][0]["period_ns"])') || fail "cannot read design.json"

# the kit's models of the SRAM and of the cells, the clock gate included
(cd "$root" && build_bench --top-module "$top" -j "${NUM_CORES:-2}" $files tb/clock_gate_checker.sv \
  "$kit/sg13g2_sram/verilog/$sram.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v") \
  || fail "Verilator cannot build the bench"

status=0
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$work/$name.log"
  (cd "$root" && timeout 600 "$work/obj/bench" $args "+period_ns=$period") > "$log" 2>&1
  gates=$(sed -n 's/^CLOCK GATES watched \([0-9]*\), pulses \([0-9]*\)$/\1 gates, \2 pulses/p' "$log")
  if error=$(bench_error "$log"); then
    echo "FAIL $name: $error"
    status=1
  elif [ "$(grep -v '^- ' "$log" | grep -c '^BENCH PASS$')" != 1 ] || [ -z "$gates" ]; then
    echo "FAIL $name: no BENCH PASS or no checker report; the log ends with:"
    tail -n 3 "$log"
    status=1
  else
    echo "ok $name: $gates"
  fi
done <<EOF
$runs
EOF

[ $status = 0 ] || fail "a run failed"
echo "PASS clock_gate_check"

#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
check_name=threshold_check
platform=${FLOW_HOME:-}/platforms/ihp-sg13g2
memory=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
threads=${NUM_CORES:-4}

# the RTL of design.json, or a gate netlist given as the first argument or by NETLIST
source=${1:-${NETLIST:-}}
[ -n "$source" ] || fail "no netlist given (or rtl for the RTL)"
[ "$source" = rtl ] || [ -f "$source" ] || fail "no netlist $source"
[ -f "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" ] || fail "no cell Liberty under $platform"
[ -f "$memory/$sram.v" ] || fail "no SRAM model under $memory"
need_tools yosys verilator python3

work=${THRESHOLD_WORK:-$root/build/threshold_check}
rm -rf "$work"
mkdir -p "$work"

# runs of the bench from the sign-off configuration, clock period and RTL files from design.json
python3 - "$root" "$source" > "$work/setup" 2> "$work/setup.log" <<'PY' \
  || fail "cannot read the runs of threshold_tb ($(tail -n 1 "$work/setup.log"))"
import json, sys, tomllib
root, source = sys.argv[1], sys.argv[2]

def extra_benches(path):
    config = tomllib.load(open(path, "rb"))
    found = config.get("extra_bench", [])
    for name in config.get("include", []):
        found += extra_benches(f"{root}/{name}")
    return found

design = json.load(open(f"{root}/design.json"))
benches = [bench for bench in extra_benches(f"{root}/signoff/loss_processor.toml") if bench["top"] == "threshold_tb"]
if len(benches) != 1:
    sys.exit("threshold_tb is not one [[extra_bench]]")
files = design["files"] if source == "rtl" else ["rtl/loss_processor_pkg.sv", source]
print("files " + " ".join(files + benches[0]["files"]))
period = design["clocks"][0]["period_ns"]
for args in benches[0]["plusargs"]:
    print(f"run {args} +period_ns={period}")
PY
files=$(sed -n 's/^files //p' "$work/setup")
sed -n 's/^run //p' "$work/setup" > "$work/runs"
[ -s "$work/runs" ] || fail "no runs of threshold_tb"

# cell models from the kit's Liberty, the clock gate and the SRAM from their own models
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  || fail "cannot build the cell models (see $work/cells.log)"

(cd "$root" && build_bench -j "$threads" --top-module threshold_tb -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  $files "$work/cells.v" tests/clock_gate_cell.sv "$memory/$sram.v" "$memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v") \
  || fail "the bench does not build on $source (see $work/build.log)"

# every run from all ones and from a random start of the unreset state
status=0
while read -r args; do
  for start in 1 2; do
    name=$(echo "$args" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g'),start=$start
    log="$work/$name.log"
    (cd "$root" && timeout 900 "$work/obj/bench" +verilator+rand+reset+$start +verilator+seed+7 $args) > "$log" 2>&1
    if error=$(bench_error "$log"); then
      echo "FAIL $name: $error"
      status=1
    elif [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
      echo "FAIL $name: no BENCH PASS; the log ends with:"
      tail -n 3 "$log"
      status=1
    else
      echo "ok $name: $(grep -m 1 '^threshold writes' "$log")"
    fi
  done
done < "$work/runs"

[ $status = 0 ] || fail "a run failed on $source"
echo "PASS threshold_check"

#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
check_name=drain_rate_check
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x64_c2_bm_bist

need_tools verilator python3 timeout
[ -f "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || fail "no cell models under $kit"
[ -f "$kit/sg13g2_sram/verilog/$sram.v" ] || fail "no SRAM model under $kit"

work=${DRAIN_RATE_WORK:-$root/build/drain_rate}
rtl=${DRAIN_RATE_RTL:-$root/rtl}
rm -rf "$work"
mkdir -p "$work"

# runs of the bench from the sign-off configuration, RTL files and clock period from design.json
python3 - "$root" "$rtl" > "$work/setup" 2> "$work/setup.log" <<'PY' \
  || fail "cannot read the runs of drain_rate_tb ($(tail -n 1 "$work/setup.log"))"
import json, os, sys, tomllib
root, rtl = sys.argv[1], sys.argv[2]

def extra_benches(path):
    config = tomllib.load(open(path, "rb"))
    found = config.get("extra_bench", [])
    for name in config.get("include", []):
        found += extra_benches(f"{root}/{name}")
    return found

design = json.load(open(f"{root}/design.json"))
benches = [bench for bench in extra_benches(f"{root}/signoff/loss_processor.toml") if bench["top"] == "drain_rate_tb"]
if len(benches) != 1:
    sys.exit("drain_rate_tb is not one [[extra_bench]]")
files = [os.path.join(rtl, path[4:]) if path.startswith("rtl/") else path for path in design["files"]]
print("files " + " ".join(files + benches[0]["files"]))
period = design["clocks"][0]["period_ns"]
for args in benches[0]["plusargs"]:
    print(f"run {args} +period_ns={period}")
PY
files=$(sed -n 's/^files //p' "$work/setup")
sed -n 's/^run //p' "$work/setup" > "$work/runs"
[ -s "$work/runs" ] || fail "no runs of drain_rate_tb"
for file in $files; do
  (cd "$root" && [ -f "$file" ]) || fail "no $file"
done

(cd "$root" && build_bench --top-module drain_rate_tb -j "${NUM_CORES:-4}" $files \
  "$kit/sg13g2_sram/verilog/$sram.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v") \
  || fail "Verilator cannot build the bench (see $work/build.log)"

# each run from its own core reset, named as the sign-off names it
status=0
while read -r args; do
  name=$(echo "$args" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g')
  log="$work/$name.log"
  (cd "$root" && timeout 60 "$work/obj/bench" $args) < /dev/null > "$log" 2>&1
  exit_status=$?

  # the last line decides, and the figures must be there to be reported
  last=$(grep -v '^- ' "$log" | tail -n 1)
  cycles=$(grep -m 1 '^frame cycles min [0-9]* max [0-9]* over [0-9]* frames$' "$log")
  header=$(grep -m 1 '^header at e_n + [0-9]*.* (D = [0-9]*)$' "$log")
  hits=$(grep -m 1 '^hits per frame ' "$log")
  if [ -n "$cycles" ]; then
    echo "$name: $cycles"
    echo "$name: $header"
    echo "$name: $hits"
  fi
  if grep -q '%Error\|BENCH FAIL' "$log"; then
    grep -m 5 '%Error\|BENCH FAIL' "$log" | sed "s/^BENCH FAIL at [^:]*: //; s/^/FAIL $name: /"
    status=1
  elif [ $exit_status != 0 ] || [ "$last" != "BENCH PASS" ]; then
    tail -n 3 "$log" | sed "s/^/$name: /"
    echo "FAIL $name: no BENCH PASS at the end of the run (exit $exit_status, see $log)"
    status=1
  elif [ -z "$cycles" ] || [ -z "$header" ] || [ -z "$hits" ]; then
    echo "FAIL $name: no figures in the log (see $log)"
    status=1
  fi
done < "$work/runs"

[ $status = 0 ] || fail "a run failed on $rtl"
echo "PASS drain_rate_check"

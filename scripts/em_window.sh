#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
check_name=em_window
platform=${FLOW_HOME:-}/platforms/ihp-sg13g2
memory=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
threads=${NUM_CORES:-4}

# the final layout, and the sign-off run whose drop currents the factors scale
database=${ODB:-${CHECK_ODB:-}}
netlist=${NETLIST:-}
spef=${SPEF:-}
power_run=${POWER_RUN:-}
out=${EM_OUT:-$root/build/em}
[ -n "$database" ] || fail "no final database given (ODB)"
[ -n "$netlist" ] || fail "no final netlist given (NETLIST)"
[ -n "$spef" ] || fail "no parasitics given (SPEF)"
[ -n "$power_run" ] || fail "no sign-off run given (POWER_RUN)"
libraries="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/${sram}_typ_1p20V_25C.lib"
for path in "$database" "$netlist" "$spef" "$power_run/power/instances.tsv" $libraries "$memory/$sram.v" \
    "$memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$root/design.json"; do
  [ -f "$path" ] || fail "no $path"
done
need_tools openroad yosys verilator python3

work=${EM_WINDOW_WORK:-$out/window}
rm -rf "$work"
mkdir -p "$work" "$out"
rm -f "$out/scale.txt" "$out/activity_sustained.tsv"

# the final netlist with a probe that counts the transitions and high time of every net
words=$(python3 "$root/scripts/em_window.py" probe --netlist "$netlist" --out-netlist "$work/netlist.v" \
  --names "$work/names.txt") || exit 1

# cell models from the kit's Liberty, the clock gate and the SRAM from their own models
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  || fail "cannot build the cell models (see $work/cells.log)"

# the workload of the locked testbench, as the sign-off run simulates it
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json") \
  || fail "no clock period in design.json"
(cd "$root" && build_bench -j "$threads" --top-module loss_processor_tb -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique -CFLAGS "-DEM_WORDS=$words" \
  rtl/loss_processor_pkg.sv "$work/netlist.v" "$work/cells.v" tests/clock_gate_cell.sv \
  "$memory/$sram.v" "$memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/reference_model.sv tb/loss_processor_tb.sv \
  scripts/em_window_count.cpp) || fail "the bench does not build on $netlist (see $work/build.log)"
(cd "$root" && timeout 900 "$work/obj/bench" +verilator+seed+1 +test=workload +seed=1 +period_ns="$period" \
  +em_counts="$work/counts.txt") > "$work/run.log" 2>&1
bench_status=$?
if error=$(bench_error "$work/run.log"); then
  fail "the workload failed on $netlist: $error"
fi
[ $bench_status = 0 ] || fail "the workload stopped with status $bench_status (see $work/run.log)"

# nets of the layout
cat > "$work/nets.tcl" <<EOF
read_db {$database}
set out [open {$work/nets.tsv} w]
puts \$out "net\ttype"
foreach net [[ord::get_db_block] getNets] {
  puts \$out "[\$net getName]\t[\$net getSigType]"
}
close \$out
EOF
openroad -no_init -no_splash -exit "$work/nets.tcl" > "$work/nets.log" 2>&1 \
  || fail "cannot list the nets of $database (see $work/nets.log)"

# activity of the window, of each of its turns and of the whole run
python3 "$root/scripts/em_window.py" activity --log "$work/run.log" --names "$work/names.txt" \
  --counts "$work/counts.txt" --nets "$work/nets.tsv" --folder "$work/activity" || exit 1

# power of each at the typical corner
activity="window $work/activity/window.tsv run $work/activity/run.tsv"
for file in "$work"/activity/turn*.tsv; do
  activity="$activity $(basename "$file" .tsv) $file"
done
LIBERTY="$libraries" ODB="$database" SPEF="$spef" ACTIVITY="$activity" OUT="$work/power.txt" \
  openroad -no_init -no_splash -threads "$threads" -exit "$root/scripts/em_window.tcl" > "$work/power.log" 2>&1 || {
  grep -m 1 '^FAIL' "$work/power.log"
  fail "the power run failed (see $work/power.log)"
}

# factors, and the window's activity for the net check
python3 "$root/scripts/em_window.py" scale --figures "$work/activity/figures.txt" --power "$work/power.txt" \
  --signoff-instances "$power_run/power/instances.tsv" --out "$work/scale.txt" || exit 1
cp "$work/activity/window.tsv" "$out/activity_sustained.tsv"
cp "$work/scale.txt" "$out/scale.txt"
echo "PASS em_window"

#!/bin/sh
# hit threshold writes at every phase of a pulse under sustained load, one pad channel against the model
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
check_name=threshold_write_check
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

need_tools verilator
[ -f "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || fail "no cell models under $kit"
work_folder "${THRESHOLD_WRITE_WORK:-}"

rtl=${THRESHOLD_WRITE_RTL:-$root/rtl}
files="$rtl/loss_processor_pkg.sv $rtl/clock_gate.sv $rtl/tail_multiplier.sv $rtl/tracked_list.sv
  $rtl/pileup_resolver.sv $rtl/shaping_filter.sv $rtl/baseline_restorer.sv $rtl/pad_channel.sv"
build_bench --top-module threshold_write_tb -j "${NUM_CORES:-2}" \
  "$root/tb/reference_model.sv" $files "$root/tests/threshold_write_tb.sv" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  || fail "Verilator cannot build the bench"

status=0
for seed in 1 2 3 4; do
  log="$work/seed_$seed.log"
  timeout 300 "$work/obj/bench" "+seed=$seed" > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "PASS threshold_write" ]; then
    echo "ok seed $seed: $(grep '^threshold writes' "$log")"
  else
    echo "FAIL seed $seed:"
    grep -v '^- ' "$log" | tail -n 12
    status=1
  fi
done

[ $status = 0 ] || fail "a run failed"
echo "PASS threshold_write_check"

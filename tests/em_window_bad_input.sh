#!/bin/sh
# the sustained window must pass on good inputs and fail on every bad input, for the reason given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
check_name=em_window_bad_input
cases=$root/tests/cases
need_tools python3
scratch_folder
status=0
shown_width=160

# the small inputs of tests/cases, or the work folder of a run on a layout with its sign-off run
work=${EM_WINDOW_WORK:-}
if [ -n "$work" ]; then
  [ -n "${POWER_RUN:-}" ] || fail "no sign-off run given (POWER_RUN) for the run in $work"
  [ -n "${NETLIST:-}" ] || fail "no final netlist given (NETLIST) for the run in $work"
  netlist=$NETLIST
  log=$work/run.log
  names=$work/names.txt
  counts=$work/counts.txt
  nets=$work/nets.tsv
  power=$work/power.txt
  instances=$POWER_RUN/power/instances.tsv
  good_input=$work
else
  netlist=$cases/em_window_netlist.v
  log=$cases/em_window_bench.txt
  names=$cases/em_window_names.txt
  counts=$cases/em_window_counts.txt
  nets=$cases/em_window_nets.tsv
  power=$cases/em_window_power.txt
  instances=$cases/em_window_instances.tsv
  good_input="the inputs of tests/cases"
fi
for path in "$netlist" "$log" "$names" "$counts" "$nets" "$power" "$instances"; do
  [ -f "$path" ] || fail "no $path"
done

activity() {
  name=$1
  run "$name" python3 "$root/scripts/em_window.py" activity --log "$2" --names "$names" --counts "$3" --nets "$4" \
    --folder "$scratch/$name"
}

scale() {
  name=$1
  run "$name" python3 "$root/scripts/em_window.py" scale --figures "$scratch/good/figures.txt" --power "$2" \
    --signoff-instances "$3" --out "$scratch/$name.txt"
}

probe() {
  name=$1
  run "$name" python3 "$root/scripts/em_window.py" probe --netlist "$2" --out-netlist "$scratch/$name.v" \
    --names "$scratch/$name.txt"
}

# good inputs
probe good_probe "$netlist"
expect_pass good_probe
activity good "$log" "$counts" "$nets"
expect_pass good "^window_from_ns "
scale good_scale "$power" "$instances"
expect_pass good_scale "^current_factor "

# netlist
sed -f "$cases/em_window_late_declaration.sed" "$netlist" > "$scratch/input_late_declaration.v"
probe late_declaration "$scratch/input_late_declaration.v"
expect late_declaration "^FAIL em_window: unparsed declaration in .* wire late_net;"

# simulation
sed -f "$cases/em_window_bench_fail.sed" "$log" > "$scratch/input_bench_fail.log"
activity bench_fail "$scratch/input_bench_fail.log" "$counts" "$nets"
expect bench_fail "^FAIL em_window: the bench failed: BENCH FAIL"

sed -f "$cases/em_window_no_bench_pass.sed" "$log" > "$scratch/input_no_bench_pass.log"
activity no_bench_pass "$scratch/input_no_bench_pass.log" "$counts" "$nets"
expect no_bench_pass "^FAIL em_window: no BENCH PASS at the end of"

# window
sed -f "$cases/em_window_no_readout.sed" "$counts" > "$scratch/input_no_readout.txt"
activity no_readout "$log" "$scratch/input_no_readout.txt" "$nets"
expect no_readout "^FAIL em_window: no frame was read out after the memories were ready, so the window is empty"

awk -f "$cases/em_window_reset_in_window.awk" "$counts" > "$scratch/input_reset_in_window.txt"
activity reset_in_window "$log" "$scratch/input_reset_in_window.txt" "$nets"
expect reset_in_window "^FAIL em_window: no complete turn reads out a frame, so the window is empty"

awk -f "$cases/em_window_uneven_markers.awk" "$counts" "$counts" > "$scratch/input_uneven_markers.txt"
activity uneven_markers "$log" "$scratch/input_uneven_markers.txt" "$nets"
expect uneven_markers "^FAIL em_window: turn markers are not evenly spaced"

# counts and nets
awk -f "$cases/em_window_counts_unparsed.awk" "$counts" > "$scratch/input_counts_unparsed.txt"
activity counts_unparsed "$log" "$scratch/input_counts_unparsed.txt" "$nets"
expect counts_unparsed "^FAIL em_window: unparsed line 4 of"

sed -f "$cases/em_window_counts_truncated.sed" "$counts" > "$scratch/input_counts_truncated.txt"
activity counts_truncated "$log" "$scratch/input_counts_truncated.txt" "$nets"
expect counts_truncated "^FAIL em_window: .* ends inside the end snapshot"

sed -f "$cases/em_window_net_missing.sed" "$nets" > "$scratch/input_net_missing.tsv"
activity net_missing "$log" "$counts" "$scratch/input_net_missing.tsv"
expect net_missing "^FAIL em_window: 1 nets of the layout have no activity, such as spare_net_unconnected"

# power
awk -f "$cases/em_window_turn_high.awk" "$power" > "$scratch/input_turn_high.txt"
scale turn_high "$scratch/input_turn_high.txt" "$instances"
expect turn_high "^FAIL em_window: turn1 takes .* so the load is not sustained"

sed -f "$cases/em_window_power_unparsed.sed" "$power" > "$scratch/input_power_unparsed.txt"
scale power_unparsed "$scratch/input_power_unparsed.txt" "$instances"
expect power_unparsed "^FAIL em_window: unparsed line in .*: power run "

awk -f "$cases/em_window_other_run.awk" "$instances" > "$scratch/input_other_run.tsv"
scale other_run "$power" "$scratch/input_other_run.tsv"
expect other_run "^FAIL em_window: the whole run takes .* so the factors would scale another workload"

[ $status = 0 ] || fail "a case did not behave as expected on $good_input"
echo "PASS em_window_bad_input"

#!/bin/sh
set -eu

name=${1:?usage: scripts/run_trial.sh NAME [figures|route]}
stage=${2:-flow}
project=$(cd "$(dirname "$0")/.." && pwd)
trial=$project/trials/$name
base=${BASE_RESULTS:-$project/build/flow/results/ihp-sg13g2/loss_processor/base}
activity=${ACTIVITY:-$project/build/signoff/loss_processor/activity/activity.tcl}
work=$project/build/trials/$name
results=$work/results/ihp-sg13g2/loss_processor/base
logs=$work/logs/ihp-sg13g2/loss_processor/base
threads=2

fail() {
  echo "run_trial: $*" >&2
  exit 1
}

[ -f "$trial/config.mk" ] || fail "no trials/$name/config.mk"
[ -f "$base/2_floorplan.odb" ] || fail "no 2_floorplan.odb in $base"
[ -f "$activity" ] || fail "no activity file $activity"
case $stage in flow|figures|route) ;; *) fail "unknown stage $stage (flow, figures or route)" ;; esac

# trial flows run on a fixed thread count, on fixed cores when TRIAL_CPUS is given
pin=""
if [ -n "${TRIAL_CPUS:-}" ]; then
  pin="taskset -c $TRIAL_CPUS"
fi

if [ "$stage" = flow ]; then
  rm -rf "$work/results" "$work/logs" "$work/reports" "$work/objects" "$work/power" "$work/figures.txt"
  mkdir -p "$results" "$logs" "$work/views"

  # base stages up to the floorplan
  cp "$base"/1_synth.* "$base"/2_*floorplan* "$results"/

  # memory views and flow constraints, written as the Makefile writes them
  platform=$FLOW_HOME/platforms/ihp-sg13g2
  sram=RM_IHPSG13_1P_512x64_c2_bm_bist
  for corner in slow_1p08V_125C fast_1p32V_m55C; do
    sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' "$platform/lib/${sram}_$corner.lib" \
      > "$work/views/${sram}_$corner.lib"
  done
  printf 'source %s\nunset_case_analysis [get_ports {scan_enable test_mode}]\n' \
    "$project/constraints/loss_processor_func.sdc" > "$work/loss_processor.sdc"

  orfs() {
    $pin make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$trial/config.mk" WORK_HOME="$work" \
      NUM_CORES=$threads TRACKED_PULSES=2 SDC_FILE="$work/loss_processor.sdc" \
      VERILOG_FILES="$(python3 "$project/scripts/rtl_files.py" "$project")" \
      OPENROAD_EXE="$(command -v openroad)" OPENSTA_EXE="$(command -v sta)" YOSYS_EXE="$(command -v yosys)" "$@"
  }

  # placement and clock tree
  start=$(date +%s)
  orfs do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
  orfs do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
  orfs do-4_1_cts do-4_cts
  echo $(( $(date +%s) - start )) > "$work/flow_seconds"
fi

# routing of a trial that the tree stage could not judge, on four threads
if [ "$stage" = route ]; then
  [ -f "$results/4_cts.odb" ] || fail "no 4_cts.odb in $results"
  threads=4
  reports=$work/reports/ihp-sg13g2/loss_processor/base
  mkdir -p "$reports"
  orfs() {
    $pin make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$trial/config.mk" WORK_HOME="$work" \
      NUM_CORES=$threads TRACKED_PULSES=2 SDC_FILE="$work/loss_processor.sdc" \
      VERILOG_FILES="$(python3 "$project/scripts/rtl_files.py" "$project")" \
      OPENROAD_EXE="$(command -v openroad)" OPENSTA_EXE="$(command -v sta)" YOSYS_EXE="$(command -v yosys)" "$@"
  }
  start=$(date +%s)
  orfs do-5_1_grt
  PROJECT_FLOW_DIR=$project/flow GRT_ODB=$results/5_1_grt.odb TRUNK_ODB=$results/5_1_trunks.odb \
    TRUNK_DRC=$reports/5_1_trunks_drc.rpt $pin openroad -no_init -threads $threads -exit "$project/flow/route_trunks.tcl" \
    > "$logs/5_1_trunks.log" 2>&1 || { tail -5 "$logs/5_1_trunks.log"; fail "trunk route failed"; }
  TRUNK_ODB=$results/5_1_trunks.odb orfs do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
  orfs do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
  echo $(( $(date +%s) - start )) > "$work/route_seconds"

  # power on the flow's extraction, and the project's clock checks on the routed trial
  ODB=$results/6_final.odb SPEF=$results/6_final.spef ACTIVITY=$activity OUT=$work/power_routed \
    openroad -no_init -threads 1 -exit "$project/scripts/power_estimate.tcl" > "$work/power_routed.log" 2>&1 \
    || { tail -5 "$work/power_routed.log"; fail "power estimate failed"; }
  status=0
  for check in check_clock_tree check_clock_slew check_trunk_rule; do
    FLOW_HOME=$FLOW_HOME NUM_CORES=$threads CHECK_ODB=$results/6_final.odb SPEF=$results/6_final.spef \
      openroad -no_init -threads $threads -exit "$project/scripts/$check.tcl" > "$work/$check.log" 2>&1 || status=1
    tail -3 "$work/$check.log"
  done
  grep '^total\|^group' "$work/power_routed/summary.txt"
  exit $status
fi

[ -f "$results/4_cts.odb" ] || fail "no 4_cts.odb in $results"
[ -f "$work/flow_seconds" ] || fail "no flow time in $work"

# power at the tree stage
override=""
if [ -f "$trial/power_override.tcl" ]; then
  override=$trial/power_override.tcl
fi
ODB=$results/4_cts.odb ACTIVITY=$activity OVERRIDE=$override OUT=$work/power \
  openroad -no_init -threads 1 -exit "$project/scripts/power_estimate.tcl" > "$work/power.log" 2>&1 \
  || { tail -5 "$work/power.log"; fail "power estimate failed"; }

# spares as the project's check measures them
# A plan that changes the spares fails the check by design, so its verdict is recorded, not enforced.
set +e
CHECK_ODB=$results/4_cts.odb openroad -no_init -threads 1 -exit "$project/scripts/check_spares.tcl" \
  > "$work/spares.log" 2>&1
spares_status=$?
set -e
grep -q "^farthest standard cell from an unused spare gate" "$work/spares.log" \
  || { tail -5 "$work/spares.log"; fail "spare check measured no reach"; }

# tree, timing and cells on the estimated parasitics
PROJECT_FLOW_DIR=$project/flow FLOW_SDC=$work/loss_processor.sdc SDC_FILE=$work/loss_processor.sdc \
  LIBERTY="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $work/views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
  CHECK_ODB=$results/4_cts.odb CTS_LOG=$logs/4_1_cts.log \
  openroad -no_init -threads 1 -exit "$project/trials/measure.tcl" > "$work/measure.log" 2>&1 \
  || { tail -5 "$work/measure.log"; fail "measurement failed"; }

# figures
{
  echo "trial $name"
  echo "threads $threads"
  echo "flow_seconds $(cat "$work/flow_seconds")"
  sed -n 's/^FIGURE //p' "$work/measure.log"
  sed -n 's/^\(total\|internal\|switching\|leakage\|group\) /power_&/p' "$work/power/summary.txt"
  echo "spare_check_status $spares_status"
  sed -n 's/^spare islands: /spare_islands /p; s/^spares \(sg13g2_[a-z0-9_]*\) *\([0-9]*\)$/spares_\1 \2/p' "$work/spares.log"
  sed -n 's/^farthest standard cell from an unused spare flip-flop: \([0-9.]*\) um.*/spare_reach_flop_um \1/p' "$work/spares.log"
  sed -n 's/^farthest standard cell from an unused spare gate: \([0-9.]*\) um.*/spare_reach_gate_um \1/p' "$work/spares.log"
  sed -n 's/^FAIL /spare_check_fail /p' "$work/spares.log"
} > "$work/figures.txt"
cat "$work/figures.txt"

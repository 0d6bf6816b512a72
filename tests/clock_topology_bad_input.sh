#!/bin/sh
# the clock topology report must pass on a sign-off run and fail on every bad input, for the reason given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
cases=$root/tests/cases
run=${RUN:-$root/build/signoff/loss_processor}
openroad="openroad -no_init -no_splash -exit -threads 1 -python"
scratch_folder
status=0
good_input=$run
shown_width=160

report() {
  name=$1
  shift
  run "$name" $openroad "$root/scripts/clock_topology.py" "$@"
}

# the run as sign-off wrote it
report signoff_run "$run"
expect_pass signoff_run "^PASS clock_topology" "^summary core_clk"

# a power table cut short, with a wrong cell and unparsed lines
mkdir -p "$scratch/short/power"
cp "$cases/clock_topology_power_short.tsv" "$scratch/short/power/instances.tsv"
report power_short "$scratch/short" "$run/layout/final.odb"
expect power_short "^FAIL .*instances.tsv line 3: unparsed" "^FAIL .*instances.tsv line 4: unparsed" \
  "^FAIL core_clk: 1 tree cells have another cell .*: clkbuf_0_core_clk$" \
  "^FAIL core_clk: [0-9][0-9]* tree cells have no power" "^FAIL reg_clk: [0-9][0-9]* tree cells have no power"

# a table in another format
mkdir -p "$scratch/header/power"
sed '1s/total_w$/total/' "$cases/clock_topology_power_short.tsv" > "$scratch/header/power/instances.tsv"
report power_header "$scratch/header" "$run/layout/final.odb"
expect power_header "^FAIL .*instances.tsv: header is not instance cell internal_w switching_w leakage_w total_w"

# a run folder without its layout
mkdir -p "$scratch/no_layout/power"
if cp "$run/power/instances.tsv" "$scratch/no_layout/power/instances.tsv"; then
  report no_layout "$scratch/no_layout"
  expect no_layout "^FAIL .*no_layout/layout/final.odb does not exist"
else
  echo "FAIL: no_layout: no power table in $run"
  status=1
fi

exit $status

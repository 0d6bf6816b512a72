#!/bin/sh
# the clock topology report must pass on a sign-off run and fail on every bad input, for the reason given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
run=${RUN:-$root/build/signoff/loss_processor}
openroad="openroad -no_init -no_splash -exit -threads 1 -python"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

report() {
  name=$1
  shift
  $openroad "$root/scripts/clock_topology.py" "$@" > "$scratch/$name.log" 2>&1
  echo $? > "$scratch/$name.status"
}

expect_pass() {
  name=$1
  if [ "$(cat "$scratch/$name.status")" != 0 ] || ! grep -q "^PASS clock_topology" "$scratch/$name.log"; then
    echo "FAIL: $name did not pass on $run; the log ends with:"
    tail -n 5 "$scratch/$name.log"
    status=1
    return
  fi
  echo "ok: $name: $(grep -m 1 "^summary core_clk" "$scratch/$name.log")"
}

expect() {
  name=$1
  shift
  if [ "$(cat "$scratch/$name.status")" = 0 ]; then
    echo "FAIL: $name passed"
    status=1
    return
  fi
  for pattern in "$@"; do
    if ! grep -q -- "$pattern" "$scratch/$name.log"; then
      echo "FAIL: $name: no line matches '$pattern'; the log ends with:"
      tail -n 5 "$scratch/$name.log"
      status=1
      return
    fi
  done
  echo "ok: $name: $(grep -m 1 -- "$1" "$scratch/$name.log" | cut -c 1-160)"
}

# the run as sign-off wrote it
report signoff_run "$run"
expect_pass signoff_run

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

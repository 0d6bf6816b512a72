#!/bin/sh
# the decap report must measure a small hand-written layout and refuse every bad input, for the reason given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
cases=$root/tests/cases
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
openroad="openroad -no_init -no_splash -exit -threads 1"
need_tools openroad
scratch_folder
status=0

report() {
  name=$1
  database=$2
  shift 2
  run "$name" env "$@" $openroad -python "$root/scripts/report_decaps.py" "$database" "$scratch/$name.txt"
}

# two memory columns of one lane each, with a band, a spine and two lane channels
cat > "$scratch/layout.tcl" <<TCL
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $cases/decap_rows.def
write_db $scratch/layout.odb
TCL
run layout $openroad "$scratch/layout.tcl"
if refused layout; then
  fail "no database from decap_rows.def; the log ends with: $(tail -n 3 "$scratch/layout.log")"
fi

# the layout as written: a decap_8 and a gap of two sites in the band, a decap_4 in the spine
report built "$scratch/layout.odb"
expect_pass built '^total  *[0-9]*  *[0-9]*  *[0-9]*  *1  *1 '
if ! refused built; then
  grep -q '^band west  *[0-9]*  *[0-9]*  *[0-9]*  *1  *0  .*  1  *[0-9]*  *[0-9]*$' "$scratch/built.txt" \
    || { echo "FAIL: built: band west lacks its decap_8 or its narrow gap:"; cat "$scratch/built.txt"; status=1; }
  grep -q '^spine  *[0-9]*  *[0-9]*  *[0-9]*  *0  *1 ' "$scratch/built.txt" \
    || { echo "FAIL: built: the spine lacks its decap_4:"; cat "$scratch/built.txt"; status=1; }
  grep -q '^channel 10 554 ' "$scratch/built.txt" \
    || { echo "FAIL: built: no west lane channel:"; cat "$scratch/built.txt"; status=1; }
fi

# row area outside every region, and a spacer that the fill step does not place
report north_row "$scratch/layout.odb" CASE="$cases/decap_row_north_of_column.py"
expect north_row "^FAIL report_decaps: [0-9]* row sites lie in no region of the floorplan"
report wide_fill "$scratch/layout.odb" CASE="$cases/decap_wide_fill.py"
expect wide_fill "^FAIL report_decaps: wide_fill is a sg13g2_fill_8, neither a decap nor a fill cell"

# missing and unreadable databases
report missing "$scratch/missing.odb"
expect missing "^FAIL report_decaps: .*missing.odb does not exist"
echo "no database" > "$scratch/garbage.odb"
report garbage "$scratch/garbage.odb"
expect garbage "^FAIL report_decaps: cannot read .*garbage.odb"

exit $status

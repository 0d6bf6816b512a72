#!/bin/sh
# the supply grid check must pass the small case and fail on every bad input, for the reason given
# With RUN (a sign-off run folder) and ODB (its final database) set, it also runs on that layout.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
cases=$root/tests/cases
good=$cases/em_grid
python=${PYTHON_EXE:-python3}
scratch_folder
status=0
good_input="the small case"

# a copy of the small case, in which a case then edits one file
copy_case() {
  folder=$scratch/$1
  mkdir -p "$folder"
  cp -r "$good/ir" "$good/shapes.tsv" "$good/scale.txt" "$folder/"
}

grid() {
  name=$1
  folder=$2
  run "$name" "$python" "$root/scripts/em_grid.py" --run "${3:-$folder}" --shapes "$folder/shapes.tsv" \
    --scale "$folder/scale.txt" --out "$scratch/$name.txt"
}

# apply a sed case to one file of the copy
edit() {
  sed -f "$cases/$2" "$1" > "$1.new" && mv "$1.new" "$1"
}

# small case
copy_case good
grid good "$scratch/good"
expect_pass good "^PASS em_grid"

# file names in the header
# Run from the repository, a file in it is named relative to it, however it was given, and a file
# elsewhere in full. From a checkout whose build folder is a link, a file in the linked folder is
# named under build, also when the link was already resolved.
(cd "$root" && grid relative tests/cases/em_grid)
expect_lines relative "^drop run: tests/cases/em_grid$" "^geometry: tests/cases/em_grid/shapes.tsv$" \
  "^current factor 1.2900 from tests/cases/em_grid/scale.txt, "
(cd "$root" && grid absolute "$root/tests/cases/em_grid")
expect_lines absolute "^drop run: tests/cases/em_grid$" "^geometry: tests/cases/em_grid/shapes.tsv$" \
  "^current factor 1.2900 from tests/cases/em_grid/scale.txt, "
(cd "$root" && grid outside "$scratch/good")
expect_lines outside "^drop run: $scratch/good$" "^geometry: $scratch/good/shapes.tsv$" \
  "^current factor 1.2900 from $scratch/good/scale.txt, "
mkdir -p "$scratch/checkout" "$scratch/linked"
cp -r "$good" "$scratch/linked/em"
ln -s "$scratch/linked" "$scratch/checkout/build"
(cd "$scratch/checkout" && run linked "$python" "$root/scripts/em_grid.py" --run "$scratch/linked/em" \
  --shapes "$scratch/checkout/build/em/shapes.tsv" --scale build/em/scale.txt --out "$scratch/linked.txt")
expect_lines linked "^drop run: build/em$" "^geometry: build/em/shapes.tsv$" "^current factor 1.2900 from build/em/scale.txt, "

# elements over their limit
copy_case narrowed_rail
edit "$scratch/narrowed_rail/shapes.tsv" em_grid_narrowed_rail.sed
grid narrowed_rail "$scratch/narrowed_rail"
expect narrowed_rail \
  "^FAIL em_grid: VDD: Metal1 rails at (2.000, 15.120)-(9.200, 15.120): 0.1290 mA over the derated limit 0.0685 mA of Metal1 0.16 um"

copy_case narrowed_strap
edit "$scratch/narrowed_strap/shapes.tsv" em_grid_narrowed_strap.sed
grid narrowed_strap "$scratch/narrowed_strap"
expect narrowed_strap \
  "^FAIL em_grid: VSS: TopMetal1 straps at (20.000, 26.200)-(20.000, 29.000): 1.1610 mA over the derated limit 0.6419 mA of TopMetal1 0.10 um"

copy_case single_cut
edit "$scratch/single_cut/shapes.tsv" em_grid_single_cut.sed
grid single_cut "$scratch/single_cut"
expect single_cut \
  "^FAIL em_grid: VDD: rail stacks, Via1 at (10.000, 15.120) via1_2_2200_440_1_5_410_410: 0.2580 mA over the derated limit 0.1712 mA of Via1 1 cuts"

# inputs
copy_case no_current
rm "$scratch/no_current/ir/VSS.current.csv"
grid no_current "$scratch/no_current"
expect no_current "^FAIL em_grid: no current file .*/no_current/ir/VSS.current.csv$"

copy_case unparsed
edit "$scratch/unparsed/ir/VSS.current.csv" em_grid_unparsed.sed
grid unparsed "$scratch/unparsed"
expect unparsed "^FAIL em_grid: .*/unparsed/ir/VSS.current.csv:4: line not parsed: Metal1,12.0000,11.3400,Metal1,20.0000$"

copy_case no_stripe
edit "$scratch/no_stripe/ir/VDD.current.csv" em_grid_no_stripe.sed
grid no_stripe "$scratch/no_stripe"
expect no_stripe "^FAIL em_grid: VDD: Metal5 macro stripes: no data, no resistor of the drop run matched$"

copy_case off_rail
edit "$scratch/off_rail/ir/VDD.current.csv" em_grid_off_rail.sed
grid off_rail "$scratch/off_rail"
expect off_rail "^FAIL em_grid: VDD: 1 resistors not matched to the supply geometry, first Metal1 piece (2.000, 10.500)-(10.000, 10.500)$"

copy_case open_via
edit "$scratch/open_via/ir/VDD.current.csv" em_grid_open_via.sed
grid open_via "$scratch/open_via"
expect open_via "^FAIL em_grid: VDD: 1 vias of the layout have no resistor in the drop run, first via3_4_2200_440_1_5_410_410 at (10.000, 7.560)$"

copy_case feed_moved
edit "$scratch/feed_moved/ir/VDD.tcl" em_grid_feed_moved.sed
grid feed_moved "$scratch/feed_moved"
expect feed_moved "^FAIL em_grid: VDD: feed point (28.900, 28.000)-(31.100, 30.000) holds no node of the drop run$" \
  "^FAIL em_grid: VDD: feed currents sum to 0.000 mA, the drop run's total is 0.900 mA$"

copy_case no_end
edit "$scratch/no_end/shapes.tsv" em_grid_no_end.sed
grid no_end "$scratch/no_end"
expect no_end "^FAIL em_grid: .*/no_end/shapes.tsv: no end record, the geometry is incomplete$"

copy_case no_factor
edit "$scratch/no_factor/scale.txt" em_grid_no_factor.sed
grid no_factor "$scratch/no_factor"
expect no_factor "^FAIL em_grid: .*/no_factor/scale.txt: no current_factor$"

copy_case no_scale
rm "$scratch/no_scale/scale.txt"
grid no_scale "$scratch/no_scale"
expect no_scale "^FAIL em_grid: no scale file .*/no_scale/scale.txt$"

# real layout
if [ -n "${RUN:-}" ] || [ -n "${ODB:-}" ]; then
  [ -d "${RUN:-}" ] || fail "no sign-off run folder ${RUN:-}"
  [ -f "${ODB:-}" ] || fail "no final database ${ODB:-}"
  need_tools openroad
  good_input="the layout"
  mkdir -p "$scratch/layout" "$scratch/layout_narrowed"
  cp "${SCALE:-$good/scale.txt}" "$scratch/layout/scale.txt"
  run layout_shapes env ODB="$ODB" SHAPES="$scratch/layout/shapes.tsv" \
    openroad -no_init -no_splash -exit -threads 1 "$root/scripts/em_grid_shapes.tcl"
  expect_pass layout_shapes
  grid layout "$scratch/layout" "$RUN"
  expect_pass layout "^PASS em_grid"
  cp "$scratch/layout/scale.txt" "$scratch/layout_narrowed/scale.txt"
  awk -f "$cases/em_grid_narrowed_layout_rails.awk" "$scratch/layout/shapes.tsv" > "$scratch/layout_narrowed/shapes.tsv"
  grid layout_narrowed "$scratch/layout_narrowed" "$RUN"
  expect layout_narrowed "^FAIL em_grid: VDD: Metal1 rails at .* mA over the derated limit 0.0428 mA of Metal1 0.10 um"
else
  echo "note: RUN and ODB not given, so the check ran on the small case only"
fi

exit $status

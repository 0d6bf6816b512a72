#!/bin/sh
# the net check must pass on the hand-written good case and fail on every bad input, for the reason
# given; with DUMP and ACTIVITY set, also on a real layout's dump
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
cases=$root/tests/cases
python=${PYTHON_EXE:-python3}
scratch_folder
status=0
shown_width=160

judge() {
  name=$1
  shift
  run "$name" "$python" "$root/scripts/em_nets.py" --out "$scratch/$name.txt" "$@"
  cat "$scratch/$name.txt" >> "$scratch/$name.log" 2> /dev/null
}

good=$cases/em_nets_good.dump
activity=$cases/em_nets_good_activity.tsv

# good case
judge good --dump "$good" --activity "$activity"
expect_pass good "^PASS em_nets"
if ! grep -q "^via Via1 1 cut .* downstream  clock_main$" "$scratch/good.txt"; then
  echo "FAIL: good: the far vias of clock_main are not judged on their downstream current"
  status=1
fi

# file names in the header
# The dump records the database and parasitics that its run read, and the report names them as it
# names the activity file. Run from the repository, a file in it is named relative to it, however
# it was given, and a file elsewhere in full. From a checkout whose build folder is a link, a file
# in the linked folder is named under build, also when the link was already resolved.
record() {
  sed -e "s|^odb\t.*|odb\t$2/6_final.odb|" -e "s|^spef\tslow\t.*|spef\tslow\t$3/slow.spef|" \
    -e "s|^spef\tfast\t.*|spef\tfast\t$3/fast.spef|" "$good" > "$scratch/$1.dump"
}
(cd "$root" && judge relative --dump tests/cases/em_nets_good.dump --activity tests/cases/em_nets_good_activity.tsv)
expect_lines relative "^activity: tests/cases/em_nets_good_activity.tsv, "
record absolute "$root/build/flow/results" "$root/build/signoff/parasitics"
(cd "$root" && judge absolute --dump "$scratch/absolute.dump" --activity "$activity")
expect_lines absolute "^layout: build/flow/results/6_final.odb$" "^activity: tests/cases/em_nets_good_activity.tsv, " \
  "^extraction: slow build/signoff/parasitics/slow.spef, fast build/signoff/parasitics/fast.spef$"
record outside "$scratch/elsewhere/results" "$scratch/elsewhere/parasitics"
cp "$activity" "$scratch/activity.tsv"
(cd "$root" && judge outside --dump "$scratch/outside.dump" --activity "$scratch/activity.tsv")
expect_lines outside "^layout: $scratch/elsewhere/results/6_final.odb$" "^activity: $scratch/activity.tsv, " \
  "^extraction: slow $scratch/elsewhere/parasitics/slow.spef, fast $scratch/elsewhere/parasitics/fast.spef$"
mkdir -p "$scratch/checkout" "$scratch/linked/em"
ln -s "$scratch/linked" "$scratch/checkout/build"
cp "$activity" "$scratch/linked/em/activity.tsv"
record linked "$scratch/linked/flow/results" "$scratch/checkout/build/signoff/parasitics"
(cd "$scratch/checkout" && judge linked --dump "$scratch/linked.dump" --activity "$scratch/linked/em/activity.tsv")
expect_lines linked "^layout: build/flow/results/6_final.odb$" "^activity: build/em/activity.tsv, " \
  "^extraction: slow build/signoff/parasitics/slow.spef, fast build/signoff/parasitics/fast.spef$"

# layout
sed -f "$cases/em_nets_narrow_wire.sed" "$good" > "$scratch/narrow_wire.dump"
judge narrow_wire --dump "$scratch/narrow_wire.dump" --activity "$activity"
expect narrow_wire "^FAIL em_nets: wire Metal4 of clock_main at (101.000, 30.300) um, 0.200 um: 0.25344 mA over the limit 0.17118 mA (downstream)"

sed -f "$cases/em_nets_single_cut.sed" "$good" > "$scratch/single_cut.dump"
judge single_cut --dump "$scratch/single_cut.dump" --activity "$activity"
expect single_cut "^FAIL em_nets: driver stack Via1 of clock_main at (101.000, 10.300) um, 1 cut: 0.25344 mA over the limit 0.17118 mA (whole net)"

# dump
sed -f "$cases/em_nets_unparsed.sed" "$good" > "$scratch/unparsed.dump"
judge unparsed --dump "$scratch/unparsed.dump" --activity "$activity"
expect unparsed "^FAIL em_nets: .*unparsed.dump:41: line not parsed: wire	Metal3	200.500	20.300	220.200	20.300$"

sed -f "$cases/em_nets_no_trunk.sed" "$good" > "$scratch/no_trunk.dump"
judge no_trunk --dump "$scratch/no_trunk.dump" --activity "$activity"
expect no_trunk "^FAIL em_nets: no trunk Via4 element in .*no_trunk.dump$"

sed -f "$cases/em_nets_cut_short.sed" "$good" > "$scratch/cut_short.dump"
judge cut_short --dump "$scratch/cut_short.dump" --activity "$activity"
expect cut_short "^FAIL em_nets: .*cut_short.dump: no end record, the dump is cut short$"

judge no_dump --dump "$scratch/missing.dump" --activity "$activity"
expect no_dump "^FAIL em_nets: no net dump $scratch/missing.dump$"

# activity
judge no_activity_file --dump "$good" --activity "$scratch/missing.tsv"
expect no_activity_file "^FAIL em_nets: no activity file $scratch/missing.tsv$"

sed -f "$cases/em_nets_no_activity.sed" "$activity" > "$scratch/no_activity.tsv"
judge no_activity --dump "$good" --activity "$scratch/no_activity.tsv"
expect no_activity "^FAIL em_nets: no activity for net data_net in .*no_activity.tsv$"

# real layout
if [ -n "${DUMP:-}" ] || [ -n "${ACTIVITY:-}" ]; then
  [ -f "${DUMP:-}" ] || fail "no net dump ${DUMP:-}"
  [ -f "${ACTIVITY:-}" ] || fail "no activity file ${ACTIVITY:-}"
  judge layout --dump "$DUMP" --activity "$ACTIVITY"
  expect_pass layout "^PASS em_nets"
  expect_lines layout "^layout: .*6_final.odb$" "^extraction: slow .*\.spef, fast .*\.spef$"
  awk -f "$cases/em_nets_five_times.awk" "$ACTIVITY" > "$scratch/five_times.tsv"
  judge layout_five_times --dump "$DUMP" --activity "$scratch/five_times.tsv"
  expect layout_five_times "^FAIL em_nets: [0-9]* elements over their limit$"
fi

exit $status

#!/bin/sh
# the power breakdown must pass on the sign-off run and fail on every bad input, for the reason given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
cases=$root/tests/cases
run=${RUN:-$root/build/signoff/loss_processor}
states=${STATES:-$root/build/power/memory_states.txt}

# the scratch runs link to the run's files, so the folders are taken as absolute paths
run=$(cd "$run" 2>/dev/null && pwd) || fail "no sign-off run folder ${RUN:-}"
case $states in
  /*) ;;
  *) states=$(pwd)/$states ;;
esac
python=${PYTHON_EXE:-python3}
openroad="openroad -no_init -no_splash -exit -threads 1"
scratch_folder
status=0
good_input="the sign-off run"
shown_width=160

# a run folder of links to the sign-off run, in which the case then replaces one file
copy_run() {
  folder=$scratch/$1
  mkdir -p "$folder/power" "$folder/activity"
  for file in "$run"/power/*; do
    ln -s "$file" "$folder/power/"
  done
  ln -s "$run/activity/activity.tcl" "$folder/activity/activity.tcl"
  ln -s "$run/layout" "$folder/layout"
  ln -s "$run/parasitics" "$folder/parasitics"
}

groups() {
  name=$1
  run "$name" env RUN="$2" OUT="$scratch/$name.tsv" $openroad "$root/scripts/power_groups.tcl"
}

breakdown() {
  name=$1
  run "$name" "$python" "$root/scripts/power_breakdown.py" --run "$2" --table "$3" --states "${4:-$states}" \
    --out "$scratch/$name.txt"
}

check_power() {
  name=$1
  run "$name" env POWER_BREAKDOWN="$2" "$python" "$root/scripts/check_power.py"
}

# sign-off run
groups groups_signoff "$run"
expect_pass groups_signoff
table=$scratch/groups_signoff.tsv
breakdown breakdown_signoff "$run" "$table"
expect_pass breakdown_signoff
report=$scratch/breakdown_signoff.txt

# power report
copy_run missing_column
rm "$scratch/missing_column/power/instances.tsv"
awk -f "$cases/power_instances_missing_column.awk" "$run/power/instances.tsv" > "$scratch/missing_column/power/instances.tsv"
breakdown breakdown_missing_column "$scratch/missing_column" "$table"
expect breakdown_missing_column "^FAIL power_breakdown: .*instances.tsv: header is .*, expected"

copy_run unknown_instance
rm "$scratch/unknown_instance/power/instances.tsv"
awk -f "$cases/power_instances_unknown_instance.awk" "$run/power/instances.tsv" > "$scratch/unknown_instance/power/instances.tsv"
breakdown breakdown_unknown_instance "$scratch/unknown_instance" "$table"
expect breakdown_unknown_instance "^FAIL power_breakdown: 1 instances of the power report are not in the database, first spare_c99_r99_flop0"

copy_run other_run
rm "$scratch/other_run/power/instances.tsv"
awk -f "$cases/power_instances_other_run.awk" "$run/power/instances.tsv" > "$scratch/other_run/power/instances.tsv"
breakdown breakdown_other_run "$scratch/other_run" "$table"
expect breakdown_other_run "^FAIL power_breakdown: u_permit_unit\.sum\[.* come from different runs"

# activity
copy_run unparsed
rm "$scratch/unparsed/activity/activity.tcl"
awk -f "$cases/power_activity_unparsed.awk" "$run/activity/activity.tcl" > "$scratch/unparsed/activity/activity.tcl"
breakdown breakdown_unparsed "$scratch/unparsed" "$table"
expect breakdown_unparsed "^FAIL power_breakdown: .*activity.tcl:100: line not parsed"

copy_run no_gate
rm "$scratch/no_gate/activity/activity.tcl"
awk -f "$cases/power_activity_no_gate.awk" "$run/activity/activity.tcl" > "$scratch/no_gate/activity/activity.tcl"
breakdown breakdown_no_gate "$scratch/no_gate" "$table"
expect breakdown_no_gate "^FAIL power_breakdown: no activity for .*u_clock_gate\.u_icg\.GATE$"

copy_run no_data_pin
rm "$scratch/no_data_pin/activity/activity.tcl"
awk -f "$cases/power_activity_no_data_pin.awk" "$run/activity/activity.tcl" > "$scratch/no_data_pin/activity/activity.tcl"
breakdown breakdown_no_data_pin "$scratch/no_data_pin" "$table"
expect breakdown_no_data_pin "^FAIL power_breakdown: no activity for .*_DFF_PN0_\.D$"
groups groups_no_data_pin "$scratch/no_data_pin"
expect groups_no_data_pin "^FAIL power_groups: no activity for .*_DFF_PN0_\.D$"

# table and run folder
awk -f "$cases/power_table_unknown_record.awk" "$table" > "$scratch/unknown_record.tsv"
breakdown breakdown_unknown_record "$run" "$scratch/unknown_record.tsv"
expect breakdown_unknown_record "^FAIL power_breakdown: .*unknown_record.tsv:21: unknown record 'via'"

breakdown breakdown_no_table "$run" "$scratch/missing.tsv"
expect breakdown_no_table "^FAIL power_breakdown: .*No such file or directory: '$scratch/missing.tsv'"

copy_run no_spef
rm "$scratch/no_spef/parasitics"
mkdir "$scratch/no_spef/parasitics"
groups groups_no_spef "$scratch/no_spef"
expect groups_no_spef "^FAIL power_groups: expected one typical SPEF in .*, found 0"

# memory enable states
awk -f "$cases/power_states_bank_missing.awk" "$states" > "$scratch/states_bank_missing.txt"
breakdown breakdown_states_bank_missing "$run" "$table" "$scratch/states_bank_missing.txt"
expect breakdown_states_bank_missing \
  "^FAIL power_breakdown: .*states_bank_missing.txt: no complete count of the enable states of u_histogram_engine.bank_b3.u_macro"
awk -f "$cases/power_states_unparsed.awk" "$states" > "$scratch/states_unparsed.txt"
breakdown breakdown_states_unparsed "$run" "$table" "$scratch/states_unparsed.txt"
expect breakdown_states_unparsed "^FAIL power_breakdown: .*states_unparsed.txt:[0-9]*: probe line not parsed: PROBE .*bank_a2"
breakdown breakdown_states_missing "$run" "$table" "$scratch/missing_states.txt"
expect breakdown_states_missing "^FAIL power_breakdown: .*No such file or directory: '$scratch/missing_states.txt'"

# power limit on the corrected total
if [ -f "$report" ]; then
  sed -f "$cases/power_corrected_within.sed" "$report" > "$scratch/corrected_within.txt"
  check_power check_power_within "$scratch/corrected_within.txt"
  expect_pass check_power_within
  sed -f "$cases/power_corrected_over.sed" "$report" > "$scratch/corrected_over.txt"
  check_power check_power_over "$scratch/corrected_over.txt"
  expect check_power_over "^FAIL check_power: corrected total 40.620 mW over 40.0 mW"
  grep -v '^corrected total:' "$report" > "$scratch/corrected_missing.txt"
  check_power check_power_no_corrected "$scratch/corrected_missing.txt"
  expect check_power_no_corrected "^FAIL check_power: 0 'corrected total' lines in .*, expected one"
fi
check_power check_power_no_report "$scratch/missing.txt"
expect check_power_no_report "^FAIL check_power: no power breakdown $scratch/missing.txt"

exit $status

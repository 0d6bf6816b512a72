#!/bin/sh
# the headroom and pad channel reports must pass on the layout and refuse a missing input, an
# unparsed line and a class or pad that matches nothing
# With --no-layout only the file name cases and the cases that fail before the layout is read are
# run, and the others are listed as not run.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
need_tools openroad
cases=$root/tests/cases
results=${RESULTS:-$root/build/flow/results/ihp-sg13g2/loss_processor/base}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
flow_views=${FLOW_VIEWS:-$root/build/flow/views}
liberty=${LIBERTY:-"$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $flow_views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"}
constraints=$root/constraints/loss_processor_func.sdc
openroad="openroad -no_init -no_splash -exit -threads ${NUM_CORES:-4}"
scratch_folder
status=0
shown_width=160

headroom() {
  name=$1
  (cd "$root" && run "$name" env CORNER=slow LIBERTY="$liberty" FINAL_ODB="$results/6_final.odb" \
    FINAL_SPEF="$results/6_final.spef" SDC_SOURCE="$constraints" OUTPUT="$scratch/$name.txt" CLASSES="$2" ${3:-} \
    $openroad "$root/scripts/report_headroom.tcl")
  cat "$scratch/$name.txt" >> "$scratch/$name.log" 2> /dev/null
}

pad_channels() {
  name=$1
  (cd "$root" && run "$name" env CORNER=slow LIBERTY="$liberty" FINAL_ODB="$results/6_final.odb" \
    FINAL_SPEF="$results/6_final.spef" SDC_SOURCE="$constraints" OUTPUT="$scratch/$name.txt" GROUPS="$2" ${3:-} \
    $openroad "$root/scripts/report_pad_channels.tcl")
  cat "$scratch/$name.txt" >> "$scratch/$name.log" 2> /dev/null
}

# file names in the reports' headers
# Run from the repository, a file in it is named relative to it, however it was given, and a file
# elsewhere in full. From a checkout whose build folder is a link, a file in the linked folder is
# named under build, also when the link was already resolved.
cat > "$scratch/shown_path.tcl" << 'EOF'
source $::env(PROCS)
foreach {label path} $::env(SHOWN) {
  puts "$label: [shown_path $path]"
}
EOF
shown() {
  name=$1
  folder=$2
  shift 2
  (cd "$folder" && run "$name" env PROCS="$root/scripts/shown_path.tcl" SHOWN="$*" $openroad "$scratch/shown_path.tcl")
}
shown shown_repository "$root" relative constraints/loss_processor_func.sdc absolute "$constraints" \
  case "$cases/headroom_unparsed.txt" outside "$scratch/missing.odb"
expect_lines shown_repository "^relative: constraints/loss_processor_func.sdc$" \
  "^absolute: constraints/loss_processor_func.sdc$" "^case: tests/cases/headroom_unparsed.txt$" \
  "^outside: $scratch/missing.odb$"
mkdir -p "$scratch/checkout" "$scratch/linked"
ln -s "$scratch/linked" "$scratch/checkout/build"
shown shown_linked "$scratch/checkout" resolved "$scratch/linked/flow/6_final.odb" \
  through "$scratch/checkout/build/flow/6_final.spef" relative build/headroom.txt \
  outside "$root/scripts/headroom_classes.txt"
expect_lines shown_linked "^resolved: build/flow/6_final.odb$" "^through: build/flow/6_final.spef$" \
  "^relative: build/headroom.txt$" "^outside: $root/scripts/headroom_classes.txt$"

# refused before the layout is read
headroom headroom_unparsed "$cases/headroom_unparsed.txt"
expect headroom_unparsed "^FAIL headroom: .*headroom_unparsed.txt line 1 is not a class line"
headroom headroom_no_classes "$scratch/missing_classes.txt"
expect headroom_no_classes "^FAIL headroom: cannot read $scratch/missing_classes.txt"
pad_channels pad_channels_unparsed "$cases/pad_channels_unparsed.txt"
expect pad_channels_unparsed "^FAIL pad_channels: .*pad_channels_unparsed.txt line 1 is not a pad line"
pad_channels pad_channels_no_groups "$scratch/missing_groups.txt"
expect pad_channels_no_groups "^FAIL pad_channels: cannot read $scratch/missing_groups.txt"

if [ "${1:-}" = --no-layout ]; then
  echo "not run without a layout: headroom_good, headroom_no_spef, headroom_misspelt_register, headroom_no_path,"
  echo "  headroom_wrong_derivation, pad_channels_good, pad_channels_no_odb, pad_channels_no_channel"
  exit $status
fi
[ -f "$results/6_final.odb" ] || fail "no database $results/6_final.odb"
[ -f "$results/6_final.spef" ] || fail "no parasitics $results/6_final.spef"

# the layout with the project's classes, then each bad input
# The database of the default results folder lies in the repository, so its name is known exactly.
database_name=".*/6_final.odb"
[ -n "${RESULTS:-}" ] || database_name=build/flow/results/ihp-sg13g2/loss_processor/base/6_final.odb
headroom headroom_good "$root/scripts/headroom_classes.txt"
expect_lines headroom_good "^sram_read " "^database: $database_name$" \
  "^constraints: constraints/loss_processor_func.sdc, " "^classes: scripts/headroom_classes.txt$"
headroom headroom_no_spef "$root/scripts/headroom_classes.txt" FINAL_SPEF="$scratch/missing.spef"
expect headroom_no_spef "^FAIL headroom: cannot read $scratch/missing.spef"
sed -f "$cases/headroom_misspelt_register.sed" "$root/scripts/headroom_classes.txt" > "$scratch/misspelt_register.txt"
headroom headroom_misspelt_register "$scratch/misspelt_register.txt"
expect headroom_misspelt_register "^FAIL headroom: class sram_read, line 1: nothing matches pins:.*read_registers\*/D"
sed -f "$cases/headroom_no_path.sed" "$root/scripts/headroom_classes.txt" > "$scratch/no_path.txt"
headroom headroom_no_path "$scratch/no_path.txt"
expect headroom_no_path "^FAIL headroom: class permit, line 13: no constrained path"
sed -f "$cases/headroom_wrong_derivation.sed" "$root/scripts/headroom_classes.txt" > "$scratch/wrong_derivation.txt"
headroom headroom_wrong_derivation "$scratch/wrong_derivation.txt"
expect headroom_wrong_derivation "^FAIL headroom: class dac_outputs: no path is timed as cycle assumes"

pad_channels pad_channels_good "$root/scripts/pad_channel_groups.txt"
expect_lines pad_channels_good "^pad_0 " "^pad channels, final database: $database_name$"
pad_channels pad_channels_no_odb "$root/scripts/pad_channel_groups.txt" FINAL_ODB="$scratch/missing.odb"
expect pad_channels_no_odb "^FAIL pad_channels: cannot read $scratch/missing.odb"
sed -f "$cases/pad_channels_no_channel.sed" "$root/scripts/pad_channel_groups.txt" > "$scratch/no_channel.txt"
pad_channels pad_channels_no_channel "$scratch/no_channel.txt"
expect pad_channels_no_channel "^FAIL pad_channels: pad_3: no cell named g_pad\[4\].u_pad_channel.\*"

exit $status

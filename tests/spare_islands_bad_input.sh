#!/bin/sh
# the spare island and spare clock tree measurements must fail on each bad input, for the reason given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
run=${RUN:-$root/build/signoff/loss_processor}
cases=$root/tests/cases
scratch_folder
status=0
unset TREE_CORNER FAR_RADIUS

# the scratch runs link to the run's files, so the folder is taken as an absolute path
run=$(cd "$run" 2>/dev/null && pwd) || fail "no sign-off run folder ${RUN:-}"

made() {
  if [ "$(cat "$scratch/$1.status")" != 0 ]; then
    echo "FAIL: $1: the bad input could not be made; the log ends with:"
    tail -n 5 "$scratch/$1.log"
    status=1
  fi
}

# a run folder of links to the real one, whose files a case can replace
copy_run() {
  mkdir -p "$1/layout" "$1/parasitics" "$1/power"
  ln -s "$run/liberty" "$1/liberty"
  ln -s "$run/layout/final.odb" "$1/layout/final.odb"
  for file in "$run"/parasitics/*.spef; do
    ln -s "$file" "$1/parasitics/"
  done
  for file in instances.tsv macro0.lib; do
    ln -s "$run/power/$file" "$1/power/$file"
  done
}

openroad="openroad -no_init -no_splash -exit -threads 1"
islands=$root/scripts/spare_islands.tcl
tree=$root/scripts/spare_tree_cost.tcl

# the real run, whose island table the tree cases read
run islands_good env RUN="$run" OUT="$scratch/good" $openroad "$islands"
if [ "$(cat "$scratch/islands_good.status")" != 0 ] || [ ! -s "$scratch/good/islands.tsv" ]; then
  echo "FAIL: spare_islands.tcl does not run on $run; the log ends with:"
  tail -n 5 "$scratch/islands_good.log"
  exit 1
fi
echo "ok: islands_good: $(grep -m 1 '^islands ' "$scratch/islands_good.log")"

# island table
run islands_no_run env RUN="$scratch/missing" OUT="$scratch/no_run" $openroad "$islands"
expect islands_no_run "spare_islands: no run folder $scratch/missing"
copy_run "$scratch/short"
rm "$scratch/short/layout/final.odb"
run short_layout env CASE_ODB="$run/layout/final.odb" CASE_OUT="$scratch/short/layout/final.odb" \
  $openroad "$cases/spare_island_short_flop.tcl"
made short_layout
run islands_short_flop env RUN="$scratch/short" OUT="$scratch/short_out" $openroad "$islands"
expect islands_short_flop "^spare_islands: c00_r01 has no flop1" \
  "^spare_islands: c05_r04 nand0 is sg13g2_nand2_2, not sg13g2_nand2_1" "spare_islands: 2 faults in the islands"

# clock tree cost
mkdir -p "$scratch/empty"
run tree_no_island_table env RUN="$run" OUT="$scratch/empty" $openroad "$tree"
expect tree_no_island_table "spare_tree_cost: missing input $scratch/empty/islands.tsv"
copy_run "$scratch/no_fast"
rm "$scratch/no_fast/parasitics/fast_1p32V_m40C.spef"
run tree_spef_missing env RUN="$scratch/no_fast" OUT="$scratch/good" $openroad "$tree"
expect tree_spef_missing "spare_tree_cost: missing input $scratch/no_fast/parasitics/fast_1p32V_m40C.spef"
copy_run "$scratch/dropped"
rm "$scratch/dropped/parasitics/typ_1p20V_25C.spef"
awk -f "$cases/spare_tree_spef_net_dropped.awk" "$run/parasitics/typ_1p20V_25C.spef" \
  > "$scratch/dropped/parasitics/typ_1p20V_25C.spef"
run tree_spef_net_dropped env RUN="$scratch/dropped" OUT="$scratch/good" $openroad "$tree"
expect tree_spef_net_dropped "spare_tree_cost: 1 clock nets have no parasitics .*clknet_leaf_101_core_clk_regs" \
  "spare_tree_cost: the typical session failed"
copy_run "$scratch/unparsed"
rm "$scratch/unparsed/power/instances.tsv"
sed -f "$cases/spare_tree_power_unparsed.sed" "$run/power/instances.tsv" > "$scratch/unparsed/power/instances.tsv"
run tree_power_unparsed env RUN="$scratch/unparsed" OUT="$scratch/good" $openroad "$tree"
expect tree_power_unparsed "spare_tree_cost: unparsed line in instances.tsv: clkbuf_leaf_101_core_clk_regs"
mkdir -p "$scratch/foreign"
sed -f "$cases/spare_islands_foreign.sed" "$scratch/good/islands.tsv" > "$scratch/foreign/islands.tsv"
run tree_islands_foreign env RUN="$run" OUT="$scratch/foreign" $openroad "$tree"
expect tree_islands_foreign "spare_tree_cost: the islands of $scratch/foreign/islands.tsv are not those of the layout"

exit $status

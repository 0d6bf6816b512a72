#!/bin/sh
# the chain report must be written from the final database and refused on every bad input, for the reason given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
cases=$root/tests/cases
results=${RESULTS:-$root/build/flow/results/ihp-sg13g2/loss_processor/eco}
database=${CHAIN_ODB:-$results/6_final.odb}
chains=${CHAINS:-8}
openroad="openroad -no_init -no_splash -exit -threads 1"
unset CASE
scratch_folder
status=0
shown_width=160

report() {
  name=$1
  shift
  run "$name" env ODB="$database" CHAINS="$chains" OUT="$scratch/$name.rpt" "$@" $openroad "$root/scripts/scan_chain_report.tcl"
}

# a refused run leaves no report
expect_no_report() {
  if refused "$1" && { [ -e "$scratch/$1.rpt" ] || [ -e "$scratch/$1.rpt.part" ]; }; then
    echo "FAIL: $1 failed but left a report"
    status=1
    return
  fi
  expect "$@"
}

# the database as built, whose report has every chain and both trees
report built
if [ "$(cat "$scratch/built.status")" != 0 ]; then
  echo "FAIL: built: no report from $database; the log ends with:"
  tail -n 5 "$scratch/built.log"
  status=1
elif [ "$(grep -c '^chain [0-9][0-9]* length [0-9][0-9]* first [^ ]* last [^ ]*$' "$scratch/built.rpt")" != "$chains" ] \
    || ! grep -q '^scan_enable: [0-9][0-9]* loads, ' "$scratch/built.rpt" \
    || ! grep -q '^test_enable: [0-9][0-9]* loads, ' "$scratch/built.rpt"; then
  echo "FAIL: built: the report lacks a chain or a tree:"
  cat "$scratch/built.rpt"
  status=1
else
  echo "ok: built: $(grep '^scan_enable' "$scratch/built.rpt")"
fi

# a chain broken and a scan enable detached
# The case cuts chain 5 ahead of its fortieth flop, which leaves that flop and the rest of the
# chain out of every chain.
length=$(sed -n 's/^chain 5 length \([0-9]*\) .*/\1/p' "$scratch/built.rpt" 2>/dev/null)
report broken CASE="$cases/scan_chain_report_broken.tcl"
expect_no_report broken "^FAIL scan_chain_report: chain 5 breaks after " \
  "^FAIL scan_chain_report: $((${length:-39} - 39)) flops have their scan enable on scan_enable but are in no chain: " \
  "^FAIL scan_chain_report: .* of chain 2 has its scan enable off the scan_enable tree"
broken_after=$(sed -n 's/^broken: chain 5 after //p' "$scratch/broken.log")
if [ "$(cat "$scratch/broken.status")" != 0 ] \
    && ! grep -qF "chain 5 breaks after $broken_after" "$scratch/broken.log"; then
  echo "FAIL: broken: chain 5 is not reported broken after $broken_after"
  status=1
fi

# chain count that does not match the block's scan ports
report too_many CHAINS=$((chains + 1))
expect_no_report too_many "^FAIL scan_chain_report: scan_in\[$chains\] drives nothing"
report too_few CHAINS=$((chains - 1))
expect_no_report too_few "^FAIL scan_chain_report: the block has more than $((chains - 1)) scan inputs"

# missing inputs
run missing env ODB="$scratch/missing.odb" CHAINS="$chains" OUT="$scratch/missing.rpt" $openroad "$root/scripts/scan_chain_report.tcl"
expect_no_report missing "missing.odb does not exist"
echo "no database" > "$scratch/garbage.odb"
run garbage env ODB="$scratch/garbage.odb" CHAINS="$chains" OUT="$scratch/garbage.rpt" $openroad "$root/scripts/scan_chain_report.tcl"
expect_no_report garbage "is not an OpenDB Database"
run unset env -u CHAINS ODB="$database" OUT="$scratch/unset.rpt" $openroad "$root/scripts/scan_chain_report.tcl"
expect_no_report unset "^FAIL scan_chain_report: CHAINS is not set"

exit $status

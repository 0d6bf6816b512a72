#!/bin/sh
# make_grade.tcl must refuse each bad kit and leave no grade behind
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
need_tools tclsh
scratch_folder
status=0

expect_failure() {
  kit=$1
  message=$2
  if tclsh "$root/scripts/make_grade.tcl" -kit "$kit" -output "$scratch/grade.sdc" 2>"$scratch/stderr"; then
    echo "FAIL: $kit was accepted"
    status=1
  elif ! grep -q "$message" "$scratch/stderr"; then
    echo "FAIL: $kit: expected '$message', got: $(cat "$scratch/stderr")"
    status=1
  elif [ -e "$scratch/grade.sdc" ] || [ -e "$scratch/grade.sdc.partial" ]; then
    echo "FAIL: $kit left a grade behind"
    status=1
  else
    echo "ok: $(cat "$scratch/stderr")"
  fi
}

expect_failure "$root/tests/cases" "missing"
expect_failure "$root/tests/cases/grade_unparsed" "cannot read default_max_transition"
expect_failure "$root/tests/cases/grade_loose_derate" "would loosen"
exit $status

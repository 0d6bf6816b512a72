#!/bin/sh
# the frozen RTL check must fail on a changed base module and on an unparsed hash line
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
scratch_folder
status=0

copy() {
  rm -rf "$scratch/root"
  mkdir -p "$scratch/root"
  cp -r "$root/rtl" "$root/design.json" "$scratch/root/"
}

check_frozen() {
  run "$1" env FROZEN_ROOT="$scratch/root" sh "$root/scripts/check_frozen_rtl.sh"
}

copy
echo "// late edit" >> "$scratch/root/rtl/permit_unit.sv"
check_frozen changed_module
expect changed_module "^FAIL frozen_rtl: rtl/permit_unit.sv differs from the frozen RTL"

copy
sed -i '2s/^/x/' "$scratch/root/rtl/frozen.sha256"
check_frozen unparsed_line
expect unparsed_line "^FAIL frozen_rtl: unparsed line"

copy
grep -v ' rtl/sync_cell.sv$' "$root/rtl/frozen.sha256" > "$scratch/root/rtl/frozen.sha256"
check_frozen missing_hash
expect missing_hash "^FAIL frozen_rtl: 24 files hashed, 25 in the base list"

exit $status

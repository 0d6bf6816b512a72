#!/bin/sh
# the frozen RTL check must fail on a changed base module and on an unparsed hash line
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

copy() {
  rm -rf "$scratch/root"
  mkdir -p "$scratch/root"
  cp -r "$root/rtl" "$root/design.json" "$scratch/root/"
}

expect() {
  name=$1
  pattern=$2
  if FROZEN_ROOT="$scratch/root" sh "$root/scripts/check_frozen_rtl.sh" > "$scratch/$name.log" 2>&1; then
    echo "FAIL: $name passed"
    status=1
  elif ! grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "FAIL: $name: no line matches '$pattern'"
    cat "$scratch/$name.log"
    status=1
  else
    echo "ok: $name: $(cat "$scratch/$name.log")"
  fi
}

copy
echo "// late edit" >> "$scratch/root/rtl/permit_unit.sv"
expect changed_module "^FAIL frozen_rtl: rtl/permit_unit.sv differs from the frozen RTL"

copy
sed -i '2s/^/x/' "$scratch/root/rtl/frozen.sha256"
expect unparsed_line "^FAIL frozen_rtl: unparsed line"

copy
grep -v ' rtl/sync_cell.sv$' "$root/rtl/frozen.sha256" > "$scratch/root/rtl/frozen.sha256"
expect missing_hash "^FAIL frozen_rtl: 24 files hashed, 25 in the base list"

exit $status

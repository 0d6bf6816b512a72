#!/bin/sh
# Sources of the change: the frozen RTL, testbench and design.json, copied and patched. The copy's
# design.json names its files from the project's root, where the sign-off command runs.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
patchfile=${2:-$root/eco/pad_mask.patch}
out=${1:-$root/build/eco/source}

fail() {
  echo "FAIL eco_source: $*"
  exit 1
}

[ -f "$patchfile" ] || fail "no patch $patchfile"
rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$root/tb" "$root/design.json" "$out/"
rm -f "$out/rtl/frozen.sha256"
(cd "$out" && patch -p1 --no-backup-if-mismatch --quiet --forward < "$patchfile") || fail "$patchfile does not apply"
find "$out" -name '*.rej' | grep -q . && fail "rejected hunks in $out"

python3 - "$root" "$out" <<'PYTHON'
import json
import os
import sys

root, out = sys.argv[1], sys.argv[2]
prefix = os.path.relpath(out, root)
path = os.path.join(out, "design.json")
design = json.load(open(path))
design["files"] = [os.path.join(prefix, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(prefix, name) for name in design["bench"]["files"]]
design["model"] = os.path.join(prefix, design["model"])
for name in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(os.path.join(root, name)):
        sys.exit(f"FAIL eco_source: {name} is missing")
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
echo "eco sources in $out"

#!/usr/bin/env python3
import json
import pathlib
import sys

# "base" gives the frozen base RTL: each module that a change replaces from a folder under rtl/
# is taken from rtl/ itself
root = pathlib.Path(sys.argv[1]).resolve()
variant = sys.argv[2] if len(sys.argv) > 2 else "design"
design = root / "design.json"

if design.exists():
    files = [root / name for name in json.loads(design.read_text())["files"]]
else:
    package = root / "rtl" / "loss_processor_pkg.sv"
    files = [package] + sorted(p for p in (root / "rtl").glob("*.sv") if p != package)

if variant == "base":
    files = [root / "rtl" / f.name if f.parent != root / "rtl" else f for f in files]
elif variant != "design":
    sys.exit(f"unknown variant {variant}")

print(" ".join(str(f) for f in files))

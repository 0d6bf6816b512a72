#!/usr/bin/env python3
import json
import pathlib
import sys

# an optional second argument names another design.json, whose files count from the same root
root = pathlib.Path(sys.argv[1]).resolve()
design = pathlib.Path(sys.argv[2]).resolve() if len(sys.argv) > 2 else root / "design.json"

if design.exists():
    files = [root / name for name in json.loads(design.read_text())["files"]]
elif len(sys.argv) > 2:
    sys.exit(f"no {design}")
else:
    package = root / "rtl" / "loss_processor_pkg.sv"
    files = [package] + sorted(p for p in (root / "rtl").glob("*.sv") if p != package)

print(" ".join(str(f) for f in files))

#!/usr/bin/env python3
import json
import pathlib
import sys

root = pathlib.Path(sys.argv[1]).resolve()
design = root / "design.json"

if design.exists():
    files = [root / name for name in json.loads(design.read_text())["files"]]
else:
    package = root / "rtl" / "loss_processor_pkg.sv"
    files = [package] + sorted(p for p in (root / "rtl").glob("*.sv") if p != package)

print(" ".join(str(f) for f in files))

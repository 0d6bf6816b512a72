import os
import re
import sys

LIMIT_MW = 40.0


def fail(message):
    print(f"FAIL check_power: {message}")
    sys.exit(1)


path = os.environ.get("POWER_BREAKDOWN", "build/power/breakdown.txt")
if not os.path.isfile(path):
    fail(f"no power breakdown {path} (make power_breakdown)")
with open(path) as handle:
    text = handle.read()

run = re.search(r"^Power by group, run (.+)$", text, re.M)
if not run:
    fail(f"{path} names no sign-off run")
report = os.path.join(run.group(1), "power", "instances.tsv")
if not os.path.isfile(report):
    fail(f"the run of {path} has no power report {report}")
# a breakdown older than its run's power report describes an earlier layout
if os.path.getmtime(report) > os.path.getmtime(path):
    fail(f"{path} is older than {report}")

totals = {}
for label in ("sign-off total", "corrected total"):
    lines = re.findall(rf"^{label}: (.*)$", text, re.M)
    if len(lines) != 1:
        fail(f"{len(lines)} '{label}' lines in {path}, expected one")
    value = re.fullmatch(r"(\d+\.\d+) mW", lines[0])
    if not value:
        fail(f"unparsed line in {path}: {label}: {lines[0]}")
    totals[label] = float(value.group(1))

print(f"sign-off total {totals['sign-off total']:.3f} mW, corrected total {totals['corrected total']:.3f} mW "
      f"(SRAM clock pins by the workload's enable states), limit {LIMIT_MW:.1f} mW")
if totals["corrected total"] > LIMIT_MW:
    fail(f"corrected total {totals['corrected total']:.3f} mW over {LIMIT_MW:.1f} mW")
print("PASS check_power")

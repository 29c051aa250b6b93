#!/usr/bin/env python3
import json
import os
import re
import sys

run = sys.argv[1]
log_path = os.path.join(run, "nextpnr.log")
report_path = os.path.join(run, "report.json")
if not os.path.exists(log_path):
    sys.exit(f"pnr summary: {log_path} missing")
log = open(log_path).read()

# utilisation
print("utilisation:")
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "EHXPLLL", "IOLOGIC", "SIOLOGIC", "DCCA"):
    found = re.findall(rf"^Info:\s+{cell}:\s+(\d+)/\s*(\d+)\s+(\d+)%", log, re.M)
    if found:
        used, available, percent = found[-1]
        print(f"  {cell:14s} {used:>6s} / {available:>6s}  {percent}%")

# post-route fmax, the last report per clock
fmax = {}
for clock, achieved, verdict, target in re.findall(
        r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log):
    fmax[clock] = (float(achieved), verdict, float(target))
print("clocks:")
failed = False
for clock, (achieved, verdict, target) in sorted(fmax.items()):
    print(f"  {clock:40s} {achieved:8.2f} MHz  target {target:7.2f}  {verdict}")
    failed |= verdict == "FAIL"
if not fmax:
    print("  no clock report found")
    failed = True

if os.path.exists(report_path):
    report = json.load(open(report_path))
    print("critical paths:")
    for path in report.get("critical_paths", []):
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        print(f"  {path['from']} -> {path['to']}: {total:.2f} ns, {start} -> {end}")

routed = "Program finished normally" in log
print("routed:", "yes" if routed else "no")
sys.exit(1 if failed or not routed else 0)

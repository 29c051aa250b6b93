#!/usr/bin/env python3
import re
import sys

DEVICE_LUTS = 83640
DEVICE_RAMS = 208

log_path, stat_path = sys.argv[1], sys.argv[2]
log = open(log_path).read()
stat = open(stat_path).read()

problems = []
for pattern in (r"^ERROR", r"Latch inferred", r"multiple conflicting drivers", r"is used but has no driver"):
    for line in log.splitlines():
        if re.search(pattern, line):
            problems.append(line.strip())

# the last hierarchy summary of stat is the whole design
top = stat[stat.rfind("=== design hierarchy ==="):] if "=== design hierarchy ===" in stat else stat
cells = {}
for match in re.finditer(r"^\s*(?:(\d+)\s+(?:[\d.]+\s+)?([A-Za-z_][\w$]*)|([A-Za-z_][\w$]*)\s+(\d+))\s*$", top, re.M):
    if match.group(1):
        cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
    else:
        cells[match.group(3)] = cells.get(match.group(3), 0) + int(match.group(4))

luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
rams = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
flops = cells.get("TRELLIS_FF", 0)
if luts == 0:
    problems.append("no LUT4 count found in the statistics")

print(f"synth: LUT4 {cells.get('LUT4', 0)}, CCU2C {cells.get('CCU2C', 0)} "
      f"(LUT equivalent {luts} of {DEVICE_LUTS}, {100 * luts / DEVICE_LUTS:.1f}%), "
      f"DP16KD {rams} of {DEVICE_RAMS}, TRELLIS_FF {flops}, "
      f"DPR16X4 {cells.get('TRELLIS_DPR16X4', 0)}")
if luts > DEVICE_LUTS or rams > DEVICE_RAMS:
    problems.append("design does not fit the device")
for problem in problems[:40]:
    print("synth problem:", problem)
sys.exit(1 if problems else 0)

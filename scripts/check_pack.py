#!/usr/bin/env python3
import re
import sys

log = open(sys.argv[1]).read()
problems = [line for line in log.splitlines() if line.startswith("ERROR")]
usage = re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", log, re.M)
if not usage:
    problems.append("no utilisation report in the pack log")
for cell, used, available, percent in usage:
    if int(used) > 0:
        print(f"pack: {cell:14s} {used:>6s} / {available:>6s}  {percent}%")
    if int(used) > int(available):
        problems.append(f"{cell} over capacity")
for problem in problems:
    print("pack problem:", problem)
sys.exit(1 if problems else 0)

#!/usr/bin/env python3
import re
import subprocess
import sys

# tile map of a routed design from its text configuration: logic use in red,
# routing arcs in blue, used block RAM columns in green
config, output = sys.argv[1], sys.argv[2]

logic, arcs, ram = {}, {}, set()
tile = None
for line in open(config):
    if line.startswith(".tile"):
        name = line.split()[1]
        match = re.search(r"R(\d+)C(\d+)", name)
        tile = (int(match.group(1)), int(match.group(2))) if match else None
        if tile and "EBR" in name:
            ram.add(tile)
        continue
    if tile is None:
        continue
    if line.startswith("arc:"):
        arcs[tile] = arcs.get(tile, 0) + 1
    elif re.match(r"word: SLICE[A-D]\.K[01]\.INIT", line):
        logic[tile] = logic.get(tile, 0) + 1
if not logic:
    sys.exit("placement_png: no logic found in " + config)

rows = max(r for r, _ in arcs) + 1
cols = max(c for _, c in arcs) + 1
peak_arcs = max(arcs.values())
cell = 6
parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{cols * cell}" height="{rows * cell}">',
         f'<rect width="100%" height="100%" fill="#000"/>']
for r in range(rows):
    for c in range(cols):
        red = int(255 * min(logic.get((r, c), 0), 8) / 8)
        blue = int(255 * arcs.get((r, c), 0) / peak_arcs)
        green = 160 if (r, c) in ram and arcs.get((r, c), 0) else 0
        if red or blue or green:
            parts.append(f'<rect x="{c * cell}" y="{r * cell}" width="{cell}" height="{cell}" '
                         f'fill="rgb({red},{green},{blue})"/>')
parts.append("</svg>")
svg = output + ".svg"
open(svg, "w").write("\n".join(parts))
subprocess.run(["rsvg-convert", svg, "-o", output], check=True)
used = sum(logic.values())
print(f"placement_png: {len(logic)} logic tiles, {used} LUTs, peak {peak_arcs} arcs per tile")

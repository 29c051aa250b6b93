#!/usr/bin/env python3
import argparse
import collections
import importlib.util
import os
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description="placement picture of a run, coloured by unit, with its floorplan regions")
parser.add_argument("run", help="run folder with cells.txt and, with a floorplan, placement.txt")
parser.add_argument("output", help="PNG file")
parser.add_argument("--netlist", required=True, help="synthesized JSON")
args = parser.parse_args()

spec = importlib.util.spec_from_file_location("floorplan", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan.py"))
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

COLOURS = {
    "ports": ("#e6194b", "receive ports (MAC, speed bridge)"),
    "parsers": ("#f58231", "parsers and flow hash"),
    "engine": ("#ffe119", "engine and flow table"),
    "movers": ("#3cb44b", "movers"),
    "store": ("#42d4f4", "page store"),
    "dma": ("#4363d8", "page DMA"),
    "ring": ("#911eb4", "ring manager and pool"),
    "fabric": ("#f032e6", "memory fabric"),
    "sdram0": ("#bfef45", "SDRAM A controller"),
    "sdram1": ("#469990", "SDRAM B controller"),
    "consumer": ("#dcbeff", "page consumer"),
    "trace": ("#9a6324", "trace unit"),
    "usb": ("#fffac8", "USB host bridge"),
    "host": ("#aaffc3", "host registers, MDIO, reset"),
    "other": ("#808080", "unassigned"),
}

cells_path = os.path.join(args.run, "cells.txt")
if not os.path.exists(cells_path):
    sys.exit(f"placement_png: {cells_path} missing")
label = floorplan.label_cells(args.netlist)
tiles = collections.defaultdict(collections.Counter)
for line in open(cells_path):
    name, kind, x, y = line.split()
    if kind in floorplan.PLACED_TYPES:
        unit = label.get(floorplan.netlist_name(name, label), "other")
        tiles[(int(x), int(y))][unit if unit in COLOURS else "other"] += 1
if not tiles:
    sys.exit("placement_png: no placed logic in " + cells_path)

regions = []
assignment = os.path.join(args.run, "placement.txt")
if os.path.exists(assignment):
    for line in open(assignment):
        fields = line.split()
        if fields[0] == "region":
            regions.append((fields[1], [int(value) for value in fields[2:6]], "nothing to constrain" in line))
unit_of_region = {region[0]: region[2][0] for region in floorplan.REGIONS}

cell = 7
width, height = 127 * cell, 96 * cell
legend_x = width + 20
parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{legend_x + 290}" height="{height}" '
         f'font-family="sans-serif" font-size="12">',
         f'<rect width="100%" height="100%" fill="#fff"/>',
         f'<rect width="{width}" height="{height}" fill="#202020"/>']

# tiles in the colour of their main unit, darker when less full
for (x, y), units in sorted(tiles.items()):
    unit, count = units.most_common(1)[0]
    opacity = 0.35 + 0.65 * min(sum(units.values()), 16) / 16
    parts.append(f'<rect x="{x * cell}" y="{y * cell}" width="{cell}" height="{cell}" '
                 f'fill="{COLOURS[unit][0]}" fill-opacity="{opacity:.2f}"/>')

# region outlines
for name, (x0, y0, x1, y1), empty in regions:
    colour = COLOURS.get(unit_of_region.get(name, "other"), COLOURS["other"])[0]
    dash = ' stroke-dasharray="8,6"' if empty else ""
    parts.append(f'<rect x="{x0 * cell}" y="{y0 * cell}" width="{(x1 - x0 + 1) * cell}" height="{(y1 - y0 + 1) * cell}" '
                 f'fill="none" stroke="{colour}" stroke-width="3"{dash}/>')
    parts.append(f'<text x="{x0 * cell + 4}" y="{y0 * cell + 14}" fill="#fff" stroke="#000" stroke-width="0.6" '
                 f'font-weight="bold">{name}</text>')

# legend
for index, (unit, (colour, text)) in enumerate(COLOURS.items()):
    y = 20 + index * 22
    parts.append(f'<rect x="{legend_x}" y="{y}" width="16" height="16" fill="{colour}" stroke="#000"/>')
    parts.append(f'<text x="{legend_x + 24}" y="{y + 13}">{text}</text>')
y = 20 + len(COLOURS) * 22 + 10
parts.append(f'<text x="{legend_x}" y="{y + 13}">outline: floorplan region</text>')
parts.append(f'<text x="{legend_x}" y="{y + 31}">dashed: region with nothing to constrain</text>')
parts.append(f'<text x="{legend_x}" y="{y + 49}">one square per tile, x right, y down</text>')
parts.append("</svg>")

with tempfile.NamedTemporaryFile("w", suffix=".svg") as svg:
    svg.write("\n".join(parts))
    svg.flush()
    subprocess.run(["rsvg-convert", svg.name, "-o", args.output], check=True)
used = collections.Counter()
for units in tiles.values():
    used.update(units)
print(f"placement_png: {len(tiles)} tiles, {len(regions)} regions, " +
      ", ".join(f"{unit} {count}" for unit, count in used.most_common()))

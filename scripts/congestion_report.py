#!/usr/bin/env python3
import argparse
import collections
import glob
import importlib.util
import os
import re
import sys

parser = argparse.ArgumentParser(description="router2 congestion figures of one place-and-route run")
parser.add_argument("run", help="run folder with nextpnr.log, heatmap/, cells.txt and nets.txt")
parser.add_argument("--hotspot", required=True, help="tile rectangle x0,y0,x1,y1")
parser.add_argument("--netlist", default=None, help="synthesized JSON, to name the unit of each cell")
parser.add_argument("--last", type=int, default=10, help="iterations a tile must stay overused")
parser.add_argument("--at", type=int, default=20, help="iteration for the hotspot share of a run that routes")
args = parser.parse_args()

log_path = os.path.join(args.run, "nextpnr.log")
if not os.path.exists(log_path):
    sys.exit(f"congestion report: {log_path} missing")
iterations = {}
for match in re.finditer(r"iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)", open(log_path).read()):
    iterations[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
if not iterations:
    sys.exit("congestion report: no router2 iteration in the log")
least = min(iterations, key=lambda number: (iterations[number][0], number))
final = max(iterations)

maps = {}
for path in glob.glob(os.path.join(args.run, "heatmap", "route_congestion_by_coordinate_*.csv")):
    maps[int(re.search(r"_(\d+)\.csv$", path).group(1))] = path
if least not in maps or final not in maps:
    sys.exit("congestion report: heatmap of iteration %d or %d missing" % (least, final))


def coordinate_map(number):
    # one line per x, one value per y: bound count summed over the wires bound more than once
    grid = {}
    for x, line in enumerate(open(maps[number])):
        for y, value in enumerate(line.strip().rstrip(",").split(",")):
            if value and int(value):
                grid[(x, y)] = int(value)
    return grid


def overused_by_type(number):
    path = os.path.join(args.run, "heatmap", f"route_congestion_by_wiretype_{number}.csv")
    lines = [line.strip().rstrip(",").split(",") for line in open(path)]
    counts = collections.Counter()
    for fields in lines[1:]:
        counts[fields[0]] = sum(int(value) for value in fields[3:])
    return counts


# unit of each placed cell, when the netlist is given
cells_path = os.path.join(args.run, "cells.txt")
nets_path = os.path.join(args.run, "nets.txt")
placed = []
label = {}
if os.path.exists(cells_path):
    placed = [line.split() for line in open(cells_path)]
    if args.netlist:
        spec = importlib.util.spec_from_file_location("floorplan", os.path.join(os.path.dirname(__file__), "..", "flow", "floorplan.py"))
        floorplan = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(floorplan)
        netlist_label = floorplan.label_cells(args.netlist)
        for name, _, _, _ in placed:
            label[name] = netlist_label.get(floorplan.netlist_name(name, netlist_label), "other")


def units_on(tiles):
    counts = collections.Counter(label.get(name, "unnamed") for name, _, x, y in placed if (int(x), int(y)) in tiles)
    total = sum(counts.values()) or 1
    return ", ".join(f"{unit} {count / total:.0%}" for unit, count in counts.most_common(6)) or "no placed cells"


x0, y0, x1, y1 = (int(value) for value in args.hotspot.split(","))
routed = iterations[final][0] == 0
print(f"iterations: {final}, routed: {'yes' if routed else 'no'}")
print("overused wires: " + ", ".join(f"{number}: {iterations[number][0]}" for number in
      sorted({1, 5, 10, 20, 50, 100, 200, 400, least, final} & set(iterations))))
checked = [("least", least), ("final", final)]
if routed and args.at in maps:
    checked = [(f"iteration {args.at}", args.at)] + checked
for name, number in checked:
    grid = coordinate_map(number)
    total = sum(grid.values())
    inside = sum(value for (x, y), value in grid.items() if x0 <= x <= x1 and y0 <= y <= y1)
    share = inside / total if total else 0.0
    types = overused_by_type(number)
    kinds = ", ".join(f"{kind} {count}" for kind, count in types.most_common(5) if count)
    print(f"{name} overuse: {iterations[number][0]} wires at iteration {number}, "
          f"{share:.0%} of the overuse inside ({x0},{y0})-({x1},{y1}); by wire type: {kinds or 'none'}")
    if grid:
        xs = sorted(x for x, _ in grid)
        ys = sorted(y for _, y in grid)
        print(f"  overused tiles x {xs[0]}..{xs[-1]} (median {xs[len(xs) // 2]}), "
              f"y {ys[0]}..{ys[-1]} (median {ys[len(ys) // 2]}); cells there: {units_on(set(grid))}")

# tiles overused in every one of the last iterations, and the nets with pins there
recent = [number for number in sorted(maps) if number > final - args.last]
steady = set(coordinate_map(recent[0]))
for number in recent[1:]:
    steady &= set(coordinate_map(number))
print(f"tiles overused in each of the last {len(recent)} iterations: {len(steady)}")
if steady and os.path.exists(nets_path) and os.path.exists(cells_path):
    nets = []
    for line in open(nets_path):
        fields = line.split()
        tiles = {tuple(int(value) for value in tile.split(",")) for tile in fields[1:]}
        if tiles & steady:
            nets.append(fields[0])
    print(f"nets with a pin on those tiles: {len(nets)}")
    print("cells on those tiles by unit: " + units_on(steady))
    stems = collections.Counter(re.sub(r"(\[\d+\])+$", "", name.split("_TRELLIS")[0].split("_LUT4")[0]) for name in nets)
    print("net names: " + ", ".join(f"{stem} ({count})" for stem, count in stems.most_common(8)))

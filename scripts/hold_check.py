#!/usr/bin/env python3
import argparse
import heapq
import json
import os
import re
import sys
from collections import defaultdict

TRELLIS_DB = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "SCLK", "ECLK"}
CLOCK_BUFFERS = {"DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF"}


class AnalysisError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.fullmatch(r"((?:\\.|[^\\])*)/([^/\\]+)", text)
    if not match:
        raise AnalysisError(f"cannot split pin reference {text}")
    return unescape(match.group(1)), match.group(2)


def triple(text):
    # (min:typ:max), (value) or () in the file's time unit
    values = [float(v) for v in text.strip("()").split(":") if v != ""]
    if not values:
        return None
    return min(values), max(values)


class Sdf:
    TRIPLE = r"\((?:[-\d.]+(?::[-\d.]+){0,2})?\)"
    EDGE_PIN = r"(?:\((?:posedge|negedge) \S+\)|\S+)"

    def __init__(self, path):
        if not os.path.exists(path):
            raise AnalysisError(f"{path} missing")
        self.path = path
        self.cell_type = {}
        self.arcs = defaultdict(list)          # (cell, pin) -> [(cell, pin, min, max)]
        self.fanin = defaultdict(list)         # (cell, pin) -> [(cell, pin, min, max)]
        self.clock_to_out = defaultdict(list)  # cell -> [(clock pin, out pin, min, max)]
        self.checks = []                       # (cell, data pin, clock pin, clock edge, hold min, hold max)
        self.setup = {}                        # (cell, data pin) -> worst setup
        self.interconnects = 0
        self._parse()

    def _edge(self, frm, to, low, high):
        self.arcs[frm].append((to[0], to[1], low, high))
        self.fanin[to].append((frm[0], frm[1], low, high))

    def _parse(self):
        scale = None
        cell = None
        kind = None
        line_re = {
            "interconnect": re.compile(rf"\(INTERCONNECT (\S+) (\S+) ({self.TRIPLE})(?: ({self.TRIPLE}))?\)"),
            "iopath": re.compile(rf"\(IOPATH ({self.EDGE_PIN}) (\S+) ({self.TRIPLE})(?: ({self.TRIPLE}))?\)"),
            "setuphold": re.compile(rf"\(SETUPHOLD ({self.EDGE_PIN}) \((posedge|negedge) (\S+)\) ({self.TRIPLE}) ({self.TRIPLE})\)"),
            "hold": re.compile(rf"\((?:HOLD|REMOVAL) ({self.EDGE_PIN}) \((posedge|negedge) (\S+)\) ({self.TRIPLE})\)"),
            "check": re.compile(r"\((SETUP|WIDTH|PERIOD|RECOVERY|SKEW|NOCHANGE) .*\)"),
            "celltype": re.compile(r'\(CELLTYPE "([^"]*)"\)'),
            "instance": re.compile(r"\(INSTANCE ?(.*)\)"),
            "timescale": re.compile(r"\(TIMESCALE (\d+) ?(ps|ns)\)"),
            "header": re.compile(r'\((?:SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DIVIDER|DATE)\b.*\)'),
            "open": re.compile(r"\((?:DELAYFILE|CELL|DELAY|ABSOLUTE|INCREMENT|TIMINGCHECK)"),
        }
        with open(self.path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or set(line) == {")"}:
                    continue
                match = line_re["interconnect"].fullmatch(line)
                if match:
                    if scale is None:
                        raise AnalysisError(f"{self.path}:{number}: delay before TIMESCALE")
                    rise, fall = triple(match.group(3)), triple(match.group(4) or match.group(3))
                    if rise is None:
                        continue
                    low, high = min(rise[0], fall[0]) * scale, max(rise[1], fall[1]) * scale
                    self._edge(split_pin(match.group(1)), split_pin(match.group(2)), low, high)
                    self.interconnects += 1
                    continue
                match = line_re["iopath"].fullmatch(line)
                if match:
                    if cell is None or scale is None:
                        raise AnalysisError(f"{self.path}:{number}: IOPATH outside a cell")
                    frm = re.sub(r"^\((?:posedge|negedge) (\S+)\)$", r"\1", match.group(1))
                    rise, fall = triple(match.group(3)), triple(match.group(4) or match.group(3))
                    if rise is None:
                        continue
                    low, high = min(rise[0], fall[0]) * scale, max(rise[1], fall[1]) * scale
                    if frm in CLOCK_PINS:
                        self.clock_to_out[cell].append((frm, match.group(2), low, high))
                    else:
                        self._edge((cell, frm), (cell, match.group(2)), low, high)
                    continue
                match = line_re["setuphold"].fullmatch(line)
                if match:
                    if cell is None or scale is None:
                        raise AnalysisError(f"{self.path}:{number}: SETUPHOLD outside a cell")
                    data = re.sub(r"^\((?:posedge|negedge) (\S+)\)$", r"\1", match.group(1))
                    hold = triple(match.group(5))
                    if hold is not None:
                        self.checks.append((cell, data, match.group(3), match.group(2),
                                            hold[0] * scale, hold[1] * scale))
                    setup = triple(match.group(4))
                    if setup is not None:
                        key = (cell, data)
                        self.setup[key] = max(self.setup.get(key, 0.0), setup[1] * scale)
                    continue
                match = line_re["hold"].fullmatch(line)
                if match:
                    if cell is None or scale is None:
                        raise AnalysisError(f"{self.path}:{number}: HOLD outside a cell")
                    data = re.sub(r"^\((?:posedge|negedge) (\S+)\)$", r"\1", match.group(1))
                    hold = triple(match.group(4))
                    if hold is not None:
                        self.checks.append((cell, data, match.group(3), match.group(2),
                                            hold[0] * scale, hold[1] * scale))
                    continue
                match = line_re["celltype"].fullmatch(line)
                if match:
                    kind = match.group(1)
                    continue
                match = line_re["instance"].fullmatch(line)
                if match:
                    cell = unescape(match.group(1).strip())
                    self.cell_type[cell] = kind
                    continue
                match = line_re["timescale"].fullmatch(line)
                if match:
                    scale = float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)
                    continue
                if line_re["header"].fullmatch(line) or line_re["open"].fullmatch(line) \
                        or line_re["check"].fullmatch(line):
                    continue
                raise AnalysisError(f"{self.path}:{number}: unparsed line: {line[:120]}")
        if scale is None:
            raise AnalysisError(f"{self.path}: no TIMESCALE")
        if not self.interconnects or not self.clock_to_out:
            raise AnalysisError(f"{self.path}: no routed net delays or no clocked cells")
        # remove duplicate checks (posedge and negedge data)
        self.checks = sorted(set(self.checks))


def lutram_clock_to_out(speed):
    # the sdf has no arc from the write clock of a distributed ram to its read
    # output, so the figure of the trellis cell timing database is added
    path = os.path.join(TRELLIS_DB, "ECP5", "timing", f"speed_{speed}", "cells.json")
    if not os.path.exists(path):
        raise AnalysisError(f"{path} missing")
    cells = json.load(open(path))
    figures = [entry for entry in cells.get("SDPRAME", [])
               if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK"]
    if not figures:
        raise AnalysisError("no WCK arc for SDPRAME in the trellis database")
    low = min(min(e["rising"][0], e["falling"][0]) for e in figures)
    high = max(max(e["rising"][2], e["falling"][2]) for e in figures)
    return low, high


class ClockTree:
    def __init__(self, sdf, netlist=None):
        self.sdf = sdf
        self.netlist = netlist
        self.cache = {}

    def trace(self, cell, pin):
        # (root, last clock buffer, delay up to that buffer, delay after it),
        # each delay a (min, max) pair
        key = (cell, pin)
        if key in self.cache:
            return self.cache[key]
        drivers = self.sdf.fanin.get(key, [])
        if len(drivers) > 1:
            raise AnalysisError(f"clock pin {cell}/{pin} has {len(drivers)} drivers")
        if not drivers:
            result = self.from_netlist(cell, pin)
        else:
            source, port, low, high = drivers[0]
            kind = self.sdf.cell_type.get(source, "")
            if kind in CLOCK_BUFFERS:
                inputs = [arc for arc in self.sdf.fanin.get((source, "CLKO"), []) if arc[0] == source]
                if not inputs:
                    raise AnalysisError(f"clock buffer {source} has no input arc")
                root, _, up, down = self.trace(source, inputs[0][1])
                result = (root, source, (up[0] + down[0] + inputs[0][2], up[1] + down[1] + inputs[0][3]),
                          (low, high))
            elif kind == "TRELLIS_IO":
                result = (self.port_name(source), source, (0.0, 0.0), (low, high))
            elif kind == "EHXPLLL":
                result = (self.pll_name(source, port), source, (0.0, 0.0), (low, high))
            else:
                raise AnalysisError(f"clock pin {cell}/{pin} is driven by {kind} {source}/{port}")
        self.cache[key] = result
        return result

    def port_name(self, io_cell):
        return re.sub(r"\$tr_io$", "", io_cell)

    def pll_name(self, pll, port):
        if self.netlist:
            name = self.netlist.output_net_name(pll, port)
            if name:
                return name
        return f"{pll}/{port}"

    def from_netlist(self, cell, pin):
        # out-of-context runs have no clock drivers in the sdf
        if not self.netlist:
            raise AnalysisError(f"clock pin {cell}/{pin} has no driver and no netlist was given")
        base = re.sub(r"\$(DPRAM_COMB\d|RAMW_SLICE|CCU2_COMB\d|IOLOGIC|SIOLOGIC)$", "", cell)
        domain = self.netlist.clock_of(base, pin)
        if domain is None:
            raise AnalysisError(f"clock of {cell}/{pin} not found in the netlist")
        return (domain, domain, (0.0, 0.0), (0.0, 0.0))


def analyse(sdf, clocks, skew, lutram_arc, paths_wanted):
    # launch points: every clocked output, with its clock
    starts = []
    for cell, outs in sdf.clock_to_out.items():
        for clock_pin, out, low, _ in outs:
            root, buffer, up, down = clocks.trace(cell, clock_pin)
            starts.append((up[0] + down[0] + low, (cell, out), root, buffer, (cell, clock_pin)))
    lutram_cells = {cell for cell, _, clock_pin, _, _, _ in sdf.checks if clock_pin == "WCK"}
    for cell in lutram_cells:
        root, buffer, up, down = clocks.trace(cell, "WCK")
        for out in ("F", "OFX"):
            if (cell, out) in sdf.arcs:
                starts.append((up[0] + down[0] + lutram_arc[0], (cell, out), root, buffer, (cell, "WCK")))

    # earliest arrival per pin and launching clock (dijkstra on min delays)
    best = {}
    back = {}
    queue = []
    for arrival, node, root, buffer, origin in starts:
        key = (node, root)
        if arrival < best.get(key, float("inf")):
            best[key] = arrival
            back[key] = (origin, arrival, buffer)
            heapq.heappush(queue, (arrival, node, root))
    while queue:
        arrival, node, root = heapq.heappop(queue)
        if arrival > best[(node, root)]:
            continue
        for cell, pin, low, _ in sdf.arcs.get(node, ()):
            key = ((cell, pin), root)
            value = arrival + low
            if value < best.get(key, float("inf")):
                best[key] = value
                back[key] = (node, arrival, None)
                heapq.heappush(queue, (value, (cell, pin), root))

    def launch_buffer(node, root):
        key = (node, root)
        while True:
            previous, _, buffer = back[key]
            if buffer is not None:
                return buffer
            key = (previous, root)

    results = []
    unreached = 0
    for cell, data, clock_pin, edge, _, hold_high in sdf.checks:
        root, buffer, up, down = clocks.trace(cell, clock_pin)
        key = ((cell, data), root)
        if key not in best:
            unreached += 1
            continue
        # the delay up to a clock buffer shared with the launch is common to
        # both sides, so its spread between min and max is not counted
        if launch_buffer((cell, data), root) == buffer:
            capture = up[0] + down[1]
        else:
            capture = up[1] + down[1]
        slack = best[key] - capture - hold_high - skew
        results.append((slack, root, cell, data, clock_pin, edge, hold_high, capture))
    results.sort()

    def path_of(cell, data, root):
        steps = []
        key = ((cell, data), root)
        while True:
            previous, arrival, buffer = back[key]
            steps.append((key[0], best[key]))
            if buffer is not None:
                steps.append((previous, None))
                break
            key = (previous, root)
        return list(reversed(steps))

    worst_paths = [(r, path_of(r[2], r[3], r[1])) for r in results[:paths_wanted]]
    return results, unreached, worst_paths


def pin_text(node):
    return f"{node[0]}/{node[1]}"


def main():
    parser = argparse.ArgumentParser(description="hold slack of a routed ECP5 design from its nextpnr SDF")
    parser.add_argument("sdf")
    parser.add_argument("--netlist", help="synthesized netlist, for clock names and out-of-context runs")
    parser.add_argument("--root", default=".", help="directory that the netlist's source paths start from")
    parser.add_argument("--skew-ps", type=float, default=300.0,
                        help="clock skew allowance subtracted from every slack")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--out", help="write the report here as well")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    try:
        sdf = Sdf(args.sdf)
        netlist = None
        if args.netlist:
            sys.dont_write_bytecode = True
            sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
            from cdc_check import Netlist
            netlist = Netlist(args.netlist, root=args.root)
        clocks = ClockTree(sdf, netlist)
        lutram_arc = lutram_clock_to_out(args.speed)
        results, unreached, worst = analyse(sdf, clocks, args.skew_ps, lutram_arc, args.paths)
    except Exception as error:
        print(f"hold check: cannot analyse: {error}", file=sys.stderr)
        return 2
    if not results:
        print("hold check: cannot analyse: no register-to-register path found", file=sys.stderr)
        return 2

    per_clock = {}
    for slack, root, *_ in results:
        count, worst_slack = per_clock.get(root, (0, float("inf")))
        per_clock[root] = (count + 1, min(worst_slack, slack))
    violations = sum(1 for r in results if r[0] < 0)

    say(f"hold check of {args.sdf}")
    say(f"clock skew allowance {args.skew_ps:.0f} ps, distributed ram write clock to output "
        f"{lutram_arc[0]:.0f} ps (trellis speed {args.speed})")
    say(f"{len(results)} checked inputs, {unreached} without a same-clock path, {violations} violations")
    say()
    say(f"{'clock':32s} {'inputs':>7s} {'worst slack ps':>15s}")
    for root in sorted(per_clock):
        count, worst_slack = per_clock[root]
        say(f"{root:32s} {count:7d} {worst_slack:15.0f}")
    say()
    say("worst paths")
    for (slack, root, cell, data, clock_pin, edge, hold, capture), steps in worst:
        say(f"  slack {slack:.0f} ps at {cell}/{data} ({root}, hold {hold:.0f} ps, "
            f"capture clock {capture:.0f} ps, skew allowance {args.skew_ps:.0f} ps)")
        for node, arrival in steps:
            say(f"    {'clock' if arrival is None else f'{arrival:7.0f}'}  {pin_text(node)}")
    say()
    say("hold check: " + ("FAIL" if violations else "PASS"))
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())

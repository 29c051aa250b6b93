#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

SYNCHRONIZERS = ("fs_sync", "fs_reset_sync")
GRAY_SOURCES = ("fs_async_fifo", "fs_speed_bridge")
COMBINATIONAL = {"LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "INV", "TRELLIS_COMB"}
PADS = {"BB", "IB", "OB", "OBZ", "BBPU", "BBPD", "IBPU", "IBPD", "OBZPU", "OBZPD", "TRELLIS_IO", "$_TBUF_"}
CLOCK_BUFFERS = {"DCCA": "CLKI"}


class AnalysisError(Exception):
    pass


def module_of_src(src):
    # the first source location that lies in the design's own tree
    for location in (src or "").split("|"):
        path = location.split(":")[0]
        if path.startswith("rtl/") or "/rtl/" in path:
            return os.path.splitext(os.path.basename(path))[0]
    return None


class Netlist:
    def __init__(self, path, async_inputs=(), root="."):
        if not os.path.exists(path):
            raise AnalysisError(f"{path} missing")
        design = json.load(open(path))
        tops = [name for name, module in design["modules"].items()
                if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
        if len(tops) != 1:
            raise AnalysisError(f"{path}: expected one top module, found {tops}")
        self.top = tops[0]
        module = design["modules"][self.top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.names = defaultdict(list)
        self.hdl_names = defaultdict(list)
        self.async_inputs = set(async_inputs)
        self.root = root

        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and port["direction"] in ("input", "inout"):
                    label = name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"
                    self.driver[bit] = ("$port", label)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise AnalysisError(f"cell {name} has no port directions")
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = (name, port if len(bits) == 1 else f"{port}[{index}]")
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    self.names[bit].append(label)
                    if "hdlname" in net.get("attributes", {}):
                        self.hdl_names[bit].append(label)
        self._hierarchy()
        self.domain_cache = {}
        self.pll_outputs = {}

    # hierarchy

    def _hierarchy(self):
        # a flattened netlist keeps instance paths only in net names, so the
        # module of each path is resolved from the instantiations in the
        # sources that the cells' source locations name
        files = set()
        for cell in self.cells.values():
            for location in (cell.get("attributes", {}).get("src") or "").split("|"):
                path = location.split(":")[0]
                if path.startswith("rtl/"):
                    files.add(path)
        if not files:
            raise AnalysisError("no source locations under rtl/ in the netlist")
        texts = {}
        for path in sorted(files):
            full = os.path.join(self.root, path)
            if not os.path.exists(full):
                raise AnalysisError(f"source {full} named by the netlist is missing")
            text = open(full).read()
            texts[path] = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        bodies = {}
        for text in texts.values():
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                bodies[match.group(1)] = match.group(2)
        self.inputs = {name: {re.findall(r"\w+", declaration)[-1]
                              for declaration in re.findall(r"\binput\b([^,;)]*\w)", body)}
                       for name, body in bodies.items()}
        self.children = {}
        for name, body in bodies.items():
            children = {}
            for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
                if match.group(1) not in bodies:
                    continue
                position = match.end()
                if match.group(2):
                    depth = 1
                    while depth and position < len(body):
                        depth += {"(": 1, ")": -1}.get(body[position], 0)
                        position += 1
                instance = re.match(r"\s*(\w+)\s*\(", body[position:])
                if instance:
                    children[instance.group(1)] = match.group(1)
            self.children[name] = children
        if self.top not in self.children:
            raise AnalysisError(f"top module {self.top} not found in the sources")
        self.module_cache = {}
        self.meta_of = {}
        for name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_FF":
                continue
            module = module_of_src(cell.get("attributes", {}).get("src"))
            if module not in SYNCHRONIZERS:
                continue
            for alias in self.hdl_names.get(self.bit(name, "Q"), []):
                path = re.sub(r"\[\d+\]$", "", alias).split(".")
                prefix = ".".join(path[:-1])
                if path[-1] == "meta" and self.module_of(prefix) == module:
                    self.meta_of[name] = (prefix, module)

    def module_of(self, path):
        # generate block names are passed over, instance names step down
        if path in self.module_cache:
            return self.module_cache[path]
        module = self.top
        for part in path.split(".") if path else []:
            name = re.sub(r"\[\d+\]$", "", part)
            child = self.children.get(module, {}).get(name)
            if child:
                module = child
            elif not name.startswith("g_"):
                module = None
                break
        self.module_cache[path] = module
        return module

    def instance_of(self, cell):
        # longest prefix of the flop's output names that is an instance of the
        # module its source location names
        module = module_of_src(self.cells[cell].get("attributes", {}).get("src"))
        best = None
        for alias in self.names.get(self.bit(cell, "Q"), []):
            parts = re.sub(r"(\[\d+\])+$", "", alias).split(".")
            # a name that is an input port of its instance belongs to the driver's parent
            if parts[-1] in self.inputs.get(self.module_of(".".join(parts[:-1])), ()):
                continue
            for length in range(len(parts) - 1, -1, -1):
                prefix = ".".join(parts[:length])
                if self.module_of(prefix) == module and (best is None or len(prefix) > len(best)):
                    best = prefix
                    break
        return best

    def register_name(self, cell):
        # the flop's own name if synthesis kept one, else its instance and source line
        instance = self.instance_of(cell)
        for alias in self.hdl_names.get(self.bit(cell, "Q"), []):
            base = re.sub(r"(\[\d+\])+$", "", alias)
            if instance is not None and base.rpartition(".")[0] == instance:
                return base
        location = (self.cells[cell].get("attributes", {}).get("src") or "?").split("|")[0]
        match = re.match(r".*?([^/]+\.sv):(\d+)", location)
        location = f"{match.group(1)}:{match.group(2)}" if match else location
        return f"{instance} ({location})" if instance is not None else f"register at {location}"

    def bit(self, cell, port):
        bits = [b for b in self.cells[cell]["connections"].get(port, []) if isinstance(b, int)]
        return bits[0] if bits else None

    def public_name(self, bit):
        names = self.hdl_names.get(bit) or self.names.get(bit, [])
        if not names:
            return None
        return min(names, key=lambda n: (n.count("."), len(n), n))

    def output_net_name(self, cell, port):
        if cell not in self.cells:
            return None
        bit = self.bit(cell, port)
        return self.public_name(bit) if bit is not None else None

    # clocks

    def clock_root(self, bit):
        seen = set()
        while True:
            if bit in seen:
                raise AnalysisError(f"clock loop at bit {bit}")
            seen.add(bit)
            if bit not in self.driver:
                raise AnalysisError(f"undriven clock bit {bit} ({self.public_name(bit)})")
            cell, port = self.driver[bit]
            if cell == "$port":
                return port
            kind = self.cells[cell]["type"]
            if kind in CLOCK_BUFFERS:
                bit = self.bit(cell, CLOCK_BUFFERS[kind])
                continue
            if kind == "EHXPLLL":
                name = self.public_name(bit) or f"{cell}/{port}"
                self.pll_outputs[name] = (cell, port)
                return name
            raise AnalysisError(f"clock {self.public_name(bit)} comes from {kind} {cell}, not a pin or the pll")

    def domain(self, bit):
        if bit not in self.domain_cache:
            self.domain_cache[bit] = self.clock_root(bit)
        return self.domain_cache[bit]

    def clock_of(self, cell, pin):
        if cell not in self.cells:
            return None
        bit = self.bit(cell, pin)
        if bit is None:
            for port in ("CLK", "WCK", "SCLK"):
                bit = self.bit(cell, port)
                if bit is not None:
                    break
        return self.domain(bit) if bit is not None else None

    # capture and launch pins of a sequential cell, by clock pin

    def timing_roles(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        ports = cell["connections"]
        if kind == "TRELLIS_FF":
            return {"CLK": [p for p in ("DI", "M", "CE", "LSR") if p in ports]}, {"CLK": ["Q"]}
        if kind == "TRELLIS_DPR16X4":
            return {"WCK": ["DI", "WAD", "WRE"]}, {"WCK": ["DO"]}
        if kind == "DP16KD":
            capture = {clock: [p for p in ports if re.match(rf"(AD|DI|CE|OCE|WE|RST|CS){side}\d*$", p)]
                       for side, clock in (("A", "CLKA"), ("B", "CLKB"))}
            launch = {clock: [p for p in ports if re.match(rf"DO{side}\d+$", p)]
                      for side, clock in (("A", "CLKA"), ("B", "CLKB"))}
            return capture, launch
        if kind == "ODDRX1F":
            return {"SCLK": ["D0", "D1", "RST"]}, {}
        if kind == "IDDRX1F":
            return {"SCLK": ["RST"]}, {"SCLK": ["Q0", "Q1"]}
        return None


class Crossings:
    def __init__(self, netlist, judge_pins=False):
        self.netlist = netlist
        self.judge_pins = judge_pins
        self.capture = {}   # bit of a sequential input -> [(cell, pin, domain)]
        self.launch = {}    # bit -> (cell, port, domain)
        self.through = defaultdict(list)  # input bit -> output bits of combinational cells
        self.rams = []
        self._build()

    def _bits(self, name, port):
        return [b for b in self.netlist.cells[name]["connections"].get(port, []) if isinstance(b, int)]

    def _build(self):
        netlist = self.netlist
        unknown = set()
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                continue
            if kind == "MULT18X18D":
                registered = [p for p, v in cell["parameters"].items()
                              if p.startswith("REG_") and str(v).strip() not in ("NONE", "")]
                if registered:
                    unknown.add("registered MULT18X18D")
                    continue
                kind = "LUT4"
            if kind in COMBINATIONAL:
                outputs = [b for p, d in cell["port_directions"].items() if d == "output" for b in self._bits(name, p)]
                for port, direction in cell["port_directions"].items():
                    if direction == "input":
                        for bit in self._bits(name, port):
                            self.through[bit].extend(outputs)
                continue
            if kind in PADS or kind in CLOCK_BUFFERS:
                continue
            if kind == "EHXPLLL":
                for bit in self._bits(name, "LOCK"):
                    self.launch[bit] = (name, "LOCK", "async")
                continue
            roles = netlist.timing_roles(name)
            if roles is None:
                unknown.add(kind)
                continue
            capture, launch = roles
            domains = {}
            for clock in set(capture) | set(launch):
                bits = self._bits(name, clock)
                if bits:
                    domains[clock] = netlist.domain(bits[0])
            for clock, pins in capture.items():
                if clock not in domains:
                    continue
                for pin in pins:
                    for bit in self._bits(name, pin):
                        self.capture.setdefault(bit, []).append((name, pin, domains[clock]))
            for clock, pins in launch.items():
                if clock not in domains:
                    continue
                for pin in pins:
                    for bit in self._bits(name, pin):
                        self.launch[bit] = (name, pin, domains[clock])
            if kind == "TRELLIS_DPR16X4":
                # the read address passes to the output as logic
                for bit in self._bits(name, "RAD"):
                    self.through[bit].extend(self._bits(name, "DO"))
            if kind == "DP16KD" and len(set(domains.values())) > 1:
                self.rams.append((name, domains.get("CLKA"), domains.get("CLKB")))
        if unknown:
            raise AnalysisError(f"no timing roles for cell types {', '.join(sorted(unknown))}")
        self._inputs()

    def _inputs(self):
        # every input pin is a clock, sampled only by I/O registers of one
        # clock, or asynchronous. An asynchronous pin launches in the async
        # domain, so each of its endpoints must be a synchronizer
        netlist = self.netlist
        ports = {re.sub(r"\[\d+\]$", "", port) for port in netlist.async_inputs}
        missing = ports - set(netlist.ports)
        if missing:
            raise AnalysisError(f"asynchronous input {', '.join(sorted(missing))} is not a port of {netlist.top}")
        sinks = defaultdict(list)
        pad_outputs = defaultdict(list)
        for name, cell in netlist.cells.items():
            directions = cell["port_directions"]
            for port, bits in cell["connections"].items():
                if directions[port] == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            sinks[bit].append((name, port))
            if cell["type"] in PADS and "B" in cell["connections"]:
                for bit in self._bits(name, "B"):
                    pad_outputs[bit].extend(self._bits(name, "O"))
        self.pins = []
        for port, entry in netlist.ports.items():
            if entry["direction"] not in ("input", "inout"):
                continue
            for index, bit in enumerate(entry["bits"]):
                if not isinstance(bit, int):
                    continue
                label = port if len(entry["bits"]) == 1 else f"{port}[{index + entry.get('offset', 0)}]"
                entries = [bit] + pad_outputs.get(bit, [])
                loads = [(cell, pin) for b in entries for cell, pin in sinks.get(b, ())
                         if netlist.cells[cell]["type"] not in PADS]
                pin = {"port": port, "label": label, "entries": entries, "declared": port in ports}
                if not self.judge_pins:
                    # a unit alone has no pins, so only the inputs named asynchronous launch
                    if port in ports:
                        for entry_bit in entries:
                            self.launch[entry_bit] = ("$port", label, "async")
                    continue
                if not loads:
                    pin["class"] = "unused"
                elif all(self._clock_load(cell, name) for cell, name in loads):
                    pin["class"] = "clock"
                else:
                    registers = {netlist.clock_of(cell, "CLK") for cell, name in loads if self._io_register(cell, name)}
                    if port not in ports and len(registers) == 1 and all(self._io_register(c, n) for c, n in loads):
                        pin["class"], pin["domain"] = "io register", registers.pop()
                    else:
                        pin["class"] = "async"
                        for entry_bit in entries:
                            self.launch[entry_bit] = ("$port", label, "async")
                self.pins.append(pin)

    def _clock_load(self, cell, pin):
        kind = self.netlist.cells[cell]["type"]
        return pin in ("CLK", "WCK", "SCLK", "CLKA", "CLKB") or (pin == "CLKI" and kind in ("EHXPLLL", "DCCA"))

    def _io_register(self, cell, pin):
        # a flop marked for the pio with the pin on its data input, or a ddr input cell
        entry = self.netlist.cells[cell]
        if entry["type"] == "IDDRX1F":
            return pin == "D"
        marked = str(entry.get("attributes", {}).get("syn_useioff", "0")).strip("0") != ""
        return entry["type"] == "TRELLIS_FF" and pin in ("DI", "M") and marked

    def input_report(self):
        # endpoints of each asynchronous pin, judged like any other crossing
        rows = []
        for pin in self.pins:
            if pin["class"] != "async":
                rows.append((pin, None))
                continue
            reached, work = set(pin["entries"]), list(pin["entries"])
            while work:
                bit = work.pop()
                for out in self.through.get(bit, ()):
                    if out not in reached:
                        reached.add(out)
                        work.append(out)
            judged = []
            for bit in sorted(reached):
                for cell, capture_pin, domain in self.capture.get(bit, ()):
                    judged.append(self._judge(cell, capture_pin, domain, "async", self.sources(bit, "async")))
            rows.append((pin, judged))
        return rows

    def reach(self):
        # launching domains that reach each bit through logic
        reached = defaultdict(set)
        work = []
        for bit, (_, _, domain) in self.launch.items():
            reached[bit].add(domain)
            work.append(bit)
        while work:
            bit = work.pop()
            for out in self.through.get(bit, ()):
                added = reached[bit] - reached[out]
                if added:
                    reached[out] |= added
                    work.append(out)
        return reached

    def sources(self, bit, domain, seen=None):
        # launching cells of one domain behind a bit
        seen = set() if seen is None else seen
        if bit in seen:
            return set()
        seen.add(bit)
        if bit in self.launch:
            cell, port, launch_domain = self.launch[bit]
            return {(cell, port)} if launch_domain == domain else set()
        driver = self.netlist.driver.get(bit)
        if driver is None or driver[0] == "$port":
            return set()
        cell = self.netlist.cells[driver[0]]
        if cell["type"] not in COMBINATIONAL | {"TRELLIS_DPR16X4", "MULT18X18D"}:
            return set()
        found = set()
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or (cell["type"] == "TRELLIS_DPR16X4" and port != "RAD"):
                continue
            for source_bit in bits:
                if isinstance(source_bit, int):
                    found |= self.sources(source_bit, domain, seen)
        return found

    def classify(self):
        netlist = self.netlist
        reached = self.reach()
        records = []
        for bit, captures in self.capture.items():
            for cell, pin, domain in captures:
                for source_domain in sorted(reached.get(bit, ())):
                    if source_domain == domain:
                        continue
                    sources = self.sources(bit, source_domain)
                    records.append(self._judge(cell, pin, domain, source_domain, sources))
        for name, write_domain, read_domain in self.rams:
            module = module_of_src(netlist.cells[name].get("attributes", {}).get("src"))
            instance = re.sub(r"\.g_ebr\..*$", "", name)
            ok = module == "fs_sram_dp"
            records.append({"source": write_domain, "destination": read_domain, "instance": instance,
                            "kind": "block ram" if ok else "block ram outside fs_sram_dp",
                            "ok": ok, "endpoint": (name, "DOB"), "sources": set(), "bits": 0})
        return records

    def _judge(self, cell, pin, domain, source_domain, sources):
        netlist = self.netlist
        source_modules = {module_of_src(netlist.cells[c].get("attributes", {}).get("src"))
                          if c in netlist.cells else None for c, _ in sources}
        source_kinds = {netlist.cells[c]["type"] if c in netlist.cells else c for c, _ in sources}
        record = {"source": source_domain, "destination": domain, "endpoint": (cell, pin),
                  "sources": sources, "bits": 1, "ok": False}
        meta = netlist.meta_of.get(cell)
        if meta and meta[1] == "fs_sync" and pin in ("DI", "M"):
            record["instance"] = meta[0]
            if len(sources) > 1:
                record["kind"] = "logic before synchronizer"
            elif source_modules & set(GRAY_SOURCES):
                record["kind"], record["ok"] = "gray pointer", True
            elif "fs_pulse_sync" in source_modules:
                record["kind"], record["ok"] = "pulse", True
            else:
                record["kind"], record["ok"] = "level", True
            return record
        if cell in netlist.cells and module_of_src(netlist.cells[cell].get("attributes", {}).get("src")) == "fs_reset_sync" \
                and pin == "LSR":
            record["instance"] = netlist.instance_of(cell) or cell
            record["kind"], record["ok"] = "reset", True
            return record
        if sources and source_kinds == {"TRELLIS_FF"} and pin in ("DI", "M") and \
                module_of_src(netlist.cells[cell].get("attributes", {}).get("src")) == "fs_bus_sync":
            instance = netlist.instance_of(cell)

            def named(register, name):
                path = f"{instance}.{name}" if instance else name
                return any(re.sub(r"(\[\d+\])+$", "", alias) == path
                           for alias in netlist.hdl_names.get(netlist.bit(register, "Q"), []))

            if instance is not None and named(cell, "dst_word") and all(named(c, "src_hold") for c, _ in sources):
                record["instance"] = instance
                record["kind"], record["ok"] = "held bus", True
                return record
        if sources and source_kinds == {"TRELLIS_DPR16X4"}:
            rams = {c for c, _ in sources}
            owners = set()
            for ram in rams:
                stem = re.sub(r"\.mem\.\d+\.\d+$", "", ram)
                stem = re.sub(r"\.g_lut$", "", stem)
                owners.add((stem, netlist.module_of(stem)))
            modules = {module for _, module in owners}
            if modules <= {"fs_async_fifo", "fs_sram_dp"}:
                record["instance"] = " + ".join(sorted(stem for stem, _ in owners))
                record["kind"] = "fifo data" if modules == {"fs_async_fifo"} else "ram read data"
                record["ok"] = True
                return record
        record["instance"] = netlist.register_name(cell) if netlist.cells[cell]["type"] == "TRELLIS_FF" else cell
        record["kind"] = "unsynchronized"
        return record


def group(records):
    groups = {}
    for record in records:
        key = (record["source"], record["destination"], record["instance"], record["kind"])
        entry = groups.setdefault(key, {"records": [], "ok": True})
        entry["records"].append(record)
        entry["ok"] &= record["ok"]
    return groups


def summary(judged):
    # endpoints of one asynchronous input by kind, instances named when few
    parts = []
    for kind in sorted({r["kind"] for r in judged}):
        members = [r for r in judged if r["kind"] == kind]
        instances = sorted({r["instance"] for r in members})
        clocks = sorted({r["destination"] for r in members})
        named = ", ".join(instances) if len(instances) <= 2 else f"{len(instances)} instances"
        parts.append(f"{kind}: {named} in {', '.join(clocks)}")
    return "; ".join(parts)


def clock_periods(report_path, netlist, domains):
    if not os.path.exists(report_path):
        raise AnalysisError(f"{report_path} missing")
    fmax = json.load(open(report_path)).get("fmax")
    if not fmax:
        raise AnalysisError(f"{report_path} has no fmax section")
    constraint = {}
    for name, entry in fmax.items():
        plain = re.sub(r"^\$glbnet\$", "", name)
        plain = re.sub(r"\$TRELLIS_IO_IN$", "", plain)
        constraint[plain] = 1e6 / entry["constraint"]
    periods = {}
    for domain in domains:
        base = domain
        if base == "async":
            continue
        aliases = {base}
        for bit, (cell, label) in netlist.driver.items():
            if label == base or netlist.public_name(bit) == base:
                aliases.update(netlist.names.get(bit, []))
        for alias in aliases:
            if alias in constraint:
                periods[domain] = constraint[alias]
                break
        else:
            # a pll output with no timed path of its own is not in the report
            cell, port = netlist.pll_outputs.get(base, (None, None))
            frequency = netlist.cells[cell].get("attributes", {}).get(f"FREQUENCY_PIN_{port}") if cell else None
            if frequency is None:
                raise AnalysisError(f"no period for clock {domain} in {report_path}")
            periods[domain] = 1e6 / float(frequency)
    return periods


def routed_delays(sdf, records, speed):
    # worst and best routed delay from the launching clock pin to each endpoint
    from hold_check import lutram_clock_to_out
    lutram = lutram_clock_to_out(speed)
    memo = {}

    def arrival(node, sources):
        key = (node, sources)
        if key in memo:
            return memo[key]
        memo[key] = None
        best = None
        cell, pin = node
        base = re.sub(r"\$(DPRAM_COMB\d|RAMW_SLICE)$", "", cell)
        if base in sources:
            for _, out, low, high in sdf.clock_to_out.get(cell, ()):
                if out == pin:
                    best = (low, high)
            if best is None and cell != base and pin in ("F", "OFX"):
                best = lutram
        if best is None:
            for source, port, low, high in sdf.fanin.get(node, ()):
                upstream = arrival((source, port), sources)
                if upstream is not None:
                    value = (upstream[0] + low, upstream[1] + high)
                    best = value if best is None else (min(best[0], value[0]), max(best[1], value[1]))
        memo[key] = best
        return best

    missing = []
    for record in records:
        # an asynchronous source has no launch clock, so no delay is measured
        if not record["sources"] or record["source"] == "async":
            record["delay"] = None
            continue
        sources = frozenset(c for c, _ in record["sources"])
        cell, pin = record["endpoint"]
        # the packer moves a flop's data input to M when no lut of its slice
        # drives it, and splits a distributed ram into four cells whose write
        # pins are taken together
        candidates = [(cell, pin)]
        if pin == "DI":
            candidates.append((cell, "M"))
        if re.match(r"(DI|WAD|WRE)", pin) and f"{cell}$DPRAM_COMB0" in sdf.cell_type:
            candidates = [(f"{cell}$DPRAM_COMB{k}", p) for k in range(4)
                          for p in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")]
        found = [a for a in (arrival(c, sources) for c in candidates) if a is not None]
        result = (min(a[0] for a in found), max(a[1] for a in found)) if found else None
        if result is None:
            missing.append(f"{cell}/{pin}")
        record["delay"] = result
    return missing


def main():
    parser = argparse.ArgumentParser(description="clock domain crossings of a synthesized ECP5 netlist")
    parser.add_argument("netlist")
    parser.add_argument("--sdf", help="routed SDF for the delay of each crossing")
    parser.add_argument("--report", help="nextpnr report with the clock constraints")
    parser.add_argument("--async-input", action="append", default=[],
                        help="input port with no clock; any other input sampled by more than I/O registers fails")
    parser.add_argument("--input-pins", action="store_true",
                        help="judge every input of the top as a pin: a clock, sampled by I/O registers, or asynchronous")
    parser.add_argument("--root", default=".", help="directory that the netlist's source paths start from")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    # cones behind wide counters run deeper than the default limit
    sys.setrecursionlimit(20000)
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    try:
        netlist = Netlist(args.netlist, args.async_input, args.root)
        crossings = Crossings(netlist, args.input_pins)
        records = crossings.classify()
        periods, missing = {}, []
        if args.sdf:
            from hold_check import Sdf
            if not args.report:
                raise AnalysisError("--sdf needs --report for the clock periods")
            periods = clock_periods(args.report, netlist, {r["destination"] for r in records} |
                                    {r["source"] for r in records})
            missing = routed_delays(Sdf(args.sdf), records, args.speed)
    except Exception as error:
        print(f"crossing check: cannot analyse: {error}", file=sys.stderr)
        return 2
    if not crossings.launch or not crossings.capture:
        print("crossing check: cannot analyse: no registers found", file=sys.stderr)
        return 2

    groups = group(records)
    failures = 0
    rows = []
    for (source, destination, instance, kind), entry in sorted(groups.items()):
        members = entry["records"]
        bits = sum(r["bits"] for r in members)
        verdict = "ok" if entry["ok"] else "FAIL"
        delay_text, skew_text, bound_text = "-", "-", "-"
        if args.sdf:
            delays = [r["delay"] for r in members if r.get("delay")]
            if kind == "block ram":
                delay_text = "in ram"
            elif source == "async":
                delay_text = "async"
            elif len(delays) < sum(1 for r in members if r["sources"]):
                verdict = "FAIL"
                delay_text = "no path"
            elif delays:
                worst = max(d[1] for d in delays)
                skew = worst - min(d[0] for d in delays)
                period = periods[destination]
                delay_text = f"{worst / 1000:.2f}"
                # a reset clear asserts at once and is released through both
                # flops of its synchronizer, so its delay is listed but not bounded
                if kind != "reset":
                    limit = 2 * period if kind in ("fifo data", "ram read data", "held bus") else period
                    bound_text = f"{limit / 1000:.2f}"
                    if worst >= limit:
                        verdict = "FAIL"
                if kind == "gray pointer":
                    skew_limit = min(period, periods.get(source, period))
                    skew_text = f"{skew / 1000:.2f}"
                    bound_text += f" / {skew_limit / 1000:.2f}"
                    if skew >= skew_limit:
                        verdict = "FAIL"
        failures += verdict == "FAIL"
        rows.append((source, destination, instance, kind, str(bits), delay_text, skew_text, bound_text, verdict))

    header = ("from", "to", "instance", "kind", "endpoints", "delay ns", "skew ns", "bound ns", "")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    say(f"clock crossings of {args.netlist}" + (f", delays from {args.sdf}" if args.sdf else ", no routed delays"))
    say("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    for row in rows:
        say("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    say()
    say(f"{len(rows)} crossings, {failures} failing")
    failing = [(key, entry) for key, entry in sorted(groups.items()) if not entry["ok"]]
    if failing:
        say()
        say("failing crossings, first endpoints of each")
        for (source, destination, instance, kind), entry in failing:
            say(f"  {instance} ({source} to {destination}): {kind}")
            for record in entry["records"][:3]:
                cell, pin = record["endpoint"]
                names = sorted({netlist.register_name(c) if netlist.cells.get(c, {}).get("type") == "TRELLIS_FF"
                                else f"{c}/{p}" for c, p in record["sources"]})
                say(f"    {cell}/{pin} from {', '.join(names) or 'no register'}")

    # input pins, bits of one bus with the same verdict on one row
    if args.input_pins:
        pin_rows = []
        pin_failures = 0
        for pin, judged in crossings.input_report():
            kind, where, verdict = pin["class"], "-", "ok"
            if kind == "io register":
                where = pin["domain"]
            elif kind == "async":
                where = summary(judged) or "no register"
                if not judged or not all(r["ok"] for r in judged):
                    verdict = "FAIL"
                if not pin["declared"]:
                    kind, verdict = "async, not declared", "FAIL"
            pin_failures += verdict == "FAIL"
            index = re.search(r"\[(\d+)\]$", pin["label"])
            key = (pin["port"], kind, where, verdict)
            if pin_rows and pin_rows[-1][0] == key and index:
                pin_rows[-1][2] = int(index.group(1))
            else:
                first = int(index.group(1)) if index else None
                pin_rows.append([key, first, first])
        table = []
        for (port, kind, where, verdict), first, last in pin_rows:
            name = port if first is None else (f"{port}[{first}]" if first == last else f"{port}[{first}..{last}]")
            table.append((name, kind, where, verdict))
        header = ("input", "kind", "clock, or endpoints of an asynchronous input", "")
        widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
        say()
        say("input pins")
        say("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
        for row in table:
            say("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
        say()
        asynchronous = sum(1 for pin in crossings.pins if pin["class"] == "async")
        say(f"{len(crossings.pins)} input pins, {asynchronous} asynchronous, {pin_failures} failing")
        failures += pin_failures
    if missing:
        say(f"no routed path found for {len(missing)} endpoints, first {missing[0]}")
    say("crossing check: " + ("FAIL" if failures else "PASS"))
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

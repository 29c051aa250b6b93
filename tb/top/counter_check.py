#!/usr/bin/env python3
import argparse
import math
import subprocess
import sys
from pathlib import Path

PORTS = 4
RINGS = 16

# every counter of the register map, bank base and names in offset order
BANKS = (
    [(0x0500 + 0x80 * p, f"parser{p}", ["bytes", "frames", "not_steered", "stalled", "class1", "class2", "class3",
                                        "class4", "class5"]) for p in range(PORTS)] +
    [(0x1100, "engine", ["payload_bytes", "descriptors", "drop", "stalled", "merge", "hold", "flush", "evict",
                         "complete", "corrected_ways", "uncorrectable_ways", "idle_checks"])] +
    [(0x1500 + 0x40 * m, f"mover{m}", ["bytes", "extents", "discarded_bytes", "generation_wait", "turn_wait"])
     for m in range(PORTS)] +
    [(0x1600, "store", ["rows_written", "rows_read", "parity_errors"])] +
    [(0x1900, "ring", ["bytes", "entries", "discarded", "stalled", "blocks_again", "taken", "returned", "refusals",
                       "other_generation", "other_epoch"])] +
    [(0x1d00, "consumer", ["bytes", "entries", "wrong_phase", "stalled", "returned", "out_of_order"])] +
    [(0x2100 + 0x400 * p, f"port{p}", ["bytes", "frames", "dropped", "stalled", "bad_fcs", "rx_er", "runt",
                                       "oversize", "overflow", "clock_loss", "commanded_reset", "times_down",
                                       "not_received"]) for p in range(PORTS)] +
    [(0x3100, "fabric", ["bytes", "commands", "writes_lost", "stalled"])] +
    [(0x3500 + 0x400 * c, f"sdram{c}", ["bytes", "blocks", "partial", "stalled", "busy", "refreshes", "row_hits",
                                        "row_misses"]) for c in range(2)] +
    [(0x3d00, "trace", ["bytes", "records", "not_captured", "stalled"])] +
    [(0x4100, "host", ["bytes", "commands", "dropped", "stalled"])]
)

COUNTERS = {f"{prefix}.{name}": base + 8 * i for base, prefix, names in BANKS for i, name in enumerate(names)}

# ring pointers and free pages of the ring manager window
REGISTERS = {}
for ring in range(RINGS):
    REGISTERS[f"ring{ring}.next_entry"] = 0x1840 + 4 * ring
    REGISTERS[f"ring{ring}.free_pages"] = 0x1880 + 4 * ring

KINDS = {0: "merge", 1: "hold", 2: "drop", 3: "flush", 4: "evict", 5: "complete"}
REFRESH_INTERVAL = 1875
COPY_AGE = 20


class CounterError(Exception):
    pass


class Exact:
    def __init__(self, value, source):
        self.value, self.source = value, source

    def holds(self, value):
        return value == self.value

    def text(self):
        return f"= {self.value} ({self.source})"


class Bound:
    def __init__(self, low, high, source, step=1):
        self.low, self.high, self.source, self.step = low, high, source, step

    def holds(self, value):
        return (value >= self.low and (self.high is None or value <= self.high) and value % self.step == 0)

    def text(self):
        high = "" if self.high is None else f" {self.high}"
        step = f", multiple of {self.step}" if self.step > 1 else ""
        return f"in [{self.low},{high}] ({self.source}{step})"


class Excluded:
    def __init__(self, reason):
        self.reason = reason

    def holds(self, value):
        return True

    def text(self):
        return f"excluded: {self.reason}"


def lines_of(path):
    if not path.is_file():
        raise CounterError(f"{path} is missing")
    return [line for line in path.read_text().splitlines() if line and not line.startswith("#")]


# counters.txt from the testbench
def read_counters(path):
    values, stamps, figures, registers = {}, {}, {}, {}
    ended = False
    for line in lines_of(path):
        fields = line.split(" ")
        try:
            if fields[0] == "counter" and len(fields) == 8:
                addr = int(fields[1], 16)
                values[addr] = int(fields[2])
                stamps[addr] = {key: [int(x) for x in value.split(":")]
                                for key, value in (field.split("=") for field in fields[3:])}
            elif fields[0] == "register" and len(fields) == 3:
                registers[int(fields[1], 16)] = int(fields[2])
            elif fields[0] == "tb" and len(fields) == 3:
                figures[fields[1]] = int(fields[2])
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise CounterError(f"counters.txt: cannot parse '{line}'")
    if not ended:
        raise CounterError("counters.txt has no end line")
    missing = ([name for name, addr in COUNTERS.items() if addr not in values] +
               [name for name, addr in REGISTERS.items() if addr not in registers])
    if missing:
        raise CounterError(f"counters.txt lacks {len(missing)} counters of the register map, first {missing[0]}")
    return values, stamps, figures, registers


def trace_fields(line):
    return {key: int(value) for key, value in (field.split("=") for field in line.split(" ")[1:])}


# frame lengths and drop reason per frame, in the reason order of the speed bridge
def port_frames(case, port):
    frames = []
    for line in lines_of(case / f"port{port}.txt"):
        gap, flags, data = line.split(" ")
        flags = set(flags.split(","))
        length = len(data) // 2
        if "er" in flags:
            reason = "rx_er"
        elif length < 64:
            reason = "runt"
        elif length > 1522:
            reason = "oversize"
        elif "fcs" in flags:
            reason = "bad_fcs"
        else:
            reason = None
        frames.append((length, reason))
    return frames


def parse_frames(model, case, key=None):
    result = subprocess.run([model, "parse", str(case)] + (key.split(" ") if key else []), capture_output=True,
                            text=True)
    if result.returncode != 0:
        raise CounterError(f"fs_model parse failed with status {result.returncode}")
    parsed = [dict() for _ in range(PORTS)]
    for line in result.stdout.splitlines():
        fields = line.split(" ")
        if fields[2] == "good":
            details = dict(field.split("=") for field in fields[4:] if "=" in field)
            parsed[int(fields[0])][int(fields[1])] = (fields[3].lower(), int(details["class"]), int(details["len"]))
    return parsed


# the frame index behind each D line, as the model matches them. each
# descriptor comes with the key that the K lines name for it, None for the
# case's own
def match_frames(parsed, descriptors, frame_count, parse_key=None):
    matched = []
    at = 0
    for descriptor, key in descriptors:
        table = parsed if key is None else parse_key(key)
        while at < frame_count and (at not in table or table[at][0] != descriptor):
            at += 1
        if at == frame_count:
            raise CounterError(f"descriptor {descriptor} matches no frame")
        matched.append(at)
        at += 1
    return matched


def extent_rows(page_off, count):
    if count == 0:
        return []
    return list(range(page_off // 64, (page_off + count - 1) // 64 + 1))


class Run:
    def __init__(self, case, run, work, model):
        self.case, self.run, self.work, self.model = case, run, work, model
        self.values, self.stamps, self.tb, self.registers = read_counters(run / "counters.txt")
        self.results = dict(line.split(" ", 1) for line in lines_of(run / "results.txt"))
        self.resets = self.tb["core_resets"]
        self.memory_resets = self.tb["memory_resets"]
        self.usb_resets = self.tb["usb_resets"]

        # traffic after the last core reset
        accept = lines_of(run / "accept.txt")
        if accept.count("R") != self.resets:
            raise CounterError(f"{accept.count('R')} R lines but {self.resets} core resets counted")
        last = len(accept) - accept[::-1].index("R") if self.resets else 0
        self.accept = accept[last:]
        full = work / "model"
        prefix = work / f"reset{self.resets - 1}" / "model" if self.resets else None

        def after(name):
            lines = lines_of(full / name)
            return lines[len(lines_of(prefix / name)):] if prefix else lines

        self.trace = [trace_fields(line) for line in after("trace.txt")]
        self.extents = after("extents.txt")
        self.closes = after("closes.txt")
        entries = lines_of(full / "entries.txt")
        if prefix:
            before = {}
            for line in lines_of(prefix / "entries.txt"):
                ring = int(line.split(" ")[0])
                before[ring] = before.get(ring, 0) + 1
            kept = []
            for line in entries:
                ring = int(line.split(" ")[0])
                if before.get(ring, 0):
                    before[ring] -= 1
                else:
                    kept.append(line)
            entries = kept
        self.entries = [[int(x) for x in line.split(" ")[:2]] for line in entries]
        self.summary = self.summary_after(full, prefix)
        self.parsed = parse_frames(model, case)
        self.predictions = {}

    @staticmethod
    def summary_after(full, prefix):
        total = dict((line.split(" ")[0], int(line.split(" ")[1])) for line in lines_of(full / "summary.txt"))
        if prefix:
            for line in lines_of(prefix / "summary.txt"):
                name, value = line.split(" ")
                total[name] -= int(value)
        return total

    def value(self, name):
        return self.values[COUNTERS[name]]

    def stamp(self, name, key):
        return self.stamps[COUNTERS[name]][key]

    def put(self, name, prediction):
        self.predictions[name] = prediction

    def records(self, kind, **fields):
        return sum(1 for r in self.trace if r["kind"] == kind and all(r[k] == v for k, v in fields.items()))

    def core_bound(self, name, source="at most the core cycles since the reset"):
        self.put(name, Bound(0, self.stamp(name, "core")[1], source))

    def predict(self):
        self.predict_ports()
        self.predict_engine()
        self.predict_movers()
        self.predict_ring()
        self.predict_memory()
        self.predict_trace_and_host()

    def predict_ports(self):
        descriptors = [[] for _ in range(PORTS)]
        keys = [None] * PORTS
        for line in self.accept:
            if line.startswith("K "):
                fields = line.split(" ", 2)
                keys[int(fields[1])] = fields[2]
            if line.startswith("D "):
                fields = line.split(" ")
                descriptors[int(fields[2])].append((fields[3].lower(), keys[int(fields[2])]))
        keyed = {}

        def parse_key(key):
            if key not in keyed:
                keyed[key] = parse_frames(self.model, self.case, key)
            return keyed[key]

        self.class0_payload = [0] * PORTS
        self.class0_descriptors = [0] * PORTS
        for p in range(PORTS):
            frames = port_frames(self.case, p)
            matched = match_frames(self.parsed[p], descriptors[p], len(frames),
                                   lambda key, p=p: parse_key(key)[p])
            started = self.tb[f"frames_started_port{p}"]
            first = 0
            if self.resets:
                first = self.tb[f"started_at_release_port{p}"] + self.tb[f"on_line_at_release_port{p}"]
            window = frames[first:started]
            losses = self.tb[f"clock_losses_port{p}"]
            commands = self.tb[f"port_commands_port{p}"]
            quiet = losses == 0 and commands == 0
            stalled_reader = self.memory_resets or self.resets
            port, parser = f"port{p}", f"parser{p}"

            # delivered frames, from the D lines
            delivered = sum(frames[i][0] - 4 for i in matched)
            self.put(f"{port}.bytes", Exact(delivered, "D-line frames less FCS"))
            self.put(f"{parser}.bytes", Exact(delivered, "D-line frames less FCS"))
            self.put(f"{parser}.frames", Exact(len(matched), "D lines"))
            drops = sum(self.value(f"{port}.{name}") for name in
                        ("bad_fcs", "rx_er", "runt", "oversize", "overflow", "clock_loss", "commanded_reset",
                         "not_received"))
            self.put(f"{port}.dropped", Exact(drops, "sum of the read reasons"))
            if quiet and not stalled_reader:
                good = sum(1 for length, reason in window if reason is None)
                self.put(f"{port}.frames", Exact(good, "good frames of the port file"))
            else:
                self.put(f"{port}.frames", Exact(len(window) - drops, "frames started less the read drops"))

            # drop reasons
            for reason in ("bad_fcs", "rx_er", "runt", "oversize"):
                count = sum(1 for length, why in window if why == reason)
                name = f"{port}.{reason}"
                if commands:
                    self.put(name, Bound(0, count, "port file, frames may be cut or not heard"))
                elif losses:
                    self.put(name, Bound(max(count - losses, 0), count, "port file, one frame cut per loss"))
                elif reason == "bad_fcs" and stalled_reader:
                    self.put(name, Bound(0, count, "port file, overflow comes first"))
                else:
                    self.put(name, Exact(count, "port file"))
            if stalled_reader:
                self.put(f"{port}.overflow", Bound(0, len(window), "a domain reset stalls the reader"))
            else:
                self.put(f"{port}.overflow", Exact(0, "the reader keeps up"))
            self.put(f"{port}.clock_loss", Bound(0, losses, "at most one per loss") if losses
                     else Exact(0, "no clock loss"))
            self.put(f"{port}.commanded_reset", Bound(0, commands, "at most one per command") if commands
                     else Exact(0, "no port reset"))
            long_losses = self.tb[f"long_clock_losses_port{p}"]
            self.put(f"{port}.times_down", Exact(long_losses, "losses of RXC over 2.5 us"))
            self.put(f"{port}.not_received", Exact(0, "the MAC always listens") if quiet
                     else Bound(0, len(window), "frames started"))
            self.core_bound(f"{port}.stalled")
            self.put(f"{parser}.stalled", Exact(self.value(f"{port}.stalled"), "the port's stalled cycles"))

            # parser classes
            classes = [self.parsed[p][i][1] for i in matched]
            for c in range(1, 6):
                self.put(f"{parser}.class{c}", Exact(classes.count(c), "parsed frames"))
            self.put(f"{parser}.not_steered", Exact(self.records(2, reason=0, port=p), "DROP NOT_STEERED records"))
            for i in matched:
                if self.parsed[p][i][1] == 0:
                    self.class0_descriptors[p] += self.parsed[p][i][2] > 0
                    self.class0_payload[p] += self.parsed[p][i][2]

    def predict_engine(self):
        lengths = sum(r["length"] for r in self.trace if r["kind"] in (0, 1))
        self.put("engine.payload_bytes", Exact(lengths, "MERGE and HOLD lengths"))
        descriptors = sum(1 for line in self.accept if line.startswith("D "))
        self.put("engine.descriptors", Exact(descriptors, "D lines"))
        for kind, name in KINDS.items():
            self.put(f"engine.{name}", Exact(self.records(kind), f"model {name.upper()} records"))
        self.core_bound("engine.stalled")
        self.put("engine.corrected_ways", Exact(self.summary["flow_corrected"], "model"))
        self.put("engine.uncorrectable_ways", Exact(self.summary["flow_uncorrectable"], "model"))
        low, high = self.stamp("engine.idle_checks", "core")
        read = self.value("engine.descriptors")
        self.put("engine.idle_checks", Bound(low // 6 - 2 - read, math.ceil(high / 6) + 2 - read,
                                             "core cycles / 6 less descriptors, within 2"))

    def predict_movers(self):
        # the page of each extent from the close of its slot and generation
        closes = {}
        for line in self.closes:
            fields = dict(field.split("=") for field in line.split(" ")[1:])
            closes.setdefault(int(fields["slot"]), []).append((int(fields["gen"]), int(fields["page"])))
        # an extent with no close belongs to the page still open in its slot
        open_page = {}
        for record in self.trace:
            if record["kind"] in (0, 1):
                open_page[record["slot"]] = record["page"]
        position = {}
        self.rows_on = [0, 0]
        self.rows_unknown = 0
        rows = 0
        page_rows = set()
        page_rows_on = [set(), set()]
        per_port = [[0, 0, 0] for _ in range(PORTS)]
        for line in self.extents:
            fields = line.split(" ")
            port = int(fields[1])
            for extent in fields[2:]:
                seg_off, count, slot, gen, page_off = (int(x) for x in extent.split("/")[1].split(","))
                touched = extent_rows(page_off, count)
                per_port[port][0] += count
                per_port[port][1] += 1
                per_port[port][2] += len(touched)
                rows += len(touched)
                page_rows.update((slot, gen, row) for row in touched)
                if not touched:
                    continue
                queue = closes.get(slot, [])
                at = position.get(slot, 0)
                while at < len(queue) and queue[at][0] != gen:
                    at += 1
                if at < len(queue):
                    position[slot] = at
                    page = queue[at][1]
                elif slot in open_page:
                    page = open_page[slot]
                else:
                    self.rows_unknown += len(touched)
                    continue
                for row in touched:
                    self.rows_on[(page & 1) ^ ((row >> 3) & 1)] += 1
                    page_rows_on[(page & 1) ^ ((row >> 3) & 1)].add((slot, gen, row))
        self.rows = rows
        # small extents of one row share a chunk, and a page still open holds back its partial last row
        self.open_slots = (self.tb["engine_status"] >> 8) & 0x3f
        self.rows_low = max(len(page_rows) - self.open_slots, 0)
        self.rows_low_on = [max(len(on) - self.open_slots, 0) for on in page_rows_on]
        for m in range(PORTS):
            mover = f"mover{m}"
            written, _, touched = per_port[m]
            self.put(f"{mover}.bytes", Exact(written, "model extents of the port"))
            self.put(f"{mover}.extents", Bound(self.class0_descriptors[m], 6 * self.class0_descriptors[m],
                                               "one to six per class 0 descriptor with payload"))
            self.put(f"{mover}.discarded_bytes", Exact(self.class0_payload[m] - written,
                                                       "class 0 payload less bytes written"))
            self.core_bound(f"{mover}.generation_wait")
            self.put(f"{mover}.turn_wait", Bound(0, 3 * touched, "three per row written"))
        self.put("store.rows_written", Exact(rows, "rows touched by the model extents"))
        self.put("store.rows_read", Bound(4 * self.rows_low, 4 * rows, "four reads per row copied", 4))
        self.put("store.parity_errors", Exact(0, "no damaged RAM"))

    def predict_ring(self):
        entries = len(self.entries)
        pools = [line for line in self.accept if line.startswith("P ")]
        taken = sum(1 for line in pools if line.split(" ")[2] != "-1")
        refused = len(pools) - taken
        payload = self.predictions["engine.payload_bytes"].value
        domain_reset = self.resets or self.memory_resets
        again = self.value("ring.blocks_again")
        base = 262144 + payload + 16 * entries
        held = 63 * self.open_slots
        if self.memory_resets:
            self.put("ring.bytes", Bound(base - held, base + 64 * again,
                                         "clear, payload, entries and blocks again, less rows held by open pages"))
            self.put("ring.blocks_again", Excluded("no bound is given after a memory reset"))
        else:
            self.put("ring.bytes", Bound(base - held, base, "clear, payload and 16 per entry, less rows held by open pages"))
            self.put("ring.blocks_again", Exact(0, "no memory reset"))
        self.put("ring.entries", Exact(entries, "model entries"))
        open_slots = (self.tb["engine_status"] >> 8) & 0x3f
        self.put("ring.discarded", Exact(taken - entries - open_slots, "pages taken less entries and open slots"))
        self.core_bound("ring.stalled")
        self.put("ring.taken", Exact(taken, "P lines with a page"))
        self.put("ring.returned", Exact(taken - open_slots, "entries and discarded pages"))
        self.put("ring.refusals", Exact(refused, "P lines with page -1"))
        self.put("ring.other_generation", Exact(0, "correct operation"))
        self.put("ring.other_epoch", Excluded("no bound is given after a domain reset") if domain_reset
                 else Exact(0, "no domain reset"))

        # next entry and free pages of each ring
        pools = {ring: 1020 for ring in range(RINGS)}
        for line in lines_of(self.case / "config.txt"):
            fields = line.split(" ")
            if fields[0] == "pool":
                pools[int(fields[1])] = int(fields[3])
        published = [0] * RINGS
        for ring, index in self.entries:
            published[ring] += 1
        in_use = [0] * RINGS
        for line in self.accept:
            fields = line.split(" ")
            if fields[0] == "P" and fields[2] != "-1":
                in_use[int(fields[1])] += 1
        for line in self.closes:
            fields = dict(field.split("=") for field in line.split(" ")[1:])
            in_use[int(fields["ring"])] -= 1
        for ring in range(RINGS):
            count = published[ring]
            phase = 1 - (count // 1024) % 2
            self.put(f"ring{ring}.next_entry", Exact(phase << 10 | count % 1024, f"{count} model entries"))
            self.put(f"ring{ring}.free_pages", Exact(pools[ring] - in_use[ring], "pool less pages still open"))

        self.put("consumer.bytes", Bound(16 * entries, None, "16 per entry read", 64))
        self.put("consumer.entries", Exact(entries, "model entries"))
        self.put("consumer.wrong_phase", Exact(0, "correct operation"))
        self.core_bound("consumer.stalled")
        self.put("consumer.returned", Exact(entries, "entries read"))
        self.put("consumer.out_of_order", Exact(0, "correct operation"))

    def predict_memory(self):
        # entry blocks per controller, a new block whenever a ring's entry leaves the block of the one before
        entries = len(self.entries)
        entry_blocks = [0, 0]
        entries_on = [0, 0]
        last = {}
        for ring, index in self.entries:
            block = index // 4
            controller = ((block >> 3) & 1) ^ ((block >> 6) & 1)
            entries_on[controller] += 1
            if last.get(ring) != block:
                entry_blocks[controller] += 1
            last[ring] = block
        again = self.value("ring.blocks_again")
        consumer_blocks = self.value("consumer.bytes") // 64
        host = [self.tb["host_blocks0"], self.tb["host_blocks1"]]
        low = 4096 + self.rows_low + sum(entry_blocks) + again + consumer_blocks + sum(host)
        high = 4096 + self.rows + entries + again + consumer_blocks + sum(host)
        self.put("fabric.commands", Bound(low, high, "clear, rows, entry blocks, consumer and host reads"))
        self.put("fabric.bytes", Exact(64 * self.value("fabric.commands"), "64 per command"))
        self.put("fabric.writes_lost", Excluded("no bound is given after a memory reset") if self.memory_resets
                 else Exact(0, "no memory reset"))
        self.core_bound("fabric.stalled")

        for c in range(2):
            sdram = f"sdram{c}"
            blocks = self.value(f"{sdram}.blocks")
            if self.memory_resets or self.resets:
                self.put(f"{sdram}.blocks", Excluded("a domain reset cuts the count from the traffic"))
            else:
                # every entry block is written and read at least once
                low = 2048 + self.rows_low_on[c] + 2 * entry_blocks[c] + host[c]
                high = (2048 + self.rows_on[c] + self.rows_unknown + entries_on[c] + again +
                        consumer_blocks - entry_blocks[1 - c] + host[c])
                self.put(f"{sdram}.blocks", Bound(low, high, "interleave of clear, rows, entries and reads"))
            self.put(f"{sdram}.bytes", Exact(64 * blocks, "64 per block"))
            self.put(f"{sdram}.partial", Excluded("no bound is given after a reset of the writer")
                     if self.memory_resets or self.resets else Exact(0, "no reset of the writer"))
            first, last_cycle = self.stamp(f"{sdram}.stalled", f"mem{c}")
            self.put(f"{sdram}.stalled", Bound(0, last_cycle, "at most the cycles since initialization")
                     if blocks else Exact(0, "no access"))
            self.put(f"{sdram}.busy", Exact(16 * blocks, "16 per block"))
            first, last_cycle = self.stamp(f"{sdram}.refreshes", f"mem{c}")
            self.put(f"{sdram}.refreshes", Bound(8 + max(first - COPY_AGE, 0) // REFRESH_INTERVAL - 3,
                                                 8 + last_cycle // REFRESH_INTERVAL, "refresh interval"))
            self.put(f"{sdram}.row_hits", Bound(0, blocks, "at most the blocks"))
            self.put(f"{sdram}.row_misses", Exact(blocks - self.value(f"{sdram}.row_hits"), "blocks less row hits"))
        if not (self.memory_resets or self.resets):
            total = self.value("sdram0.blocks") + self.value("sdram1.blocks")
            if total != self.value("fabric.commands"):
                self.put("fabric.commands", Exact(total, "the controllers' blocks since power-on"))

    def predict_trace_and_host(self):
        records = len(self.trace)
        captured = self.value("trace.records")
        self.put("trace.records", Bound(0, records, "model records"))
        self.put("trace.not_captured", Exact(records - captured, "model records less records written"))
        self.put("trace.bytes", Exact(9 * captured, "9 per record written"))
        self.put("trace.stalled", Exact(0, "no ready on the trace output"))

        # the stream figures are taken after the high-word read of the same counter
        for name, index, extra in (("bytes", 0, 3), ("commands", 1, 1), ("dropped", 2, 0)):
            sent = self.stamp(f"host.{name}", "usb")[index] - extra
            if self.usb_resets:
                self.put(f"host.{name}", Bound(0, sent, "bytes taken, a USB reset drops a command uncounted"))
            else:
                self.put(f"host.{name}", Exact(sent, "byte stream taken from the host"))
        if self.tb["host_full"]:
            self.put("host.stalled", Bound(0, self.stamp("host.stalled", "power")[0], "at most the core cycles"))
        elif self.results.get("scenario", "").startswith("trace_"):
            # a readback sends commands in bursts, so replies wait for the slower usb side
            self.put("host.stalled", Bound(0, self.stamp("host.stalled", "power")[0],
                                           "at most the core cycles, commands sent in bursts"))
        else:
            self.put("host.stalled", Exact(0, "the host always reads"))


# how far a value lies outside its prediction, negative below it, 0 inside
def deviation(prediction, value):
    if prediction.holds(value):
        return 0
    if isinstance(prediction, Exact):
        return value - prediction.value
    if isinstance(prediction, Bound):
        if value < prediction.low:
            return value - prediction.low
        if prediction.high is not None and value > prediction.high:
            return value - prediction.high
        # inside the range but off its step
        return value % prediction.step or prediction.step
    raise CounterError(f"no deviation for {prediction.text()}")


# a listed miss passes only while it misses on the listed side by at most its figure and tolerance
def judge_miss(prediction, value, listed):
    figure, tolerance, _ = listed
    off = deviation(prediction, value)
    if off == 0:
        return f"holds its prediction {prediction.text()} but is listed as a miss of {figure:+d}; take it off the list"
    if (off > 0) != (figure > 0) or abs(off) > abs(figure) + tolerance:
        return f"misses by {off:+d}, worse than its listed {figure:+d} within {tolerance}"
    return None


def read_misses(path, name):
    misses = {}
    if not path.is_file():
        raise CounterError(f"{path} is missing")
    for line in lines_of(path):
        fields = line.split(" ", 4)
        try:
            if len(fields) != 5:
                raise ValueError
            figure, tolerance = int(fields[2]), int(fields[3])
            if figure == 0 or tolerance < 0:
                raise ValueError
        except ValueError:
            raise CounterError(f"{path.name}: cannot parse '{line}'")
        if fields[0] == name:
            misses[fields[1]] = (figure, tolerance, fields[4])
    return misses


def check(case, run, work, model):
    case, run, work = Path(case), Path(run), Path(work)
    try:
        state = Run(case, run, work, model)
        state.predict()
        misses = read_misses(Path(__file__).with_name("counter_misses.txt"), run.name)
    except (CounterError, OSError, ValueError, KeyError, IndexError) as problem:
        return f"counters cannot be checked: {problem}"

    rows = []
    failures = []
    for name, addr in list(COUNTERS.items()) + list(REGISTERS.items()):
        value = state.values[addr] if name in COUNTERS else state.registers[addr]
        prediction = state.predictions.get(name)
        if prediction is None:
            failures.append(f"{name} has no prediction")
            verdict = "MISSING"
        elif name in misses:
            problem = judge_miss(prediction, value, misses[name])
            verdict = "LISTED" if problem else "listed miss"
            if problem:
                failures.append(f"listed {name} read {value}, {problem}")
        elif prediction.holds(value):
            verdict = "excluded" if isinstance(prediction, Excluded) else "ok"
        else:
            verdict = "MISMATCH"
            failures.append(f"{name} read {value}, predicted {prediction.text()}")
        rows.append(f"{name:26} 0x{addr:04x} {value:>12} {verdict:12} "
                    f"{prediction.text() if prediction else '-'}")
    for name in misses:
        if name not in COUNTERS and name not in REGISTERS:
            failures.append(f"listed miss {name} is no counter of the register map")
    (run / "counters_check.txt").write_text(
        f"{'counter':26} {'address':6} {'value':>12} {'verdict':12} prediction\n" + "\n".join(rows) + "\n")
    if failures:
        return f"counters: {len(failures)} outside prediction: " + "; ".join(failures)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("run")
    parser.add_argument("--model", default="build/model/fs_model")
    args = parser.parse_args()
    problem = check(args.case, args.run, Path(args.run) / "compare", args.model)
    print(f"FAIL {problem}" if problem else "PASS counters")
    return 1 if problem else 0


if __name__ == "__main__":
    sys.exit(main())

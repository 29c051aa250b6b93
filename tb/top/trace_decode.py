#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

DEPTH = 3072
RECORD_BYTES = 9

# trace record, lowest bit and width of each field
FIELDS = (
    ("kind", 0, 3),
    ("reason", 3, 4),
    ("flag", 7, 1),
    ("port", 8, 2),
    ("flow", 10, 11),
    ("ring", 21, 4),
    ("page", 25, 14),
    ("offset", 39, 13),
    ("length", 52, 11),
    ("slot", 63, 5),
    ("class", 68, 4),
)
FIELD_NAMES = tuple(name for name, _, _ in FIELDS)
FIELD_LOW = {name: low for name, low, _ in FIELDS}
KINDS = {0: "MERGE", 1: "HOLD", 2: "DROP", 3: "FLUSH", 4: "EVICT", 5: "COMPLETE", 7: "MARK"}

# trace window, offsets 0x000 to 0x034 in steps of 4
REGISTERS = ("control", "mask_low", "mask_middle", "mask_high", "match_low", "match_middle", "match_high",
             "post", "position", "read_index", "record_low", "record_middle", "record_high", "depth")
COUNTERS = ("bytes", "records", "not_captured", "stalls")


class Failure(Exception):
    pass


def decode(value):
    return {name: (value >> low) & ((1 << width) - 1) for name, low, width in FIELDS}


def encode(fields):
    value = 0
    for name, low, width in FIELDS:
        if not 0 <= fields[name] < 1 << width:
            raise Failure(f"{name}={fields[name]} does not fit in {width} bits")
        value |= fields[name] << low
    return value


def describe(value):
    fields = decode(value)
    kind = KINDS.get(fields["kind"], str(fields["kind"]))
    return f"{value:018x} {kind} " + " ".join(f"{name}={fields[name]}" for name in FIELD_NAMES[1:])


def record_from_words(words):
    return words[0] | words[1] << 32 | (words[2] & 0xFF) << 64


def status_bits(word):
    return {"armed": word & 1, "triggered": word >> 1 & 1, "done": word >> 2 & 1, "wrapped": word >> 3 & 1}


def position(word):
    return word & 0xFFF, word >> 16 & 0xFFF


# model trace lines: the record in hex, then every field by name
def model_records(lines):
    records = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            fields = dict(word.split("=", 1) for word in words[1:])
            fields = {name: int(fields[name]) for name in FIELD_NAMES}
            value = encode(fields)
            raw = int(words[0], 16)
        except (ValueError, KeyError, IndexError, Failure) as problem:
            raise Failure(f"model trace line {number} does not parse ({problem}): {line}")
        if raw != value:
            raise Failure(f"model trace line {number} holds {raw:018x} but its fields give {value:018x}")
        records.append(value)
    return records


def parse_words(text, count, what):
    words = text.split()
    if len(words) != count:
        raise Failure(f"{what}: {len(words)} words where {count} were expected")
    return [int(word, 16) for word in words]


def read_capture(path):
    if not path.is_file():
        raise Failure(f"{path.name} is missing")
    capture = {"records": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, rest = line.partition(" ")
        where = f"{path.name} line {number}"
        try:
            if key == "label":
                capture["label"] = rest
            elif key in ("arm", "stop"):
                capture[key] = int(rest)
            elif key == "record_in_cycle":
                capture["record_at_arm"], capture["record_at_stop"] = (int(word) for word in rest.split())
            elif key == "program":
                mask, match, post = rest.split()
                capture["mask"], capture["match"], capture["post"] = int(mask, 16), int(match, 16), int(post)
            elif key in ("before", "after"):
                capture[key] = dict(zip(REGISTERS, parse_words(rest, len(REGISTERS), where)))
            elif key == "counters":
                values = [int(word) for word in rest.split()]
                if len(values) != len(COUNTERS):
                    raise ValueError("four counters expected")
                capture["counters"] = dict(zip(COUNTERS, values))
            elif key == "record":
                index, *words = rest.split()
                capture["records"][int(index)] = record_from_words(parse_words(" ".join(words), 3, where))
            else:
                raise ValueError(f"unknown line '{key}'")
        except ValueError as problem:
            raise Failure(f"{where} does not parse: {problem}")
    for key in ("label", "arm", "stop", "record_at_arm", "mask", "before", "counters", "after"):
        if key not in capture:
            raise Failure(f"{path.name} has no {key} line")
    if capture["arm"] < 0:
        raise Failure(f"{path.name}: no arm write was seen for this capture")
    if sorted(capture["records"]) != list(range(DEPTH)):
        raise Failure(f"{path.name} holds {len(capture['records'])} of the {DEPTH} buffer entries")
    return capture


# the window that the rule gives from the arm point to the stop point or the
# end of the sequence
def expected_window(records, arm, mask, match, post, stop):
    limit = stop if stop >= 0 else len(records)
    trigger = next((i for i in range(arm, limit) if (records[i] ^ match) & mask == 0), None)
    counted = trigger is not None and trigger + post < limit
    end = trigger + post if counted else limit - 1
    done = counted or stop >= 0
    count = end - arm + 1
    return {
        "trigger": trigger,
        "end": end,
        "count": count,
        "counted": counted,
        "first": max(arm, end - DEPTH + 1),
        "status": {"armed": int(not done and trigger is None), "triggered": int(trigger is not None),
                   "done": int(done), "wrapped": int(count >= DEPTH)},
        "write": count % DEPTH,
        "trigger_index": None if trigger is None else (trigger - arm) % DEPTH,
    }


def buffer_order(write, wrapped):
    return [(write + k) % DEPTH for k in range(DEPTH)] if wrapped else list(range(write))


def compare_capture(capture, records, written_before):
    problems = []
    window = expected_window(records, capture["arm"], capture["mask"], capture["match"], capture["post"],
                             capture["stop"])
    before, after = capture["before"], capture["after"]

    settings = {"mask": before["mask_low"] | before["mask_middle"] << 32 | (before["mask_high"] & 0xFF) << 64,
                "match": before["match_low"] | before["match_middle"] << 32 | (before["match_high"] & 0xFF) << 64,
                "post": before["post"] & 0xFFF}
    for name, value in settings.items():
        if value != capture[name]:
            problems.append(f"{name} reads {value:x} where {capture[name]:x} was written")
    if before["depth"] != DEPTH:
        problems.append(f"depth reads {before['depth']} where {DEPTH} is specified")

    status = status_bits(before["control"])
    if status != window["status"]:
        problems.append(f"status {status} where the rule gives {window['status']}")
    write, trigger_index = position(before["position"])
    if write != window["write"]:
        problems.append(f"write index {write} where the rule gives {window['write']}")
    if window["trigger_index"] is not None and trigger_index != window["trigger_index"]:
        problems.append(f"trigger index {trigger_index} where the rule gives {window['trigger_index']}")
    if (after["control"], after["position"]) != (before["control"], before["position"]):
        problems.append("status or indices changed during the readback")

    counters = capture["counters"]
    written = written_before + window["count"]
    if counters["records"] != written or counters["bytes"] != RECORD_BYTES * written or counters["stalls"] != 0:
        problems.append(f"counters {counters} after {written} records written")

    expected = records[window["first"]:window["end"] + 1]
    got = [capture["records"][index] for index in buffer_order(window["write"], window["status"]["wrapped"])]
    wrong = [k for k, (a, b) in enumerate(zip(got, expected)) if a != b]
    if len(got) != len(expected):
        problems.append(f"{len(got)} records in the buffer order where the window holds {len(expected)}")
    if wrong:
        k = wrong[0]
        fields = [name for name in FIELD_NAMES if decode(got[k])[name] != decode(expected[k])[name]]
        problems.append(f"{len(wrong)} records differ, first at window position {k} (model record "
                        f"{window['first'] + k}) in {', '.join(fields)}\n  unit:  {describe(got[k])}\n"
                        f"  model: {describe(expected[k])}")
    return problems, window


# what each capture must show, so that a run cannot pass without it
def coverage(label, capture, window, number):
    trigger, status, arm = window["trigger"], window["status"], capture["arm"]
    late = trigger is not None and trigger > arm and status["done"]
    wanted = {
        "immediate": capture["mask"] == 0 and trigger == arm and status["done"],
        "wrap": late and status["wrapped"],
        "never": trigger is None and status["wrapped"] and capture["stop"] < 0,
        "rearm": number > 0 and arm > 0,
        "nopost": late and capture["post"] == 0,
        "overwrite": late and window["counted"] and trigger < window["first"],
        "stop": capture["stop"] > arm and not window["counted"],
    }
    for name, low, width in FIELDS:
        wanted[name] = late and capture["mask"] == ((1 << width) - 1) << low
    gaps = [word for word in label.split() if not wanted.get(word, False)]
    if gaps or not label:
        return f"the capture does not show {', '.join(gaps) or 'anything'}: status {status}, trigger {trigger}, " \
               f"arm {arm}"
    return None


# faults planted in a copy of a good readback, each of which must fail
def plant_faults(capture, window):
    faults = []
    order = buffer_order(window["write"], window["status"]["wrapped"])
    buffer = capture["records"]

    def copy(**changes):
        return dict(capture, records=dict(buffer), **changes)

    if order:
        middle = order[len(order) // 2]
        broken = copy()
        broken["records"][middle] ^= 1 << FIELD_LOW["ring"]
        faults.append(("one field flipped", broken))
    pairs = [k for k in range(len(order) - 1) if buffer[order[k]] != buffer[order[k + 1]]]
    if pairs:
        k = pairs[len(pairs) // 2]
        broken = copy()
        broken["records"][order[k]], broken["records"][order[k + 1]] = buffer[order[k + 1]], buffer[order[k]]
        faults.append(("two records swapped", broken))
        broken = copy()
        for j in range(k, len(order) - 1):
            broken["records"][order[j]] = buffer[order[j + 1]]
        faults.append(("a record lost", broken))
    if window["trigger"] is not None:
        write, trigger_index = position(capture["before"]["position"])
        moved = write | ((trigger_index + 1) % DEPTH) << 16
        faults.append(("trigger index off by one", copy(before=dict(capture["before"], position=moved),
                                                        after=dict(capture["after"], position=moved))))
    if window["counted"]:
        faults.append(("post-trigger count off by one", copy(post=capture["post"] + 1)))
    return faults


def check_run(run, model_trace):
    records = model_records([line for line in model_trace.read_text().splitlines() if not line.startswith("#")])
    unit_path = run / "trace_unit.txt"
    if not unit_path.is_file():
        raise Failure("trace_unit.txt is missing")
    unit = {}
    for line in unit_path.read_text().splitlines():
        key, _, rest = line.partition(" ")
        unit[key] = rest
    try:
        captures = int(unit["captures"])
        offered = int(unit["offered"])
        arms = int(unit["arms"])
        core_resets = int(unit["core_resets"])
        end_counters = dict(zip(COUNTERS, (int(word) for word in unit["counters"].split())))
    except (KeyError, ValueError) as problem:
        raise Failure(f"trace_unit.txt does not parse: {problem!r}")
    if core_resets:
        raise Failure("a core reset clears the trace unit, so a trace run must have none")
    if offered != len(records):
        raise Failure(f"the unit was offered {offered} records where the model has {len(records)}")
    if arms != captures:
        raise Failure(f"{arms} arm writes seen for {captures} captures")

    written = 0
    planted = 0
    edge_records = 0
    for number in range(captures):
        capture = read_capture(run / f"trace_capture{number}.txt")
        problems, window = compare_capture(capture, records, written)
        gap = coverage(capture["label"], capture, window, number)
        if gap:
            problems.append(gap)
        if problems:
            raise Failure(f"capture {number} ({capture['label']}): " + "; ".join(problems))
        for name, broken in plant_faults(capture, window):
            if not compare_capture(broken, records, written)[0]:
                raise Failure(f"capture {number}: the check passes with {name}")
            planted += 1
        written += window["count"]
        edge_records += capture["record_at_arm"] + capture["record_at_stop"]

    if end_counters != {"bytes": RECORD_BYTES * written, "records": written, "not_captured": len(records) - written,
                        "stalls": 0}:
        raise Failure(f"counters at the end {end_counters} after {written} of {len(records)} records written")
    return f"{captures} trace captures read back and matched, {edge_records} records in an arm or stop cycle, " \
           f"{planted} planted faults caught"


def main():
    parser = argparse.ArgumentParser(description="decode trace unit readbacks and check them against the model")
    parser.add_argument("run", help="run directory with trace_unit.txt and trace_capture<N>.txt")
    parser.add_argument("model_trace", help="the model's trace.txt for the same run")
    parser.add_argument("--dump", type=int, metavar="N", help="print capture N decoded in buffer order")
    args = parser.parse_args()
    try:
        if args.dump is not None:
            capture = read_capture(Path(args.run) / f"trace_capture{args.dump}.txt")
            status = status_bits(capture["before"]["control"])
            write, trigger_index = position(capture["before"]["position"])
            print(f"status {status} write index {write} trigger index {trigger_index}")
            for index in buffer_order(write, status["wrapped"]):
                print(f"{index:4d} {describe(capture['records'][index])}")
            return 0
        print("PASS " + check_run(Path(args.run), Path(args.model_trace)))
    except (Failure, OSError) as failure:
        print(f"FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

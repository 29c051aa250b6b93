#!/usr/bin/env python3
"""Crossing table of the timing chapter from a sign-off's crossings.txt."""
import argparse
import re
import sys

# instance indices folded into the chapter's row names
FOLDS = [
    (re.compile(r"^g_port\[\d+\]"), "g_port[p]"),
    (re.compile(r"(u_fabric\.g_ctrl\[)\d+(\]\.g_port\[)\d+\]"), r"\1c\2r]"),
    (re.compile(r"(u_fabric\.g_ctrl\[)\d+\]"), r"\1c]"),
    (re.compile(r"g_domain\[\d+\]"), "g_domain[d]"),
    (re.compile(r"rgmii_rxc\[\d+\]"), "rgmii_rxc[p]"),
]


def fold(text):
    parts = []
    for part in text.split(" + "):
        for pattern, replacement in FOLDS:
            part = pattern.sub(replacement, part)
        if part not in parts:
            parts.append(part)
    return " + ".join(parts)


WORDS = ("-", "async", "in ram", "no path")


def number(text):
    if text in WORDS:
        return None
    try:
        return float(text)
    except ValueError:
        sys.exit(f"crossing_table: unreadable figure '{text}'")


def read(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("from "))
    except StopIteration:
        sys.exit(f"crossing_table: no crossing header in {path}")
    header = lines[start]
    names = ["from", "to", "instance", "kind", "endpoints", "delay ns", "skew ns", "bound ns"]
    columns = [header.index(name) for name in names]
    rows = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        cells = [line[a:b].strip() for a, b in zip(columns, columns[1:] + [None])]
        last = cells[-1].split()
        if len(last) < 2:
            sys.exit(f"crossing_table: unparsed line: {line}")
        cells[-1] = " ".join(last[:-1])
        verdict = last[-1]
        if verdict not in ("ok", "FAIL"):
            sys.exit(f"crossing_table: unparsed line: {line}")
        rows.append(cells + [verdict])
    summary = next((line for line in lines if re.match(r"^\d+ crossings, \d+ failing$", line)), None)
    if summary is None:
        sys.exit(f"crossing_table: no summary line in {path}")
    if int(summary.split()[0]) != len(rows):
        sys.exit(f"crossing_table: {len(rows)} rows read against '{summary}'")
    return rows, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("crossings", help="crossings.txt of flow/signoff.sh")
    args = parser.parse_args()
    rows, summary = read(args.crossings)

    groups = {}
    for source, destination, instance, kind, bits, delay, skew, bound, verdict in rows:
        key = (fold(source), fold(destination), fold(instance), kind)
        entry = groups.setdefault(key, {"bits": bits, "delay": None, "skew": None, "bound": bound, "fail": False})
        entry["bits"] = str(max(int(entry["bits"]), int(bits)))
        entry["fail"] |= verdict == "FAIL"
        for field, text in (("delay", delay), ("skew", skew)):
            value = number(text)
            if value is not None and (entry[field] is None or value > entry[field]):
                entry[field] = value

    table = []
    for (source, destination, instance, kind), entry in sorted(groups.items()):
        bound = entry["bound"] if entry["bound"] != "-" else ("none" if kind == "reset" else "-")
        if entry["delay"] is None:
            routed = "-"
        elif entry["skew"] is not None:
            routed = f"{entry['delay']:.2f} / {entry['skew']:.2f}"
        else:
            routed = f"{entry['delay']:.2f}"
        if entry["fail"]:
            routed += " FAIL"
        bits = entry["bits"] if kind != "fifo data" else "-"
        table.append((source, destination, instance, kind, bits, bound, routed))

    header = ("From", "To", "Instance", "Kind", "Bits", "Bound (ns)", "Routed (ns)")
    widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)
    print(f"\n{len(table)} rows from {summary}", file=sys.stderr)


if __name__ == "__main__":
    main()

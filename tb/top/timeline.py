#!/usr/bin/env python3
import argparse
import bisect
import sys
from collections import defaultdict
from pathlib import Path

PAGE_BLOCK = 0x4_0000 >> 6
KINDS = {3: "FLUSH", 4: "EVICT", 5: "COMPLETE"}
REASONS = {0: "complete", 1: "cross", 2: "fin", 3: "rst", 4: "syn", 5: "idle", 6: "evict slot", 7: "evict flow"}
PORTS = 4


class Failure(Exception):
    pass


def read_latency(run):
    path = run / "latency.txt"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    pages = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 9:
            raise Failure(f"latency.txt line {number}: cannot parse '{line}'")
        ring, page, index, port, frame = map(int, fields[:5])
        pin, entry, publish = map(float, fields[5:8])
        pages.append(dict(ring=ring, page=page, index=index, port=port, frame=frame, pin=pin, entry=entry,
                          publish=publish, counted=fields[8] == "counted"))
    return pages


def choose(pages, args):
    counted = sorted((p for p in pages if p["counted"]), key=lambda p: p["entry"] - p["pin"], reverse=True)
    if args.page:
        ring, page = args.page
        matches = [p for p in counted if p["ring"] == ring and p["page"] == page]
        if not matches:
            raise Failure(f"page {page} of ring {ring} has no counted latency in this run")
        return matches[0]
    if not counted:
        raise Failure("no counted page in this run")
    if not 1 <= args.rank <= len(counted):
        raise Failure(f"rank {args.rank} is outside 1 to {len(counted)}")
    return counted[args.rank - 1]


def read_timeline(run, start, end):
    path = run / "timeline.txt"
    if not path.is_file():
        raise Failure(f"{path} is missing, run the case with +timeline")
    events = defaultdict(list)
    samples = []
    pending = 0
    with path.open() as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) < 2:
                raise Failure(f"timeline.txt line {number}: cannot parse '{line.strip()}'")
            time = float(fields[0])

            # pages the dma took a close record for and has not yet published
            if fields[1] == "dclose" and fields[6] == "1" or fields[1] == "publish":
                pending += 1 if fields[1] == "dclose" else -1
                events["pending"].append((time, pending))
            if time < start:
                continue
            # lines are written in time order up to a receive clock cycle
            if time > end + 1000.0:
                break
            if fields[1] == "sample":
                sample = {"time": time}
                for item in fields[2:]:
                    name, value = item.split("=")
                    if "/" in value:
                        used, edges = value.split("/")
                        sample[name], sample[name + "_edges"] = int(used), int(edges)
                    else:
                        sample[name] = int(value)
                samples.append(sample)
            else:
                events[fields[1]].append((time, *map(int, fields[2:-1]), float(fields[-1])
                                          if fields[1] == "publish" else int(fields[-1])))
    return events, samples


def us(time):
    return f"{time / 1000.0:10.3f}"


def first(items, test, after=float("-inf"), before=float("inf")):
    for item in items:
        if after <= item[0] <= before and test(item):
            return item
    return None


def last(items, test, after=float("-inf"), before=float("inf")):
    found = None
    for item in items:
        if item[0] > before:
            break
        if item[0] >= after and test(item):
            found = item
    return found


# the ack of an issue is the next ack of its tag and epoch
def acked(events, issue):
    if "ack_index" not in events:
        index = defaultdict(list)
        for ack in events["ack"]:
            index[(ack[1], ack[2])].append(ack[0])
        events["ack_index"] = index
    times = events["ack_index"].get((issue[1], issue[3]), [])
    position = bisect.bisect_left(times, issue[0])
    return times[position] if position < len(times) else None


def page_steps(events, ring, page, before):
    close = last(events["dclose"], lambda e: e[1] == ring and e[2] == page, before=before)
    if close is None:
        return None
    _, _, _, slot, gen, publish, extents = close
    decision = last(events["close"], lambda e: e[1] == ring and e[2] == page, before=close[0])
    release = first(events["release"], lambda e: e[1] == slot and e[2] == gen, after=close[0] - 1.0)
    rows = [r for r in events["row"] if r[2] == slot and r[0] <= (release[0] if release else before)]
    ext = last(events["ext"], lambda e: e[2] == page and e[3] == slot and e[4] == gen,
               before=release[0] if release else before)
    low, high = PAGE_BLOCK + page * 64, PAGE_BLOCK + page * 64 + 63
    issues = [i for i in events["issue"] if low <= i[2] <= high and i[0] <= before]
    acks = [acked(events, i) for i in issues]
    return dict(ring=ring, page=page, slot=slot, gen=gen, publish=publish, extents=extents,
                decision=decision, dclose=close, release=release, ext=ext,
                last_row=rows[-1] if rows else None, issues=issues, acks=acks)


def interval(samples, start, end):
    inside = [s for s in samples if start <= s["time"] <= end]
    if len(inside) < 2:
        return None
    a, b = inside[0], inside[-1]
    cycles = max(b["cycles"] - a["cycles"], 1)

    def share(name):
        return (b[name] - a[name]) / cycles

    def mean_max(name):
        values = [s[name] for s in inside]
        return sum(values) / len(values), max(values)

    stats = dict(span=(a["time"], b["time"]), cycles=cycles)
    stats["engine_stall"] = share("engine_stall")
    stats["close_blocked"] = share("close_blocked")
    stats["fabric_busy"] = share("fabric_busy")
    stats["fabric_wait"] = share("fabric_wait")
    blocks, payload = b["blocks"] - a["blocks"], b["payload"] - a["payload"]
    stats["blocks"], stats["payload"] = blocks, payload
    stats["ratio"] = 64.0 * blocks / payload if payload else float("nan")
    stats["chunks"] = mean_max("chunks")
    for port in range(PORTS):
        for name in ("gen_wait", "turn_wait", "starved"):
            stats[f"{name}{port}"] = share(f"{name}{port}")
        for name in ("bridge_frames", "bridge_words", "staging"):
            stats[f"{name}{port}"] = mean_max(f"{name}{port}")
    for memory in ("sdram_a", "sdram_b"):
        edges = max(b[memory + "_edges"] - a[memory + "_edges"], 1)
        stats[memory] = 8.0 * (b[memory] - a[memory]) / edges
    return stats


def step_line(time, origin, text):
    if time is None:
        return f"{'':>10}  {'':>9}  {text} (not seen)"
    return f"{us(time)}  {(time - origin) / 1000.0:+9.3f}  {text}"


def print_page(chosen, events, samples, show_chunks, out):
    ring, page, port, frame = chosen["ring"], chosen["page"], chosen["port"], chosen["frame"]
    pin, entry, publish = chosen["pin"], chosen["entry"], chosen["publish"]
    steps = page_steps(events, ring, page, publish)
    if steps is None:
        raise Failure(f"no close record of page {page} of ring {ring} in the timeline")
    decision = steps["decision"]
    kind = f"{KINDS.get(decision[4], decision[4])} {REASONS.get(decision[5], decision[5])}" if decision else "?"
    print(f"page {page} of ring {ring}, entry {chosen['index']}, slot {steps['slot']} generation {steps['gen']}, "
          f"closed by {kind} on frame {frame} of port {port}", file=out)
    print(f"latency {(entry - pin) / 1000.0:.3f} us to the entry write, {(publish - pin) / 1000.0:.3f} us to "
          f"publish_valid", file=out)
    print(file=out)
    print(f"{'time (us)':>10}  {'from pin':>9}  step", file=out)

    def event(name, test):
        found = first(events[name], test, after=pin - 1000.0)
        return found[0] if found else None

    lines = [(pin, "last byte at the pin")]
    lines.append((event("commit", lambda e: e[1] == port and e[2] == frame), "bridge commit"))
    lines.append((event("rstart", lambda e: e[1] == port and e[2] == frame), "parser read start"))
    lines.append((event("rend", lambda e: e[1] == port and e[2] == frame), "parser read end"))
    lines.append((event("accept", lambda e: e[1] == port and e[2] == frame), "engine accept"))
    lines.append((decision[0] if decision else None, f"decision ({kind})"))
    if steps["ext"]:
        ext = steps["ext"]
        mover = ext[1]
        done = first(events["cmpl"], lambda c: c[1] == page and c[2] == steps["slot"] and c[4] == ext[5],
                     after=ext[0])
        rows = [r for r in events["row"] if r[1] == mover and r[2] == steps["slot"] and
                ext[0] <= r[0] <= (done[0] if done else publish)]
        lines.append((ext[0], f"last extent loaded by mover {mover} (offset {ext[5]}, {ext[6]} bytes)"))
        if rows:
            lines.append((rows[0][0], f"mover {mover} first row {rows[0][3]} ({rows[0][4]} bytes)"))
            lines.append((rows[-1][0], f"mover {mover} last row {rows[-1][3]} ({rows[-1][4]} bytes), "
                                       f"{len(rows)} rows"))
        lines.append((done[0] if done else None, "completion taken by the dma"))
    lines.append((steps["dclose"][0], "close record taken by the dma"))
    lines.append((steps["release"][0] if steps["release"] else None, "buffer release"))
    late = [(i, a) for i, a in zip(steps["issues"], steps["acks"]) if i[0] >= pin]
    early = len(steps["issues"]) - len(late)
    if late:
        lines.append((late[0][0][0], f"first chunk issued after the pin ({early} chunks before it)"))
        if show_chunks:
            for issue, ack in late:
                lines.append((issue[0], f"  row {issue[2] - PAGE_BLOCK - page * 64:2d} issued, tag {issue[1]}"))
                lines.append((ack, f"  row {issue[2] - PAGE_BLOCK - page * 64:2d} acknowledged"))
        lines.append((max(i[0] for i, _ in late), f"last chunk issued ({len(late)} after the pin)"))
        acks = [a for _, a in late]
        lines.append((None if None in acks else max(acks), "last chunk acknowledged"))
    block = (ring * 16384 + chosen["index"] * 16) >> 6
    entry_issue = last(events["issue"], lambda i: i[2] == block, before=entry)
    if entry_issue:
        lines.append((entry_issue[0], f"entry chunk issued, tag {entry_issue[1]}"))
    lines.append((entry, "entry written at the sdram pins"))
    lines.append((acked(events, entry_issue) if entry_issue else None, "entry chunk acknowledged"))
    lines.append((publish, "publish_valid"))
    for time, text in sorted(lines, key=lambda l: (l[0] is None, l[0] or 0.0)):
        print(step_line(time, pin, text), file=out)

    # pages closed ahead of it in its ring that were not finished at the pin.
    # a discarded page is finished once released with its chunks acknowledged
    print(file=out)
    older = []
    for close in events["dclose"]:
        if close[1] != ring or close[0] >= steps["dclose"][0] or close[2] == page:
            continue
        published = first(events["publish"], lambda p: p[1] == ring and p[3] == close[2], after=close[0])
        other = page_steps(events, ring, close[2], published[0] if published else publish)
        last_ack = max((a for a in other["acks"] if a), default=None)
        if other["publish"]:
            finished = published[0] if published else None
        else:
            finished = max(other["release"][0], last_ack or 0.0) if other["release"] else None
        if finished is None or finished > pin:
            older.append((other, published, last_ack))
    if older:
        print(f"pages closed ahead of it in ring {ring} and not finished at the pin:", file=out)
        print(f"{'page':>6} {'slot':>4} {'decision':>10} {'last row':>10} {'release':>10} {'last ack':>10} "
              f"{'entry':>10}  longest step", file=out)
    for other, published, last_ack in older[-12:]:
        times = [("decision", other["decision"][0] if other["decision"] else None),
                 ("last row", other["last_row"][0] if other["last_row"] else None),
                 ("release", other["release"][0] if other["release"] else None),
                 ("last ack", last_ack),
                 ("entry", published[4] if published else None)]
        known = sorted(((name, t) for name, t in times if t is not None), key=lambda k: k[1])
        gaps = [(b[1] - a[1], f"{a[0]} to {b[0]}") for a, b in zip(known, known[1:])]
        wait = max(gaps) if gaps else (0.0, "")
        note = "" if other["publish"] else " (discarded)"
        print(f"{other['page']:6d} {other['slot']:4d} " + " ".join(f"{(t - pin) / 1000.0:+10.3f}" if t is not None
              else f"{'-':>10}" for _, t in times) + f"  {wait[1]} {wait[0] / 1000.0:.3f} us{note}", file=out)
    if not older:
        print(f"no page closed ahead of it in ring {ring} was unfinished at the pin", file=out)

    # what the whole subsystem was doing meanwhile
    stats = interval(samples, pin, entry)
    print(file=out)
    if stats is None:
        print("no samples between the pin and the entry", file=out)
        return
    print(f"from the pin to the entry ({(stats['span'][1] - stats['span'][0]) / 1000.0:.0f} us of samples):",
          file=out)
    print(f"{'port':>4} {'gen wait':>9} {'turn wait':>9} {'starved':>9} {'bridge frames':>15} "
          f"{'bridge words':>15} {'staging words':>15}", file=out)
    for p in range(PORTS):
        frames, words, staging = stats[f"bridge_frames{p}"], stats[f"bridge_words{p}"], stats[f"staging{p}"]
        print(f"{p:4d} {stats[f'gen_wait{p}']:9.1%} {stats[f'turn_wait{p}']:9.1%} {stats[f'starved{p}']:9.1%} "
              f"{frames[0]:7.1f} {frames[1]:7d} {words[0]:7.0f} {words[1]:7d} {staging[0]:7.0f} {staging[1]:7d}",
              file=out)
    print(f"engine stalled by its room rule {stats['engine_stall']:.1%}, close queue head blocked "
          f"{stats['close_blocked']:.1%}", file=out)
    print(f"chunk buffers in use {stats['chunks'][0]:.1f} mean, {stats['chunks'][1]} most", file=out)
    print(f"fabric write port busy {stats['fabric_busy']:.1%}, refusing {stats['fabric_wait']:.1%}; "
          f"sdram data bus a {stats['sdram_a']:.1%}, b {stats['sdram_b']:.1%}", file=out)
    print(f"{stats['blocks']} blocks ({64 * stats['blocks']} bytes) written for {stats['payload']} payload bytes, "
          f"{stats['ratio']:.2f} bytes per payload byte", file=out)
    pending = [p[1] for p in events["pending"] if pin <= p[0] <= entry]
    if pending:
        print(f"{min(pending)} to {max(pending)} pages between the dma's close record and publication", file=out)
    accepted = [e for e in events["accept"] if pin <= e[0] <= entry]
    closed = [e for e in events["dclose"] if pin <= e[0] <= entry]
    print(f"{len(accepted)} segments accepted and {len(closed)} close records taken by the dma", file=out)
    published = [e for e in events["publish"] if pin <= e[0] <= entry]
    entry_chunks = [i for i in events["issue"] if pin <= i[0] <= entry and i[2] < PAGE_BLOCK]
    print(f"{len(published)} entries of {len(set(e[1] for e in published))} rings published in "
          f"{len(entry_chunks)} entry chunks, one entry every {(entry - pin) / max(len(published), 1) / 1000.0:.2f} us",
          file=out)
    drops = [d for d in events["bdrop"] if pin <= d[0] <= entry]
    if drops:
        print(f"{len(drops)} frames dropped by the bridges, ports "
              f"{sorted(set(d[1] for d in drops))}", file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a run directory of tb/top/run.sh, made with +timeline")
    parser.add_argument("--rank", type=int, default=1, help="the page with the n-th worst latency")
    parser.add_argument("--page", type=int, nargs=2, metavar=("RING", "PAGE"))
    parser.add_argument("--chunks", action="store_true", help="list every chunk issued after the pin")
    args = parser.parse_args()
    run = Path(args.run)
    try:
        chosen = choose(read_latency(run), args)
        lookback = max(300_000.0, 3 * (chosen["entry"] - chosen["pin"]))
        events, samples = read_timeline(run, chosen["pin"] - lookback, chosen["publish"])
        print_page(chosen, events, samples, args.chunks, sys.stdout)
    except Failure as failure:
        print(f"timeline: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

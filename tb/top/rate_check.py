#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

PORTS = 4
MEM_HZ = 125e6

# limits of the rate checks
STEADY_GROWTH = 4 * PORTS
PAYLOAD_FRACTION = 0.98
SHARE_LOW, SHARE_HIGH = 0.4, 0.6


class Failure(Exception):
    pass


def lines(path):
    if not path.is_file():
        raise Failure(f"{path.name} is missing")
    return [line for line in path.read_text().splitlines() if line and not line.startswith("#")]


def read_rate(path):
    counters, ports, extra = {}, {}, {}
    body = lines(path)
    if not body or body[-1] != "end normal":
        raise Failure("rate.txt did not end normally")
    for line in body[:-1]:
        fields = line.split(" ")
        if fields[0] == "counter" and len(fields) == 9:
            counters[fields[1]] = {"first": int(fields[3]), "first_ns": float(fields[4]), "first_cycle": int(fields[5]),
                                   "second": int(fields[6]), "second_ns": float(fields[7]),
                                   "second_cycle": int(fields[8])}
        elif fields[0] == "port" and len(fields) == 10:
            values = [int(v) for v in fields[2:8]]
            ports[int(fields[1])] = {"arrived": (values[0], values[3]), "payload": (values[1], values[4]),
                                     "accepted": (values[2], values[5]),
                                     "ns": (float(fields[8]), float(fields[9]))}
        elif fields[0] in ("host_read", "stall", "backlog_max") and len(fields) >= 2:
            extra[fields[0]] = fields[1:]
        else:
            raise Failure(f"rate.txt: cannot parse '{line}'")
    return counters, ports, extra


def delta(counters, name):
    if name not in counters:
        raise Failure(f"rate.txt has no counter {name}")
    c = counters[name]
    return c["second"] - c["first"], (c["second_ns"] - c["first_ns"]) * 1e-9, c["second_cycle"] - c["first_cycle"]


def read_results(path):
    results = {}
    for line in lines(path):
        name, _, value = line.partition(" ")
        results[name] = value
    return results


def read_expect(path):
    bad = {}
    for line in lines(path):
        fields = line.split(" ")
        if fields[0] == "bad":
            bad[int(fields[1])] = int(fields[2])
    if sorted(bad) != list(range(PORTS)):
        raise Failure("expect.txt does not give the bad frames of every port")
    return bad


def read_pools(path):
    pools = {}
    for line in lines(path):
        fields = line.split(" ")
        if fields[0] == "pool":
            pools[int(fields[1])] = int(fields[3])
    return pools


def accept_lines(path, kind):
    return [line for line in lines(path) if line.startswith(kind + " ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("run")
    parser.add_argument("--checks", required=True)
    parser.add_argument("--pair", help="run of the same traffic whose accept log must differ")
    args = parser.parse_args()
    case, run = Path(args.case), Path(args.run)
    checks = args.checks.split()
    figures = {}
    notes = []
    misses = []
    try:
        unknown = set(checks) - {"steady", "drops", "wrap", "payload", "balance", "hostread", "differ"}
        if unknown:
            raise Failure(f"unknown check {' '.join(sorted(unknown))}")
        results = read_results(run / "results.txt")
        if set(checks) - {"drops", "wrap", "differ"}:
            counters, ports, extra = read_rate(run / "rate.txt")
            if sorted(ports) != list(range(PORTS)):
                raise Failure("rate.txt does not have every port")

        if "drops" in checks:
            bad = read_expect(case / "expect.txt")
            drops = [int(results.get(f"drops_port{port}", "-1")) for port in range(PORTS)]
            for port in range(PORTS):
                if drops[port] != bad[port]:
                    misses.append(f"port {port} dropped {drops[port]} frames where the case injects {bad[port]}")
            figures["drops"] = sum(drops)
            figures["injected"] = sum(bad.values())

        if "wrap" in checks:
            pools = read_pools(case / "config.txt")
            published = {}
            for line in lines(run / "entries.txt"):
                ring = int(line.split(" ", 1)[0])
                published[ring] = published.get(ring, 0) + 1
            short = [ring for ring in range(16) if published.get(ring, 0) <= pools.get(ring, 1020)]
            if short:
                misses.append(f"the pool of ring {short[0]} did not wrap, {published.get(short[0], 0)} entries "
                              f"against {pools.get(short[0], 1020)} pages")
            figures["fewest_entries_per_ring"] = min(published.values())
            figures["entries"] = sum(published.values())

        if "steady" in checks:
            arrived = sum(ports[p]["arrived"][1] - ports[p]["arrived"][0] for p in range(PORTS))
            accepted = sum(ports[p]["accepted"][1] - ports[p]["accepted"][0] for p in range(PORTS))
            seconds = (ports[0]["ns"][1] - ports[0]["ns"][0]) * 1e-9
            if arrived <= 0 or seconds <= 0:
                raise Failure("the rate window is empty")
            engine, _, cycles = delta(counters, "engine_accepted")
            stalls, _, _ = delta(counters, "engine_stalls")
            if engine <= 0:
                raise Failure("the engine accepted no descriptor in the rate window")
            backlog = [sum(ports[p]["arrived"][k] - ports[p]["accepted"][k] for p in range(PORTS)) for k in (0, 1)]
            figures["window_us"] = round(seconds * 1e6, 1)
            if "backlog_max" not in extra:
                raise Failure("rate.txt has no backlog_max line")
            peak = int(extra["backlog_max"][0])
            figures["backlog_frames"] = f"{backlog[0]}/{peak}/{backlog[1]}"
            figures["arrived_mpps"] = round(arrived / seconds / 1e6, 3)
            figures["accepted_mpps"] = round(accepted / seconds / 1e6, 3)
            figures["cycles_per_segment"] = round(cycles / engine, 2)
            figures["engine_stall_cycles"] = stalls
            figures["engine_stall_fraction"] = round(stalls / cycles, 4)
            figures["port_stall_cycles"] = sum(delta(counters, f"port{p}_stalls")[0] for p in range(PORTS))
            figures["overflow_drops"] = sum(counters[f"port{p}_overflow"]["second"] for p in range(PORTS))
            if max(peak, backlog[1]) - backlog[0] > STEADY_GROWTH:
                misses.append(f"frames past the pins but not accepted grew from {backlog[0]} to "
                              f"{max(peak, backlog[1])} in the rate window")

        if "payload" in checks:
            written, seconds, _ = delta(counters, "dma_bytes")
            entries, _, _ = delta(counters, "dma_entries")
            pin_bytes = sum(ports[p]["payload"][1] - ports[p]["payload"][0] for p in range(PORTS))
            pin_seconds = (ports[0]["ns"][1] - ports[0]["ns"][0]) * 1e-9
            memory_gbps = (written - 16 * entries) * 8 / seconds / 1e9
            pin_gbps = pin_bytes * 8 / pin_seconds / 1e9
            figures["payload_memory_gbps"] = round(memory_gbps, 3)
            figures["payload_pins_gbps"] = round(pin_gbps, 3)
            if memory_gbps < PAYLOAD_FRACTION * pin_gbps:
                misses.append(f"payload into memory {memory_gbps:.3f} Gb/s against {pin_gbps:.3f} Gb/s at the "
                              f"pins, below {PAYLOAD_FRACTION}")

        if set(checks) & {"balance", "payload", "hostread"}:
            busy = {}
            for side in ("a", "b"):
                value, seconds, _ = delta(counters, f"{side}_busy")
                stalls, _, _ = delta(counters, f"{side}_stalls")
                blocks, _, _ = delta(counters, f"{side}_blocks")
                busy[side] = value
                figures[f"{side}_busy_fraction"] = round(value / (seconds * MEM_HZ), 4)
                figures[f"{side}_stall_cycles"] = stalls
                figures[f"{side}_blocks"] = blocks
            total = busy["a"] + busy["b"]
            figures["a_busy_share"] = round(busy["a"] / total, 4) if total else 0.0
            if "balance" in checks and not SHARE_LOW <= figures["a_busy_share"] <= SHARE_HIGH:
                misses.append(f"controller A holds {figures['a_busy_share']:.3f} of the busy cycles, outside "
                              f"{SHARE_LOW} to {SHARE_HIGH}")

        if "hostread" in checks:
            if "host_read" not in extra:
                raise Failure("rate.txt has no host_read line")
            if len(extra["host_read"]) != 4:
                raise Failure("rate.txt: the host_read line has no checked block counts")
            count, ns = int(extra["host_read"][0]), float(extra["host_read"][1])
            checked, wrong = int(extra["host_read"][2]), int(extra["host_read"][3])
            figures["host_read_blocks_checked"] = checked
            if wrong:
                misses.append(f"{wrong} of {checked} host read blocks differ from memory")
            if 64 * checked < count:
                misses.append(f"{checked} host read blocks checked against {count // 64} read in the window")
            if count <= 0 or ns <= 0:
                misses.append("no host read was answered in the rate window")
            else:
                figures["host_read_mbyte_s"] = round(count / (ns * 1e-9) / 1e6, 2)
                figures["host_read_gbps"] = round(count * 8 / (ns * 1e-9) / 1e9, 3)

        if "differ" in checks:
            if not args.pair:
                raise Failure("the differ check needs --pair")
            pair = Path(args.pair)
            verdict = (pair / "verdict.txt").read_text() if (pair / "verdict.txt").is_file() else "missing"
            if not verdict.startswith("PASS"):
                misses.append(f"the paired run {pair.name} did not pass: {verdict.strip()[:120]}")
            mine, theirs = accept_lines(run / "accept.txt", "D"), accept_lines(pair / "accept.txt", "D")
            stamps = sum(1 for a, b in zip(mine, theirs) if a.split(" ")[1] != b.split(" ")[1])
            if len(mine) == len(theirs) and stamps == 0 and \
                    accept_lines(run / "accept.txt", "P") == accept_lines(pair / "accept.txt", "P"):
                misses.append(f"the accept log equals that of {pair.name}, so memory timing changed nothing")
            same = [line.split(" ", 2)[2] for line in mine] == [line.split(" ", 2)[2] for line in theirs]
            figures["descriptors"] = len(mine)
            figures["stamps_differing"] = stamps
            figures["descriptor_order_equal"] = int(same)
            notes.append(f"{stamps} of {len(mine)} accept stamps differ from {pair.name}")
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as problem:
        print(f"FAIL cannot check the rate figures: {problem!r}")
        return 1

    (run / "rate_figures.txt").write_text("".join(f"{name} {value}\n" for name, value in figures.items()))
    if misses:
        print("FAIL " + "; ".join(misses))
        return 1
    shown = [f"{name} {figures[name]}" for name in ("accepted_mpps", "cycles_per_segment", "payload_memory_gbps",
                                                    "a_busy_share", "host_read_mbyte_s", "host_read_blocks_checked")
             if name in figures]
    print("PASS " + ", ".join(shown + notes))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

PORTS = 4
LATENCY_LIMIT_US = 30.0


def read_pairs(path):
    values = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            if line and not line.startswith("#"):
                name, _, value = line.partition(" ")
                values[name] = value
    return values


# time each port needs at 1 Gb/s for its frames, preamble and gaps included
def wire_ms(case):
    spans = []
    for port in range(PORTS):
        total = 0
        for line in (case / f"port{port}.txt").read_text().splitlines():
            if line and not line.startswith("#"):
                gap, _, data = line.split(" ", 2)
                total += (len(data) // 2 + 8 + int(gap)) * 8
        spans.append(total / 1e6)
    return spans


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True)
        return head.stdout.strip() + ("+changes" if dirty.stdout.strip() else "")
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def table(header, rows):
    out = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    out += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tb", help="output folder of tb/top/run.sh")
    parser.add_argument("--commit", default=None)
    parser.add_argument("--out")
    args = parser.parse_args()
    tb = Path(args.tb)
    listing = tb / "rate_cases.txt"
    if not listing.is_file():
        print(f"rate_report: {listing} is missing, run tb/top/run.sh rate first", file=sys.stderr)
        return 1
    names = listing.read_text().split()

    failed, missed = [], []
    results_rows, rate_rows, memory_rows, load_rows = [], [], [], []
    for name in names:
        run = tb / name
        verdict = (run / "verdict.txt").read_text().strip() if (run / "verdict.txt").is_file() else "FAIL no verdict"
        results = read_pairs(run / "results.txt")
        figures = read_pairs(run / "rate_figures.txt")
        # a listed miss is neither a pass nor a failure
        if verdict.startswith("PASS"):
            state = "pass"
        elif verdict.startswith("MISS"):
            state = "listed miss"
            missed.append(name)
        else:
            state = "FAIL"
            failed.append(name)
        worst = results.get("latency_worst_us", "none")
        over = "yes" if worst != "none" and float(worst) > LATENCY_LIMIT_US else "no"
        results_rows.append([name, state, results.get("steered", "none"),
                             results.get("published", "none"), worst, results.get("latency_p999_us", "none"), over])
        if "window_us" in figures:
            rate_rows.append([name] + [figures.get(key, "") for key in (
                "window_us", "arrived_mpps", "accepted_mpps", "backlog_frames", "cycles_per_segment",
                "engine_stall_fraction", "payload_memory_gbps", "payload_pins_gbps", "host_read_mbyte_s")])
        if "a_busy_fraction" in figures:
            memory_rows.append([name] + [figures.get(key, "") for key in (
                "a_busy_fraction", "b_busy_fraction", "a_busy_share", "a_stall_cycles", "b_stall_cycles",
                "a_blocks", "b_blocks")])
        case = Path(results["case"]) if "case" in results else None
        if case and (case / "port0.txt").is_file():
            spans = wire_ms(case)
            load_rows.append([name] + [f"{span:.2f}" for span in spans] + [f"{min(spans) / max(spans):.2f}"])
        if state != "pass":
            print(f"{name}: {verdict.splitlines()[0][:200]}", file=sys.stderr)

    text = [f"# Rate runs at {args.commit or commit()}", "",
            table(["Case", "Verdict", "Segments", "Pages", "Worst latency (µs)", "99.9th percentile (µs)",
                   "Above 30 µs"], results_rows), "",
            table(["Case", "Window (µs)", "Arrived (Mpps)", "Accepted (Mpps)", "Backlog start, peak, end (frames)",
                   "Cycles per segment", "Engine stalled", "Payload to memory (Gb/s)", "Payload at pins (Gb/s)",
                   "Host reads (MB/s)"], rate_rows), "",
            table(["Case", "A busy", "B busy", "A share", "A stalls", "B stalls", "A blocks", "B blocks"],
                  memory_rows), "",
            table(["Case", "Port 0 (ms)", "Port 1 (ms)", "Port 2 (ms)", "Port 3 (ms)", "Shortest / longest"],
                  load_rows), "",
            f"{len(names) - len(failed) - len(missed)} of {len(names)} runs passed" +
            (f", listed misses: {' '.join(missed)}" if missed else "") +
            (f", failed: {' '.join(failed)}" if failed else "")]
    report = "\n".join(text) + "\n"
    if args.out:
        Path(args.out).write_text(report)
    print(report, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

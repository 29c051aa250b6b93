#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

import counter_check
import trace_decode


class Failure(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Failure(f"{path.name} is missing")
    return [line for line in path.read_text().splitlines() if not line.startswith("#")]


def read_results(path):
    results = {}
    for line in read_lines(path):
        fields = line.split(" ", 1)
        if len(fields) != 2:
            raise Failure(f"results.txt: cannot parse '{line}'")
        results[fields[0]] = fields[1]
    if results.get("end") != "normal":
        raise Failure("the run did not end by itself")
    return results


def read_summary(path):
    summary = {}
    for line in read_lines(path):
        name, value = line.split(" ")
        summary[name] = int(value)
    return summary


def run_model(model, case, accept, out):
    result = subprocess.run([model, "run", str(case), str(accept), str(out)], capture_output=True, text=True)
    if result.returncode != 0:
        message = (result.stderr or result.stdout).strip().splitlines()
        raise Failure("fs_model run failed: " + (message[-1] if message else f"status {result.returncode}"))


def short(line):
    return line if len(line) <= 160 else line[:160] + "..."


def compare_lines(name, rtl, model, prefix_only):
    for number, (got, want) in enumerate(zip(rtl, model), 1):
        if got != want:
            raise Failure(f"{name} line {number} differs\n  rtl:   {short(got)}\n  model: {short(want)}")
    if len(rtl) > len(model):
        raise Failure(f"{name} has {len(rtl) - len(model)} lines more than the model, first: {short(rtl[len(model)])}")
    if len(rtl) < len(model) and not prefix_only:
        raise Failure(f"{name} lacks {len(model) - len(rtl)} lines of the model, first: {short(model[len(rtl)])}")


def by_ring(lines):
    rings = {}
    for line in lines:
        rings.setdefault(int(line.split(" ", 1)[0]), []).append(line)
    return rings


# the accept log up to each R line, closed with the stamp of its last
# descriptor so that the model adds no idle check before the reset
def reset_logs(accept_lines):
    logs = []
    current = []
    last_stamp = 0
    for line in accept_lines:
        if line == "R":
            logs.append(current + [f"E {last_stamp}"])
            last_stamp = 0
        elif line.startswith("D "):
            last_stamp = int(line.split(" ")[1])
        current.append(line)
    return logs


# scenarios whose host reads memory through the bridge
MEMORY_READERS = ("dr4_load", "dr9_memory", "dr9_memory_early", "rate_hostread", "core_reset_read")


def check_run(case, run, model, work, netlist=False):
    results = read_results(run / "results.txt")
    problems = []
    errors = results.get("sdram_errors", "missing").split(" ")
    if errors != ["0", "0"]:
        problems.append(f"sdram timing violations {' '.join(errors)}")
    names = ("usb_protocol_errors", "close_overflow", "host_read_wrong", "pool_refusals_spurious",
             "pool_empty_takes", "tb_errors")
    # the netlist has no close queue or pool ports to watch
    if netlist:
        names = ("usb_protocol_errors", "host_read_wrong", "tb_errors")
    for name in names:
        if results.get(name) != "0":
            problems.append(f"{name} {results.get(name, 'missing')}")
    if results.get("scenario") in MEMORY_READERS and int(results.get("host_read_blocks", "0")) == 0:
        problems.append(f"scenario {results.get('scenario')} reads memory but no host read was checked")

    for name, value in results.items():
        if name.startswith("port_up_us") and not 0 <= float(value) < 1000:
            problems.append(f"{name} {value}, the port must be up within 1 ms of its clock")
    if results.get("scenario") == "core_reset_read":
        if int(results.get("reset_read_points", "0")) == 0:
            problems.append("no point of the core reset sweep was run")
        if results.get("reset_read_failed") != "0":
            problems.append(f"{results.get('reset_read_failed', 'missing')} points of the core reset sweep failed")
    if float(results.get("access_after_reset_ns", "0")) < 0:
        problems.append("the access queued behind the domain reset was not taken after the release")

    accept = read_lines(run / "accept.txt")
    if not accept or not accept[-1].startswith("E "):
        raise Failure("accept.txt has no E line")
    run_model(model, case, run / "accept.txt", work / "model")
    model_trace = read_lines(work / "model" / "trace.txt")
    model_entries = by_ring(read_lines(work / "model" / "entries.txt"))
    summary = read_summary(work / "model" / "summary.txt")

    for name, value in results.items():
        if name.startswith("count_") and summary.get(name[6:]) != int(value):
            problems.append(f"{name[6:]} counted {value}, the model has {summary.get(name[6:], 'no count')}")

    # model line counts at each core reset
    trace_marks = []
    entry_marks = []
    for index, log in enumerate(reset_logs(accept)):
        part = work / f"reset{index}"
        part.mkdir(parents=True, exist_ok=True)
        (part / "accept.txt").write_text("\n".join(log) + "\n")
        run_model(model, case, part / "accept.txt", part / "model")
        trace_marks.append(len(read_lines(part / "model" / "trace.txt")))
        entry_marks.append({ring: len(lines) for ring, lines in by_ring(read_lines(part / "model" / "entries.txt")).items()})

    rtl_trace = read_lines(run / "trace.txt")
    rtl_entries = read_lines(run / "entries.txt")
    rtl_trace_marks = []
    rtl_entry_marks = []
    for line in read_lines(run / "segments.txt"):
        fields = line.split(" ")
        if len(fields) != 3 or fields[0] != "reset":
            raise Failure(f"segments.txt: cannot parse '{line}'")
        rtl_trace_marks.append(int(fields[1]))
        rtl_entry_marks.append(int(fields[2]))
    if len(rtl_trace_marks) != len(trace_marks):
        raise Failure(f"{len(rtl_trace_marks)} core resets seen but {len(trace_marks)} R lines in accept.txt")

    # before each reset a prefix, after the last one exact
    model_start = 0
    rtl_start = 0
    for number, (model_end, rtl_end) in enumerate(zip(trace_marks + [len(model_trace)],
                                                     rtl_trace_marks + [len(rtl_trace)])):
        last = number == len(trace_marks)
        compare_lines(f"trace.txt (part {number})", rtl_trace[rtl_start:rtl_end],
                      model_trace[model_start:model_end], not last)
        model_start, rtl_start = model_end, rtl_end

    rtl_parts = []
    start = 0
    for end in rtl_entry_marks + [len(rtl_entries)]:
        rtl_parts.append(by_ring(rtl_entries[start:end]))
        start = end
    for ring in sorted(set(model_entries) | {r for part in rtl_parts for r in part}):
        model_start = 0
        for number, part in enumerate(rtl_parts):
            last = number == len(rtl_parts) - 1
            model_end = len(model_entries.get(ring, [])) if last else entry_marks[number].get(ring, 0)
            compare_lines(f"entries.txt ring {ring} (part {number})", part.get(ring, []),
                          model_entries.get(ring, [])[model_start:model_end], not last)
            model_start = model_end

    # frames the model passed over against the drops the ports counted
    lost = 0
    for port in range(4):
        passed_over = (summary[f"mac_dropped_port{port}"] + summary[f"skipped_port{port}"] +
                       summary[f"unused_port{port}"])
        drops = int(results.get(f"drops_port{port}", "-1"))
        if trace_marks:
            if drops > passed_over:
                problems.append(f"port {port} counted {drops} drops but the model passed over {passed_over} frames")
            lost += passed_over - drops
        elif drops != passed_over:
            problems.append(f"port {port} counted {drops} drops but the model passed over {passed_over} frames")
    if problems:
        raise Failure("; ".join(problems))
    return results, summary, lost


def mask_page(line, kind):
    fields = line.split(" ")
    if kind == "trace":
        return " ".join(fields[1:7] + fields[8:])
    return " ".join(fields[:3] + fields[4:])


def compare_runs(first, second):
    for name, kind in (("trace.txt", "trace"), ("entries.txt", "entries")):
        a = [mask_page(line, kind) for line in read_lines(first / name)]
        b = [mask_page(line, kind) for line in read_lines(second / name)]
        if kind == "entries":
            a, b = sorted(a, key=lambda l: int(l.split(" ")[0])), sorted(b, key=lambda l: int(l.split(" ")[0]))
        compare_lines(f"{name} of the second run, page numbers aside", b, a, False)


# the specification's page-to-entry limit
LATENCY_LIMIT_US = 30.0


def read_misses(path):
    misses = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise Failure(f"{path.name} line {number}: cannot parse '{line}'")
        worst, p999, tolerance = (float(x) for x in fields[1:4])
        if tolerance < 0:
            raise Failure(f"{path.name} line {number}: negative tolerance")
        misses[fields[0]] = (worst, p999, tolerance, fields[4])
    return misses


# the worst counted page against the limit. a listed miss must still miss, and by no more
# than its listed figure and tolerance
def check_latency(results, name, misses):
    for key in ("latency_count", "latency_worst_us", "latency_p999_us", "latency_unmatched"):
        if key not in results:
            raise Failure(f"results.txt has no {key}")
    if int(results["latency_unmatched"]) != 0:
        raise Failure(f"{results['latency_unmatched']} closed pages have no known last byte")
    worst = float(results["latency_worst_us"])
    text = f"latency worst {worst:.3f} us p99.9 {float(results['latency_p999_us']):.3f} us"
    if int(results["latency_count"]) == 0:
        text = "no page closed by a segment"
    listed = misses.get(name)
    if worst > LATENCY_LIMIT_US and listed is None:
        raise Failure(f"{text}, above the specification's {LATENCY_LIMIT_US:.0f} us")
    if listed is None:
        return False, text
    figure, _, tolerance, commit = listed
    if worst <= LATENCY_LIMIT_US:
        raise Failure(f"{text}, within {LATENCY_LIMIT_US:.0f} us but listed as an expected miss "
                      f"({figure} us at {commit}); take it off the list")
    if worst > figure + tolerance:
        raise Failure(f"{text}, worse than its listed {figure} us at {commit} by more than {tolerance} us")
    return True, (f"{text} against {LATENCY_LIMIT_US:.0f} us, listed {figure} us within {tolerance} us "
                  f"at {commit}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("run")
    parser.add_argument("--model", default="build/model/fs_model")
    parser.add_argument("--against", help="an earlier run of the same traffic that must decide identically")
    parser.add_argument("--name", help="case name for the list of expected latency misses, the run's by default")
    parser.add_argument("--misses", default=str(Path(__file__).with_name("latency_misses.txt")))
    parser.add_argument("--no-counters", action="store_true", help="a run made from the model, with no counters")
    parser.add_argument("--netlist", action="store_true",
                        help="a run of the synthesized netlist, which has no close queue or latency figures")
    args = parser.parse_args()
    case, run = Path(args.case), Path(args.run)
    work = run / "compare"
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not Path(args.model).is_file():
            raise Failure(f"{args.model} is missing")
        misses = read_misses(Path(args.misses))
        results, summary, lost = check_run(case, run, args.model, work, args.netlist)
        readback = ""
        if results.get("scenario", "").startswith("trace_"):
            readback = ", " + trace_decode.check_run(run, work / "model" / "trace.txt")
        if results.get("scenario") == "core_reset_read":
            readback = f", {results['reset_read_points']} core reset points"
        if args.against:
            compare_runs(Path(args.against), run)
        if not args.no_counters and (problem := counter_check.check(case, run, work, args.model)):
            raise Failure(problem)
        if args.netlist:
            missed, latency = False, "latency not measured"
        else:
            missed, latency = check_latency(results, args.name or run.name, misses)
    except (Failure, trace_decode.Failure) as failure:
        print(f"FAIL {failure}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as problem:
        print(f"FAIL cannot check the run: {problem!r}")
        return 1
    segments = sum(summary[f"frames_port{p}"] for p in range(4))
    note = f", {lost} frames lost in core resets" if lost else ""
    print(f"{'MISS' if missed else 'PASS'} {segments} segments, {results.get('published')} pages, {latency}{note}{readback}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

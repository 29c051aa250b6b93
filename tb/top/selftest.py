#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
from pathlib import Path

import counter_check

root = Path(__file__).resolve().parents[2]
build = (root / os.environ.get("BUILD", "build")).resolve()
model = build / "model" / "fs_model"
work = build / "tb" / "selftest"
compare = root / "tb" / "top" / "compare.py"


def fs_model(*args):
    subprocess.run([str(model), *map(str, args)], check=True, capture_output=True)


def summary(directory):
    return dict(line.split(" ") for line in (directory / "summary.txt").read_text().splitlines())


# a run directory laid out as the testbench writes it, from the model itself
def fake_run(case, accept_lines, name, resets=()):
    run = work / name
    shutil.rmtree(run, ignore_errors=True)
    run.mkdir(parents=True)
    (run / "accept.txt").write_text("\n".join(accept_lines) + "\n")
    fs_model("run", case, run / "accept.txt", run / "model")
    shutil.copy(run / "model" / "trace.txt", run / "trace.txt")
    counts = summary(run / "model")
    entries = (run / "model" / "entries.txt").read_text().splitlines()
    segments = []
    for trace_lines, entry_lines in resets:
        segments.append(f"reset {trace_lines} {entry_lines}")
    (run / "segments.txt").write_text("".join(line + "\n" for line in segments))
    (run / "entries.txt").write_text("".join(line + "\n" for line in entries))
    results = ["case " + str(case), "scenario plain"]
    for port in range(4):
        dropped = sum(int(counts[f"{kind}_port{port}"]) for kind in ("mac_dropped", "skipped", "unused"))
        results.append(f"drops_port{port} {dropped}")
    results += ["published %d" % len(entries), "latency_count 0", "latency_worst_us 0", "latency_p999_us 0",
                "latency_unmatched 0", "sdram_errors 0 0",
                "usb_protocol_errors 0", "close_overflow 0", "host_read_blocks 0", "host_read_wrong 0",
                "pool_refusals 0", "pool_refusals_checked 0", "pool_refusals_spurious 0", "pool_empty_takes 0",
                "tb_errors 0", "end normal"]
    (run / "results.txt").write_text("\n".join(results) + "\n")
    shutil.rmtree(run / "model")
    return run


def edit(run, name, change):
    path = run / name
    lines = path.read_text().splitlines()
    change(lines)
    path.write_text("".join(line + "\n" for line in lines))


def verdict(case, run, *extra):
    result = subprocess.run([sys.executable, str(compare), str(case), str(run), "--model", str(model), "--no-counters",
                             *extra],
                            capture_output=True, text=True, cwd=root)
    return result.returncode == 0, (result.stdout + result.stderr).strip().splitlines()


def schedule(case):
    path = work / (case.name + ".schedule.txt")
    fs_model("schedule", case, path)
    return [line for line in path.read_text().splitlines() if not line.startswith("#")]


# a case with every flow on ring 0, so that pool answers after a core reset
# can be written without the engine: pages from 500 up, as many as it asks
def ring0_case(case):
    copy = work / (case.name + "_ring0")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(case, copy)
    config = [("rss " + " ".join(["00000000"] * 16)) if line.startswith("rss ") else line
              for line in (copy / "config.txt").read_text().splitlines()]
    (copy / "config.txt").write_text("\n".join(config) + "\n")
    return copy


# the schedule cut by a core reset after descriptor k, with later stamps restarted
def with_reset(case, lines, k):
    out, seen, base = [], 0, None
    for line in lines:
        fields = line.split(" ")
        if fields[0] == "D":
            seen += 1
            if seen == k + 1:
                out.append("R")
                base = int(fields[1]) - 6 * 400
        if base is not None and fields[0] == "P":
            continue
        if base is not None and fields[0] in ("D", "E"):
            fields[1] = str(int(fields[1]) - base)
        out.append(" ".join(fields))
    trial = work / "reset_trial.txt"
    answers = 400
    for _ in range(2):
        trial.write_text("\n".join(out[:-1] + [f"P 0 {500 + i}" for i in range(answers)] + out[-1:]) + "\n")
        result = subprocess.run([str(model), "run", str(case), str(trial), str(work / "reset_trial")],
                                capture_output=True, text=True)
        if result.returncode == 0:
            break
        answers -= int(result.stderr.split("fs_model: ")[-1].split(" ")[0])
    return trial.read_text().splitlines()


# two descriptors of different ports exchanged, with stamps kept
def swapped(lines):
    out = list(lines)
    d = [i for i, line in enumerate(out) if line.startswith("D ")]
    for a, b in zip(d[40:], d[41:]):
        if b == a + 1 and not out[b + 1].startswith("P"):
            fa, fb = out[a].split(" "), out[b].split(" ")
            out[a], out[b] = " ".join([fa[0], fa[1]] + fb[2:]), " ".join([fb[0], fb[1]] + fa[2:])
            return out
    raise RuntimeError("no descriptors to swap")


def main():
    if not model.is_file():
        print(f"selftest: {model} is missing, build it with make -C model")
        return 1
    work.mkdir(parents=True, exist_ok=True)
    bulk = root / "tests" / "cases" / "bulk"
    badfcs = root / "tests" / "cases" / "badfcs"
    checks = []

    def expect(name, case, run, passes, *extra):
        ok, output = verdict(case, run, *extra)
        good = ok == passes
        checks.append(good)
        print(f"selftest {name}: {'as expected' if good else 'WRONG'} ({output[0] if output else 'no output'})")

    plain = schedule(bulk)
    good = fake_run(bulk, plain, "good")
    expect("good run", bulk, good, True)

    run = fake_run(bulk, plain, "page_byte")
    edit(run, "entries.txt", lambda l: l.__setitem__(3, l[3][:-1] + ("0" if l[3][-1] != "0" else "1")))
    expect("page byte flipped", bulk, run, False)

    run = fake_run(bulk, plain, "accept_line")
    edit(run, "accept.txt", lambda l: l.pop(next(i for i, x in enumerate(l) if x.startswith("D ")) + 5))
    expect("accept line dropped", bulk, run, False)

    run = fake_run(bulk, plain, "trace_line")
    edit(run, "trace.txt", lambda l: l.pop(7))
    expect("trace line dropped", bulk, run, False)

    run = fake_run(bulk, plain, "entry_order")
    edit(run, "entries.txt", lambda l: l.insert(1, l.pop(0)))
    expect("entries swapped in a ring", bulk, run, False)

    run = fake_run(bulk, plain, "sdram")
    edit(run, "results.txt", lambda l: l.__setitem__(l.index("sdram_errors 0 0"), "sdram_errors 0 2"))
    expect("sdram violation", bulk, run, False)

    for label, old, new in (("host read differs from memory", "host_read_wrong 0", "host_read_wrong 1"),
                            ("memory reader without a checked read", "scenario plain", "scenario dr4_load"),
                            ("spurious refusal", "pool_refusals_spurious 0", "pool_refusals_spurious 1"),
                            ("page taken from an empty pool", "pool_empty_takes 0", "pool_empty_takes 1")):
        run = fake_run(bulk, plain, "results_line")
        edit(run, "results.txt", lambda l: l.__setitem__(l.index(old), new))
        expect(label, bulk, run, False)

    run = fake_run(bulk, plain, "no_end")
    edit(run, "results.txt", lambda l: l.remove("end normal"))
    expect("run cut short", bulk, run, False)

    run = fake_run(bulk, plain, "missing")
    (run / "entries.txt").unlink()
    expect("entries.txt missing", bulk, run, False)

    run = fake_run(bulk, plain, "garbled")
    edit(run, "accept.txt", lambda l: l.insert(3, "D 12 x"))
    expect("unparsed accept line", bulk, run, False)

    bad = schedule(badfcs)
    run = fake_run(badfcs, bad, "drops")
    expect("badfcs drops agree", badfcs, run, True)
    edit(run, "results.txt", lambda l: l.__setitem__(2, l[2].split(" ")[0] + " " + str(int(l[2].split(" ")[1]) + 1)))
    expect("one drop too many", badfcs, run, False)

    expect("second run agrees", bulk, fake_run(bulk, plain, "again"), True, "--against", str(good))
    run = fake_run(bulk, swapped(plain), "again_bad")
    expect("second run alone", bulk, run, True)
    expect("second run decides differently", bulk, run, False, "--against", str(good))

    # a key written during traffic: descriptors hashed with another key are
    # matched only after a K line names that key for their port
    rekeyed = work / "bulk_rekeyed"
    shutil.rmtree(rekeyed, ignore_errors=True)
    shutil.copytree(bulk, rekeyed)
    other_key = "hash_key " + " ".join(f"{0x9e3779b9 * (i + 1) & 0xffffffff:08x}" for i in range(10))
    config = [other_key if line.startswith("hash_key ") else line
              for line in (rekeyed / "config.txt").read_text().splitlines()]
    (rekeyed / "config.txt").write_text("\n".join(config) + "\n")
    key_lines = [f"K {port} {other_key.split(' ', 1)[1]}" for port in range(4)]
    keyed = schedule(rekeyed)
    run = fake_run(bulk, key_lines + keyed, "key_lines")
    expect("key lines for every port", bulk, run, True)
    edit(run, "accept.txt", lambda l: l.remove(key_lines[2]))
    expect("key line of one port missing", bulk, run, False)
    run = fake_run(bulk, key_lines + keyed, "key_late")
    first_d = next(i for i, x in enumerate(keyed) if x.startswith("D ") and x.split(" ")[2] == "1")
    late = keyed[:first_d + 1] + key_lines[1:2] + keyed[first_d + 1:]
    edit(run, "accept.txt", lambda l: (l.clear(), l.extend(key_lines[0:1] + key_lines[2:] + late)))
    expect("key line after the first descriptor of its port", bulk, run, False)

    misses = work / "latency_misses.txt"
    misses.write_text("slow 31.000 31.000 0.200 0000000\n")
    for label, line, name, word in (("latency above the limit", "latency_worst_us 30.5", "fast", "FAIL"),
                                    ("latency above, listed", "latency_worst_us 31.0", "slow", "MISS"),
                                    ("latency above, listed, within tolerance", "latency_worst_us 31.2", "slow",
                                     "MISS"),
                                    ("latency above, listed, worse", "latency_worst_us 31.3", "slow", "FAIL"),
                                    ("latency within, listed", "latency_worst_us 29.0", "slow", "FAIL"),
                                    ("page without a last byte", "latency_unmatched 1", "fast", "FAIL")):
        run = fake_run(bulk, plain, "latency")
        edit(run, "results.txt", lambda l: l.__setitem__(l.index(line.split(" ")[0] + " 0"), line))
        edit(run, "results.txt", lambda l: l.__setitem__(l.index("latency_count 0"), "latency_count 1"))
        ok, output = verdict(bulk, run, "--name", name, "--misses", str(misses))
        checks.append(bool(output) and output[0].startswith(word))
        print(f"selftest {label}: {'as expected' if checks[-1] else 'WRONG'} ({output[0] if output else 'no output'})")

    # counter misses judged both ways
    exact, bound = counter_check.Exact(11, "test"), counter_check.Bound(8760, 8809, "test")
    for label, prediction, value, listed, passes in (
            ("counter miss as listed", exact, 12, (1, 0), True),
            ("counter miss now holds", exact, 11, (1, 0), False),
            ("counter miss worse", exact, 13, (1, 0), False),
            ("counter miss on the other side", exact, 10, (1, 0), False),
            ("counter miss within tolerance", exact, 13, (1, 1), True),
            ("bounded counter miss as listed", bound, 8810, (1, 0), True),
            ("bounded counter miss worse", bound, 8812, (1, 0), False),
            ("bounded counter miss now holds", bound, 8809, (1, 0), False)):
        problem = counter_check.judge_miss(prediction, value, (*listed, "test"))
        checks.append((problem is None) == passes)
        print(f"selftest {label}: {'as expected' if checks[-1] else 'WRONG'} ({problem or 'listed miss'})")

    # core reset: the model's own output, then a cut prefix before the reset
    bulk = ring0_case(bulk)
    reset_log = with_reset(bulk, schedule(bulk), 60)
    pre = work / "pre"
    shutil.rmtree(pre, ignore_errors=True)
    pre.mkdir(parents=True)
    cut = reset_log[:reset_log.index("R")]
    last = [l for l in cut if l.startswith("D ")][-1].split(" ")[1]
    (pre / "accept.txt").write_text("\n".join(cut + [f"E {last}"]) + "\n")
    fs_model("run", bulk, pre / "accept.txt", pre / "out")
    pre_trace = len((pre / "out" / "trace.txt").read_text().splitlines())
    pre_entries = (pre / "out" / "entries.txt").read_text().splitlines()
    full = fake_run(bulk, reset_log, "reset")
    full_entries = (full / "entries.txt").read_text().splitlines()
    # entries in publication order: the pre-reset ones first
    post = [l for l in full_entries if l not in pre_entries]
    (full / "entries.txt").write_text("".join(l + "\n" for l in pre_entries + post))
    (full / "segments.txt").write_text(f"reset {pre_trace} {len(pre_entries)}\n")
    expect("core reset, exact", bulk, full, True)

    run = work / "reset_prefix"
    shutil.rmtree(run, ignore_errors=True)
    shutil.copytree(full, run)
    edit(run, "trace.txt", lambda l: l.pop(pre_trace - 1))
    edit(run, "entries.txt", lambda l: l.pop(len(pre_entries) - 1))
    (run / "segments.txt").write_text(f"reset {pre_trace - 1} {len(pre_entries) - 1}\n")
    expect("core reset, cut prefix", bulk, run, True)

    run = work / "reset_post"
    shutil.rmtree(run, ignore_errors=True)
    shutil.copytree(full, run)
    edit(run, "trace.txt", lambda l: l.pop(pre_trace + 2))
    expect("core reset, line lost after it", bulk, run, False)

    missing = subprocess.run([sys.executable, str(compare), str(bulk), str(good), "--model", "/nonexistent/fs_model"],
                             capture_output=True, text=True)
    checks.append(missing.returncode != 0)
    print(f"selftest model missing: {'as expected' if missing.returncode else 'WRONG'}")

    failed = checks.count(False)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../../.."))


def fail(message):
    print(f"FAIL run_model: {message}")
    sys.exit(1)


def run(command, **kwargs):
    result = subprocess.run(command, capture_output=True, text=True, **kwargs)
    if result.returncode != 0:
        fail(f"{' '.join(command)} returned {result.returncode}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--model", default=os.path.join(ROOT, "build/model/fs_model"))
    parser.add_argument("--gen", default=os.path.join(ROOT, "build/model/fs_gen"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--refuse", type=int, default=3)
    parser.add_argument("--scale", type=int, default=1)
    parser.add_argument("--squeeze", type=int, default=0)
    parser.add_argument("scenario")
    args = parser.parse_args()

    for tool in (args.sim, args.model, args.gen):
        if not os.access(tool, os.X_OK):
            fail(f"{tool} is missing")

    work = os.path.join(args.work, f"{args.scenario}_{args.seed}_{args.scale}")
    case = os.path.join(work, "case")
    out = os.path.join(work, "model")
    os.makedirs(out, exist_ok=True)
    run([args.gen, args.scenario, str(args.seed), case] + (["--scale", str(args.scale)] if args.scale > 1 else []))

    # descriptors of the frames that the macs keep, in port order
    lines = []
    for line in run([args.model, "parse", case]).splitlines():
        fields = line.split()
        if len(fields) < 3:
            fail(f"unparsed line from fs_model parse: {line}")
        if fields[2] == "good":
            lines.append(f"{fields[0]} {fields[3]}")
    with open(os.path.join(work, "desc.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    idle_limit = 0
    rss = ["76543210", "fedcba98"] * 8
    pools = [(0, 0)] * 16
    with open(os.path.join(case, "config.txt")) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "idle_limit":
                idle_limit = int(fields[1])
            elif fields[0] == "rss":
                rss = fields[1:17]
            elif fields[0] == "pool":
                pools[int(fields[1])] = (int(fields[2]), int(fields[3]))
    with open(os.path.join(work, "setup.txt"), "w") as handle:
        handle.write(f"{idle_limit}\n{' '.join(rss)}\n")
        for first, count in pools:
            handle.write(f"{first} {count}\n")

    output = run([args.sim, f"+desc={work}/desc.txt", f"+setup={work}/setup.txt", f"+out={work}",
                  f"+seed={args.seed}", f"+refuse={args.refuse}", f"+squeeze={args.squeeze}"])
    if "DONE tb_engine_model" not in output:
        fail(f"simulation did not finish\n{output[-2000:]}")
    run([args.model, "run", case, os.path.join(work, "accept.txt"), out])

    # trace records, compared as raw 72-bit words
    with open(os.path.join(work, "trace_rtl.txt")) as handle:
        rtl_trace = [line.split()[0].lower() for line in handle if line.strip()]
    with open(os.path.join(out, "trace.txt")) as handle:
        model_trace = [line.split()[0].lower() for line in handle if line.strip() and not line.startswith("#")]
    if not model_trace:
        fail(f"{args.scenario} seed {args.seed}: the model wrote no trace record")
    for index, (got, want) in enumerate(zip(rtl_trace, model_trace)):
        if got != want:
            fail(f"{args.scenario} seed {args.seed}: trace record {index} is {got}, model has {want}")
    if len(rtl_trace) != len(model_trace):
        fail(f"{args.scenario} seed {args.seed}: {len(rtl_trace)} trace records, model has {len(model_trace)}")

    # published closes against ring entries, per ring
    rtl_closes = {}
    with open(os.path.join(work, "closes_rtl.txt")) as handle:
        for line in handle:
            fields = line.split()
            rtl_closes.setdefault(int(fields[0]), []).append(fields[1:])
    model_closes = {}
    with open(os.path.join(out, "entries.txt")) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            ring, page, length, reason, disc, flow, hash_, seq = fields[0], *fields[3:10]
            model_closes.setdefault(int(ring), []).append([page, length, reason, disc, flow, hash_.lower(), seq])
    for ring in sorted(set(rtl_closes) | set(model_closes)):
        got = rtl_closes.get(ring, [])
        want = model_closes.get(ring, [])
        for index, (a, b) in enumerate(zip(got, want)):
            if a != b:
                fail(f"{args.scenario} seed {args.seed}: ring {ring} entry {index} is {a}, model has {b}")
        if len(got) != len(want):
            fail(f"{args.scenario} seed {args.seed}: ring {ring} has {len(got)} entries, model has {len(want)}")

    entries = sum(len(v) for v in model_closes.values())
    print(f"PASS run_model {args.scenario} seed {args.seed}: {len(rtl_trace)} trace records, {entries} ring entries")


if __name__ == "__main__":
    main()

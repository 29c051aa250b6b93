#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import subprocess
import sys

if "--" not in sys.argv:
    sys.exit("stage: no command after --")
split = sys.argv.index("--")
command = sys.argv[split + 1:]
if not command:
    sys.exit("stage: no command after --")

parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("-i", "--inputs", nargs="+", default=[])
parser.add_argument("-o", "--outputs", nargs="*", default=[])
parser.add_argument("--stamps", default=os.path.join(os.environ.get("BUILD", "build"), "stamps"))
args = parser.parse_args(sys.argv[1:split])

files = []
for pattern in args.inputs:
    matched = sorted(glob.glob(pattern, recursive=True))
    if not matched:
        sys.exit(f"stage {args.name}: input {pattern} not found")
    files.extend(f for f in matched if os.path.isfile(f))

digest = hashlib.sha256(" ".join(command).encode())
for path in sorted(set(files)):
    digest.update(path.encode())
    with open(path, "rb") as handle:
        digest.update(hashlib.sha256(handle.read()).digest())
key = digest.hexdigest()

stamp = os.path.join(args.stamps, args.name)
if os.path.exists(stamp) and all(os.path.exists(o) for o in args.outputs):
    with open(stamp) as handle:
        if handle.read().strip() == key:
            print(f"stage {args.name}: inputs unchanged, kept")
            sys.exit(0)

result = subprocess.run(command)
if result.returncode != 0:
    if os.path.exists(stamp):
        os.remove(stamp)
    sys.exit(result.returncode)
for output in args.outputs:
    if not os.path.exists(output):
        sys.exit(f"stage {args.name}: output {output} missing")
os.makedirs(args.stamps, exist_ok=True)
with open(stamp, "w") as handle:
    handle.write(key + "\n")

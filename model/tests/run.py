#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

# keeps the source tree free of bytecode
sys.dont_write_bytecode = True
import frames

HERE = Path(__file__).resolve().parent
TIMEOUT = 300


def read_lines(path):
    if not path.exists():
        raise frames.CaseError(f"the model wrote no {path.name}")
    return [line for line in path.read_text().splitlines() if line and not line.startswith("#")]


def describe(fields):
    return " ".join(f"{name}={value}" for name, value in fields.items())


def compare_trace(case, out):
    actual = []
    for line in read_lines(out / "trace.txt"):
        words = line.split()
        fields = {}
        for word in words[1:]:
            name, _, value = word.partition("=")
            fields[name] = int(value)
        if list(fields) != [name for name, _, _ in frames.TRACE_FIELDS]:
            raise frames.CaseError(f"trace line not in the record's field order: {line}")
        if f"{frames.pack(fields, frames.TRACE_FIELDS):018x}" != words[0]:
            raise frames.CaseError(f"trace hex {words[0]} does not pack its own fields: {line}")
        actual.append((fields, words[0]))
    for number, (expected, got) in enumerate(zip(case.trace, actual)):
        if expected != got:
            raise frames.CaseError(
                f"trace record {number}: expected {expected[1]} {describe(expected[0])}, "
                f"model {got[1]} {describe(got[0])}")
    if len(actual) != len(case.trace):
        raise frames.CaseError(f"{len(actual)} trace records, expected {len(case.trace)}")


def compare_entries(case, out):
    actual = [line.split() for line in read_lines(out / "entries.txt")]
    expected = sorted(case.entries, key=lambda entry: int(entry[0]))
    for number, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            names = ["ring", "index", "phase", "page", "length", "reason", "disc", "flow",
                     "hash", "seq"]
            wrong = [f"{name} {a} not {b}" for name, a, b in zip(names, got, want) if a != b]
            if len(got) != 11:
                wrong.append(f"{len(got)} fields")
            elif got[10] != want[10]:
                first = next((n for n in range(0, min(len(got[10]), len(want[10])), 2)
                              if got[10][n:n + 2] != want[10][n:n + 2]), None)
                wrong.append(f"page bytes differ from byte {first // 2 if first is not None else 'end'}")
            raise frames.CaseError(f"entry {number} (ring {want[0]} index {want[1]}): model has "
                                   + ", ".join(wrong))
    if len(actual) != len(expected):
        raise frames.CaseError(f"{len(actual)} ring entries, expected {len(expected)}")


def compare_extents(case, out):
    actual = []
    for line in read_lines(out / "extents.txt"):
        words = line.split()
        extents = []
        for word in words[2:]:
            text, _, decoded = word.partition("/")
            fields = frames.unpack(int(text, 16), frames.EXTENT_FIELDS)
            values = [int(value) for value in decoded.split(",")]
            if values != [fields[name] for name in ["seg_off", "count", "slot", "gen", "page_off"]]:
                raise frames.CaseError(f"extent {word} does not match its own fields")
            # the page comes from the pool answers, which the hand-worked extents leave out
            fields.pop("page")
            extents.append(fields)
        actual.append((int(words[0]), int(words[1]), extents))
    for number, (want, got) in enumerate(zip(case.extents, actual)):
        if want != got:
            raise frames.CaseError(f"extent line {number}: expected {want}, model {got}")
    if len(actual) != len(case.extents):
        raise frames.CaseError(f"{len(actual)} extent lines, expected {len(case.extents)}")


def compare_counts(case, out):
    summary = dict(line.split(" ") for line in read_lines(out / "summary.txt"))
    for name, want in case.counts.items():
        if name not in summary:
            raise frames.CaseError(f"summary.txt has no count {name}")
        if int(summary[name]) != want:
            raise frames.CaseError(f"count {name} is {summary[name]}, expected {want}")


def run_case(directory, model, work):
    case = frames.Case(directory / "case.txt")
    generated = work / "case"
    shutil.rmtree(work, ignore_errors=True)
    case.write(generated)
    for path in sorted(generated.iterdir()):
        committed = directory / path.name
        if not committed.exists() or committed.read_bytes() != path.read_bytes():
            raise frames.CaseError(f"{path.name} is not what frames.py writes, run frames.py again")

    out = work / "out"
    try:
        result = subprocess.run([str(model), "run", str(generated), str(generated / "accept.txt"),
                                 str(out)], capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise frames.CaseError(f"the model ran past {TIMEOUT} s") from None
    message = result.stderr.strip().splitlines()

    if case.expect_failure is not None:
        if result.returncode <= 0:
            raise frames.CaseError(f"expected a nonzero exit for {case.expect_failure}, "
                                   f"got status {result.returncode}")
        if not message:
            raise frames.CaseError("nonzero exit without a message")
        if case.message and case.message not in result.stderr:
            raise frames.CaseError(f"the message does not name {case.message}: {message[-1]}")
        return f"exit {result.returncode}: {message[-1]}"

    if result.returncode != 0:
        raise frames.CaseError(f"model exit {result.returncode}: {' / '.join(message[-3:])}")
    compare_trace(case, out)
    compare_entries(case, out)
    if case.extents:
        compare_extents(case, out)
    compare_counts(case, out)
    return f"{len(case.trace)} records, {len(case.entries)} entries"


def run_api(binary):
    try:
        result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise frames.CaseError(f"ran past {TIMEOUT} s") from None
    lines = result.stdout.splitlines()
    failed = [line for line in lines if not line.startswith("ok ")]
    if result.returncode != 0 or failed or not lines:
        raise frames.CaseError(f"exit {result.returncode}: " + " / ".join(failed or ["no output"]))
    return f"{len(lines)} checks"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--api", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    model = Path(arguments.model)
    if not model.is_file():
        print(f"run.py: no model binary at {model}")
        return 1
    try:
        frames.self_check()
    except frames.CaseError as error:
        print(f"run.py: {error}")
        return 1

    names = arguments.cases or sorted(path.parent.name for path in HERE.glob("cases/*/case.txt"))
    if not names:
        print("run.py: no cases found")
        return 1
    passed = failed = 0
    for name in names:
        try:
            note = run_case(HERE / "cases" / name, model, Path(arguments.work) / name)
            print(f"PASS {name}: {note}")
            passed += 1
        except Exception as error:
            print(f"FAIL {name}: {error}")
            failed += 1
    if not arguments.cases:
        try:
            print(f"PASS engine_api: {run_api(Path(arguments.api))}")
            passed += 1
        except (frames.CaseError, OSError) as error:
            print(f"FAIL engine_api: {error}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

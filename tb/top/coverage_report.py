#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MEASURED = ("rtl/core/", "rtl/proto/", "rtl/wrap/fpga/")


def fail(message):
    print(f"coverage: FAILED, {message}")
    sys.exit(1)


def case_data(folder):
    """Coverage files of the cases that the last coverage run named."""
    listing = os.path.join(folder, "coverage_cases.txt")
    if not os.path.isfile(listing):
        fail(f"{listing} is missing, so no coverage run was made")
    names = open(listing).read().split()
    if not names:
        fail(f"{listing} names no case")
    files, problems = [], []
    for name in names:
        if name == "selftest":
            continue
        data = os.path.join(folder, name, "coverage.dat")
        verdict_path = os.path.join(folder, name, "verdict.txt")
        verdict = open(verdict_path).read().strip() if os.path.isfile(verdict_path) else "no verdict"
        if not verdict.startswith(("PASS", "MISS")):
            problems.append(f"{name}: {verdict.splitlines()[0] if verdict else 'empty verdict'}")
        if not os.path.isfile(data) or os.path.getsize(data) == 0:
            problems.append(f"{name}: no coverage data")
            continue
        with open(data, errors="replace") as lines:
            for number, line in enumerate(lines, 1):
                if not (line.startswith("#") or re.fullmatch(r"C '[^']*' \d+\n", line)):
                    problems.append(f"{name}: line {number} of coverage.dat does not parse")
                    break
            else:
                files.append(data)
    return names, files, problems


def merge(files, folder, extra):
    merged = os.path.join(folder, "merged.dat")
    info = os.path.join(folder, "merged.info")
    for path in (merged, info):
        if os.path.exists(path):
            os.remove(path)
    try:
        subprocess.run(["verilator_coverage", "--write", merged] + files + extra, check=True,
                       capture_output=True, text=True)
        subprocess.run(["verilator_coverage", "--write-info", info, merged], check=True,
                       capture_output=True, text=True)
    except FileNotFoundError:
        fail("verilator_coverage is not on PATH")
    except subprocess.CalledProcessError as error:
        fail(f"verilator_coverage ended with status {error.returncode}: {error.stderr.strip()[:300]}")
    if not os.path.isfile(info):
        fail(f"verilator_coverage wrote no {info}")
    return info


def read_info(path):
    """Hit count of every measured line, by file."""
    counts, current = {}, None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("SF:"):
            name = os.path.relpath(os.path.join(ROOT, line[3:]), ROOT)
            current = name if name.startswith(MEASURED) else None
            if current is None and name.startswith("rtl/"):
                fail(f"{name} is in the data but is not synthesized, so the wrong sources were built")
            if current is not None:
                counts.setdefault(current, {})
        elif line.startswith("DA:"):
            match = re.fullmatch(r"DA:(\d+),(\d+)", line)
            if not match:
                fail(f"{path} line {number} does not parse: {line}")
            if current is not None:
                row, hits = int(match.group(1)), int(match.group(2))
                counts[current][row] = max(counts[current].get(row, 0), hits)
        elif line in ("end_of_record", "") or re.match(r"(TN|FN|FNDA|FNF|FNH|BRDA|BRF|BRH|LF|LH):", line):
            continue
        else:
            fail(f"{path} line {number} does not parse: {line}")
    return counts


def simulation_only(path):
    """Lines that synthesis does not read: `ifndef SYNTHESIS and the `else of `ifdef SYNTHESIS."""
    lines, stack = set(), []
    for number, text in enumerate(open(os.path.join(ROOT, path)), 1):
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", text)
        if directive:
            kind, macro = directive.groups()
            if kind in ("ifdef", "ifndef"):
                synthesis = macro == "SYNTHESIS"
                stack.append([synthesis, synthesis and kind == "ifndef"])
            elif kind in ("else", "elsif") and stack:
                if stack[-1][0]:
                    stack[-1][1] = not stack[-1][1] if kind == "else" else False
            elif kind == "endif" and stack:
                stack.pop()
            lines.add(number)
        elif any(level[1] for level in stack):
            lines.add(number)
    return lines


def function_lines(path, name):
    """Lines of a function, from its header to its endfunction."""
    text = open(os.path.join(ROOT, path)).read().splitlines()
    for number, line in enumerate(text, 1):
        if re.match(rf"\s*function\b.*\b{name}\s*\(", line):
            for end in range(number, len(text) + 1):
                if re.match(r"\s*endfunction\b", text[end - 1]):
                    return set(range(number, end + 1))
    return None


def read_exclusions(path):
    excluded = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            fail(f"{path} line {number} has no reason: {line}")
        excluded[parts[0]] = parts[1].strip()
    return excluded


def ranges(rows, coverable):
    """Unreached lines as runs with no reached line between them."""
    order = sorted(coverable)
    groups, start, last = [], None, None
    for row in order:
        if row in rows:
            if start is None:
                start = row
            last = row
        elif start is not None:
            groups.append((start, last))
            start = None
    if start is not None:
        groups.append((start, last))
    return groups


def run_commit(folder):
    path = os.path.join(folder, "commit.txt")
    if not os.path.isfile(path) or not open(path).read().strip():
        fail(f"{path} is missing, so the commit of the run is not known")
    return open(path).read().strip()


def rst_table(rows):
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()
    return [rule, line(rows[0]), rule] + [line(row) for row in rows[1:-1]] + [line(rows[-1]), rule]


def rst_report(commit, cases, table, total, total_hit, percent, minimum, unreached):
    text = [".. generated by tb/top/coverage_report.py --rst from the make coverage run, do not edit", "",
            "Line coverage results", "=====================", "",
            f"``make coverage`` at commit {commit} ran {cases} cases of the top-level testbench",
            f"with the FPGA side of the wrappers. They reached {total_hit:,} of {total:,} measured lines",
            f"({percent:.1f}%) against the specification's {minimum:g}%. *Verification*, section",
            "\"Line coverage\", gives what is measured and excluded, and the reasons for the",
            "unreached lines.", ""]
    rows = [("File", "Lines", "Hit", "%")]
    rows += [(f"``{name}``", f"{lines:,}", f"{hit:,}", f"{share:.1f}") for name, lines, hit, share in table]
    rows.append(("total", f"{total:,}", f"{total_hit:,}", f"{percent:.1f}"))
    text += rst_table(rows)
    text += ["", "Unreached lines", "---------------", ""]
    for name, groups in unreached:
        text += [f"``{name}``", "", "::", ""]
        for first, last, line in groups:
            span = f"{first}" if first == last else f"{first}-{last}"
            text.append(f"    {span:<10} {line}")
        text.append("")
    return "\n".join(text).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of the coverage run")
    parser.add_argument("--exclude", default=os.path.join(ROOT, "tb/top/coverage_exclude.txt"))
    parser.add_argument("--out", help="report file, markdown")
    parser.add_argument("--rst", help="results chapter for the documents, with the commit of the run")
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--extra", nargs="*", default=[], help="more coverage files merged in, for a second figure")
    args = parser.parse_args()

    names, files, problems = case_data(args.folder)
    commit = run_commit(args.folder)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} of {len(names)} cases failed or left no data")
    for path in args.extra:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    info = merge(files, args.folder, args.extra)
    counts = read_info(info)
    excluded = read_exclusions(args.exclude)

    sources = sorted(os.path.relpath(p, ROOT) for prefix in MEASURED for p in glob.glob(os.path.join(ROOT, prefix, "*.sv")))
    for name in counts:
        if name not in sources:
            fail(f"{name} is in the data but not in the source folders")
    # a function that only sets parameters is evaluated at elaboration, and
    # a line of it that a case reaches shows that the exclusion is wrong
    elaboration = {}
    for entry in excluded:
        name, _, function = entry.partition(":")
        if name not in sources:
            fail(f"{args.exclude} names {name}, which is not a source file")
        if function:
            rows = function_lines(name, function)
            if rows is None:
                fail(f"{args.exclude} names {entry}, which is not a function of {name}")
            reached = sorted(row for row in rows if counts.get(name, {}).get(row, 0) > 0)
            if reached:
                fail(f"{args.exclude} names {entry}, but line {reached[0]} of it was reached")
            elaboration.setdefault(name, set()).update(rows)
        elif counts.get(name):
            fail(f"{args.exclude} names {name}, but the data has lines of it")
    for name in sources:
        if not counts.get(name) and name not in excluded:
            fail(f"{name} has no line in the data and is not listed in {args.exclude}")

    table, unreached, total, total_hit, dropped = [], [], 0, 0, []
    for name in sources:
        if name in excluded:
            continue
        simulation = {row for row in simulation_only(name) if row in counts[name]}
        if simulation:
            dropped.append(f"* {name}: {len(simulation)} lines under `ifndef SYNTHESIS, which synthesis does not read")
        skip = simulation | elaboration.get(name, set())
        rows = {row: hits for row, hits in counts[name].items() if row not in skip}
        hit = sum(1 for hits in rows.values() if hits > 0)
        total += len(rows)
        total_hit += hit
        table.append((name, len(rows), hit, 100.0 * hit / len(rows) if rows else 100.0))
        missed = {row for row, hits in rows.items() if hits == 0}
        if missed:
            text = open(os.path.join(ROOT, name)).read().splitlines()
            groups = ranges(missed, rows)
            unreached.append((name, [(first, last, text[first - 1].strip()) for first, last in groups]))
    if total == 0:
        fail("no measured line")
    percent = 100.0 * total_hit / total

    report = [f"commit: {commit}", f"cases: {len(files)}, coverage files merged: {len(files) + len(args.extra)}", "",
              "| File | Lines | Hit | % |", "|---|---:|---:|---:|"]
    report += [f"| {name} | {lines} | {hit} | {share:.1f} |" for name, lines, hit, share in table]
    report.append(f"| total | {total} | {total_hit} | {percent:.1f} |")
    report += ["", "Excluded:", ""] + [f"* {name}: {reason}" for name, reason in sorted(excluded.items())] + dropped
    report += ["", "Unreached lines:", ""]
    for name, groups in unreached:
        report.append(f"{name}")
        for first, last, text in groups:
            span = f"{first}" if first == last else f"{first}-{last}"
            report.append(f"    {span:<10} {text}")
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(report) + "\n")
    if args.rst:
        if args.extra:
            fail("--rst takes the top-level cases alone, without --extra")
        with open(args.rst, "w") as out:
            out.write(rst_report(commit, len(files), table, total, total_hit, percent, args.minimum, unreached))

    for name, lines, hit, share in table:
        print(f"  {name:<40} {lines:>6} {hit:>6} {share:6.1f}")
    summary = f"line coverage {percent:.1f}% ({total_hit} of {total} lines, {len(files)} cases)"
    if percent < args.minimum:
        fail(f"{summary} is under {args.minimum:g}%")
    print(f"coverage: passed, {summary}")


if __name__ == "__main__":
    main()

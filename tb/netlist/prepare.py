#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# cells simulated with a model of the project, and the file that holds it
MODELS = {
    "BB": "tb/sim/BB.sv",
    "DP16KD": "tb/sim/DP16KD.sv",
    "EHXPLLL": "tb/sim/EHXPLLL.sv",
    "IDDRX1F": "tb/sim/IDDRX1F.sv",
    "ODDRX1F": "tb/sim/ODDRX1F.sv",
    "MULT18X18D": "tb/netlist/MULT18X18D.sv",
}

# PLL settings that the model has no use for: output trim, lock behaviour
PLL_IGNORED = {"CLKOP_TRIM_DELAY", "CLKOP_TRIM_POL", "CLKOS_TRIM_DELAY", "CLKOS_TRIM_POL",
               "INT_LOCK_STICKY", "PLL_LOCK_DELAY", "PLL_LOCK_MODE", "REFIN_RESET", "SYNC_ENABLE"}


def declared(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    return set(re.findall(r"\bparameter\s+(?:\w+\s+)*?(\w+)\s*=", text))


def neutral(cell_type, name, value):
    if name == "GSR":
        return True
    if name.endswith("MUX") and value == name[:-3]:
        return True
    if name.startswith("INITVAL_") or name == "INITVAL":
        return set(value) <= {"0", "x"}
    if cell_type == "DP16KD" and (name, value) in {("INIT_DATA", "STATIC"), ("WID", "0" * 32)}:
        return True
    return cell_type == "EHXPLLL" and name in PLL_IGNORED


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--root", default=".")
    parser.add_argument("--top", default="fs_top")
    args = parser.parse_args()

    known = {cell: declared(Path(args.root) / path) for cell, path in MODELS.items()}
    design = json.loads(Path(args.netlist).read_text())
    top = design["modules"].get(args.top)
    if top is None:
        sys.exit(f"prepare: no {args.top} in the netlist")

    problems = []
    removed = 0
    for name, cell in top["cells"].items():
        # verilator takes no tristate through the library's i/o cell, so the
        # bidirectional pads use the project's model of BB, which has the same pins
        if cell["type"] == "TRELLIS_IO":
            if cell["parameters"].get("DIR") != "BIDIR" or set(cell["parameters"]) != {"DIR"}:
                problems.append(f"TRELLIS_IO {name}: only a bidirectional pad is modelled")
                continue
            cell["type"] = "BB"
            cell["parameters"] = {}
        if cell["type"] not in known:
            continue
        for parameter in list(cell["parameters"]):
            if parameter in known[cell["type"]]:
                continue
            value = cell["parameters"][parameter]
            if neutral(cell["type"], parameter, value):
                del cell["parameters"][parameter]
                removed += 1
            else:
                problems.append(f"{cell['type']} {name}: {parameter} = {value[:40]} is not modelled")
    if problems:
        print("\n".join(problems[:20]))
        sys.exit(f"prepare: {len(problems)} parameters have no model")

    Path(args.output).write_text(json.dumps(design))
    counts = {}
    for cell in top["cells"].values():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    print(f"prepare: {len(top['cells'])} cells, {removed} neutral parameters removed, "
          + ", ".join(f"{t} {n}" for t, n in sorted(counts.items()) if not t.startswith("$")))


if __name__ == "__main__":
    main()

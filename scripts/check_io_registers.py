#!/usr/bin/env python3
import argparse
import json
import re
import sys


class CheckError(Exception):
    pass


def read_list(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        kinds = fields[2:]
        unknown = set(kinds) - {"in", "out", "enable"}
        if unknown:
            raise CheckError(f"{path}:{number}: unknown register kind {sorted(unknown)}")
        rows.append((fields[0], int(fields[1]), kinds))
    if not rows:
        raise CheckError(f"{path} lists no pin")
    return rows


def site_key(cell):
    # the pio and its iologic share a tile and a letter: X65/Y0/PIOB, X65/Y0/SIOLOGICB
    bel = cell.get("attributes", {}).get("BEL")
    if not bel:
        return None
    match = re.match(r"(X\d+/Y\d+)/(PIO|S?IOLOGIC)([A-D])$", bel)
    return (match.group(1), match.group(3)) if match else None


def bits(cell, port):
    return [b for b in cell["connections"].get(port, []) if isinstance(b, int)]


def registers_of(pio, iologic):
    # which registers of the pin are in its iologic
    found = set()
    params = pio.get("parameters", {})
    if iologic is None:
        return found
    logic_params = iologic.get("parameters", {})
    mode = logic_params.get("MODE", "")
    pad_out = bits(pio, "O")
    if pad_out and bits(iologic, "PADDI") == pad_out:
        if mode == "IREG_OREG" and logic_params.get("FF.INREGMODE") == "FF" and bits(iologic, "INFF"):
            found.add("in")
        if mode.startswith("IDDR") and (bits(iologic, "RXDATA0") or bits(iologic, "RXDATA1")):
            found.add("in")
    data = bits(pio, "IOLDO")
    if data and bits(iologic, "IOLDO") == data and \
            "IOLDO" in (params.get("DATAMUX_OREG"), params.get("DATAMUX_ODDR")):
        found.add("out")
    enable = bits(pio, "IOLTO")
    if enable and bits(iologic, "IOLTO") == enable and params.get("TRIMUX_TSREG") == "IOLTO":
        found.add("enable")
    return found


def main():
    parser = argparse.ArgumentParser(description="I/O-cell registers of a packed ECP5 design")
    parser.add_argument("packed", help="nextpnr --write output after --pack-only")
    parser.add_argument("pins", help="list of pins and the registers each must have in its I/O cell")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    try:
        rows = read_list(args.pins)
        design = json.load(open(args.packed))
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"{args.packed}: expected one module, found {len(modules)}")
        module = next(iter(modules.values()))
        cells = module["cells"]
        pios = {name: cell for name, cell in cells.items() if cell["type"] == "TRELLIS_IO"}
        logic = {}
        for name, cell in cells.items():
            if cell["type"] in ("SIOLOGIC", "IOLOGIC"):
                key = site_key(cell)
                if key is None:
                    raise CheckError(f"I/O logic {name} has no placement")
                logic[key] = cell
        if not pios:
            raise CheckError(f"{args.packed} holds no TRELLIS_IO cell")
        pad_of = {}
        for name, cell in pios.items():
            for bit in bits(cell, "B"):
                pad_of[bit] = name
        pins = {}
        for port, entry in module["ports"].items():
            for index, bit in enumerate(entry["bits"]):
                label = port if len(entry["bits"]) == 1 else f"{port}[{index + entry.get('offset', 0)}]"
                pins[label] = (port, bit)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"io register check: cannot analyse: {error}", file=sys.stderr)
        return 2

    failures = []
    say(f"I/O-cell registers of {args.packed}")
    say(f"{'pins':22s} {'bits':>4s}  {'wanted':18s} {'found':>5s}")
    for pattern, count, kinds in rows:
        matched = sorted((label for label, (port, _) in pins.items() if re.fullmatch(pattern, port)),
                         key=lambda label: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", label)])
        good = 0
        for label in matched:
            port, bit = pins[label]
            pio_name = pad_of.get(bit)
            if pio_name is None:
                failures.append(f"{label}: no I/O buffer on the pin")
                continue
            pio = pios[pio_name]
            key = site_key(pio)
            if key is None:
                failures.append(f"{label}: I/O buffer {pio_name} is not placed")
                continue
            found = registers_of(pio, logic.get(key))
            missing = [kind for kind in kinds if kind not in found]
            if missing:
                failures.append(f"{label}: {', '.join(missing)} register not in the I/O cell")
            else:
                good += 1
        if len(matched) != count:
            failures.append(f"{pattern}: {len(matched)} pins match, the list expects {count}")
        say(f"{pattern:22s} {count:4d}  {' '.join(kinds):18s} {good:5d}")
    say()
    for failure in failures:
        say(f"  FAIL {failure}")
    say("io register check: " + ("FAIL" if failures else "PASS"))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

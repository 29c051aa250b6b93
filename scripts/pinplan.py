#!/usr/bin/env python3
"""Assign the LFE5U-85F-8BG554 pins of fs_top from the device database and
write constraints/fs_top.lpf and doc/pins.rst. Any inconsistency in the plan
stops the script with an error and writes nothing."""
import argparse
import json
import os
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DATABASE = f"/usr/local/share/trellis/database/ECP5/{DEVICE}/iodb.json"
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

VCCIO = {0: 3.3, 1: 3.3, 2: 3.3, 3: 3.3, 4: 3.3, 6: 2.5, 7: 2.5}
IO_TYPE = {2.5: "LVCMOS25", 3.3: "LVCMOS33"}
SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left"}

# clock inputs: port, required pin function, frequency in MHz
CLOCKS = [
    ("clk25", "URC_GPLL0T_IN", 25),
    ("usb_clk", "PCLKT0_0", 60),
    ("rgmii_rxc[0]", "PCLKT6_0", 125),
    ("rgmii_rxc[1]", "PCLKT6_1", 125),
    ("rgmii_rxc[2]", "PCLKT7_0", 125),
    ("rgmii_rxc[3]", "PCLKT7_1", 125),
]

# the PHYs are 2.5 V parts, everything else is 3.3 V
def supply(signal):
    return 2.5 if signal.startswith(("rgmii_", "mdc", "mdio", "phy_")) else 3.3


PULL_UP = {"rst_btn_n", "mdio", "usb_rxf_n", "usb_txe_n"}


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def rgmii_port(port):
    return ([f"rgmii_rx_ctl[{port}]"] + bus("rgmii_rxd", 16)[4 * port:4 * port + 4] +
            [f"rgmii_txc[{port}]", f"rgmii_tx_ctl[{port}]"] + bus("rgmii_txd", 16)[4 * port:4 * port + 4])


def sdram(prefix):
    return ([f"{prefix}_clk", f"{prefix}_cke", f"{prefix}_cs_n", f"{prefix}_ras_n", f"{prefix}_cas_n",
             f"{prefix}_we_n"] + bus(f"{prefix}_ba", 2) + bus(f"{prefix}_addr", 12) +
            bus(f"{prefix}_dqm", 4) + bus(f"{prefix}_dq", 32))


USB = bus("usb_d", 8) + ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"]

# groups in assignment order: name, allowed banks, anchor port, signals
GROUPS = [
    ("RGMII port 0", {6}, "rgmii_rxc[0]", rgmii_port(0)),
    ("RGMII port 1", {6}, "rgmii_rxc[1]", rgmii_port(1)),
    ("RGMII port 2", {7}, "rgmii_rxc[2]", rgmii_port(2)),
    ("RGMII port 3", {7}, "rgmii_rxc[3]", rgmii_port(3)),
    ("PHY management", {6, 7}, None, ["mdc", "mdio"] + bus("phy_rst_n", 4)),
    ("SDRAM A", {2, 3}, "clk25", sdram("sdram_a")),
    ("USB FIFO", {0, 1}, "usb_clk", USB),
    ("SDRAM B", {0, 1}, None, sdram("sdram_b")),
    ("Board", {4}, None, ["rst_btn_n"] + bus("led", 4)),
]

CLOCK_BANKS = {"clk25": {2, 3}, "usb_clk": {0, 1}, "rgmii_rxc[0]": {6}, "rgmii_rxc[1]": {6},
               "rgmii_rxc[2]": {7}, "rgmii_rxc[3]": {7}}


class PlanError(Exception):
    pass


def load_pins(path):
    if not os.path.exists(path):
        raise PlanError(f"device database {path} not found")
    data = json.load(open(path))
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for name, loc in data["packages"][PACKAGE].items():
        m = meta.get((loc["row"], loc["col"], loc["pio"]))
        if m is None:
            continue
        pins[name] = {"bank": m["bank"], "function": m.get("function", ""), "row": loc["row"],
                      "col": loc["col"], "pio": loc["pio"]}
    return pins


def position(pin):
    return (pin["row"], pin["col"], pin["pio"])


def distance(a, b):
    return abs(a["row"] - b["row"]) + abs(a["col"] - b["col"])


def assign(pins, clocks=CLOCKS, groups=GROUPS):
    plan = {}
    by_function = {p["function"]: name for name, p in pins.items() if p["function"]}
    for port, function, _ in clocks:
        if function not in by_function:
            raise PlanError(f"no pin with function {function} for {port}")
        plan[port] = by_function[function]
    reserved = set(plan.values())
    for _, banks, anchor, signals in groups:
        free = [name for name, p in pins.items() if p["bank"] in banks and name not in reserved]
        if anchor:
            origin = pins[plan[anchor]]
            free.sort(key=lambda name: (distance(pins[name], origin), position(pins[name])))
        else:
            free.sort(key=lambda name: (pins[name]["bank"], position(pins[name])))
        if len(free) < len(signals):
            raise PlanError(f"{len(signals)} signals but {len(free)} free pins in banks {sorted(banks)}")
        for signal, pin in zip(signals, free):
            plan[signal] = pin
            reserved.add(pin)
    return plan


def check(plan, pins, clocks=CLOCKS, groups=GROUPS):
    """Independent of the assignment: every rule of the bank plan."""
    errors = []
    expected = [s for _, _, _, signals in groups for s in signals] + [c[0] for c in clocks]
    if sorted(plan) != sorted(expected):
        errors.append("port list differs from the plan")
    if len(expected) != len(set(expected)):
        errors.append("a port is listed twice")
    used = {}
    for signal, pin in plan.items():
        if pin not in pins:
            errors.append(f"{signal}: {pin} is not a user pin of {PACKAGE}")
            continue
        if pin in used:
            errors.append(f"{signal}: {pin} already used by {used[pin]}")
        used[pin] = signal
        if pins[pin]["bank"] not in VCCIO:
            errors.append(f"{signal}: {pin} is in bank {pins[pin]['bank']}, which has no VCCIO in the plan")
        elif VCCIO[pins[pin]["bank"]] != supply(signal):
            errors.append(f"{signal}: {pin} in a {VCCIO[pins[pin]['bank']]} V bank, needs {supply(signal)} V")
    for _, banks, _, signals in groups:
        for signal in signals:
            pin = plan.get(signal)
            if pin in pins and pins[pin]["bank"] not in banks:
                errors.append(f"{signal}: {pin} in bank {pins[pin]['bank']}, plan allows {sorted(banks)}")
    for port, function, _ in clocks:
        pin = plan.get(port)
        if pin not in pins:
            continue
        actual = pins[pin]["function"]
        if actual != function or not ("PCLKT" in actual or "GPLL" in actual and "T_IN" in actual):
            errors.append(f"{port}: {pin} has function '{actual}', not the required clock input {function}")
        if pins[pin]["bank"] not in CLOCK_BANKS[port]:
            errors.append(f"{port}: {pin} in bank {pins[pin]['bank']}, plan allows {sorted(CLOCK_BANKS[port])}")
    return errors


def io_type(signal, plan, pins):
    return IO_TYPE[VCCIO[pins[plan[signal]]["bank"]]]


def write_lpf(plan, pins, path):
    lines = ["# generated by scripts/pinplan.py from the device database, do not edit", ""]
    for port, _, mhz in CLOCKS:
        lines.append(f'FREQUENCY PORT "{port}" {mhz} MHZ;')
    for title, _, anchor, signals in [("Clocks", None, None, [c[0] for c in CLOCKS])] + GROUPS:
        lines += ["", f"# {title.lower()}"]
        for signal in signals:
            extra = " PULLMODE=UP" if signal in PULL_UP else ""
            lines.append(f'LOCATE COMP "{signal}" SITE "{plan[signal]}";')
            lines.append(f'IOBUF PORT "{signal}" IO_TYPE={io_type(signal, plan, pins)}{extra};')
    open(path, "w").write("\n".join(lines) + "\n")


def table(header, rows):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    return out + [rule]


def write_rst(plan, pins, path):
    used = {}
    for signal, pin in plan.items():
        used.setdefault(pins[pin]["bank"], []).append(signal)
    total = sum(1 for p in pins.values() if p["bank"] in VCCIO)
    out = [".. generated by scripts/pinplan.py from the device database, do not edit", "",
           "Pin and bank plan", "=================", "",
           f"The prototype uses {len(plan)} of the {total} user pins in banks 0 to 7 of the "
           f"{DEVICE} in the {PACKAGE} package. The PHYs sit at 2.5 V on the left side, and the SDRAMs, the USB FIFO "
           "bridge and the board signals sit at 3.3 V on the other sides. Each receive clock and "
           "the USB clock enter on a primary clock pin, and the 25 MHz oscillator enters on a GPLL "
           "input pin. The pins of each RGMII port are the free pins of its bank nearest its RXC "
           "pin, and each SDRAM keeps its pins in its own pair of banks.", "",
           "Banks", "-----", ""]
    rows = []
    for bank in sorted(VCCIO):
        size = sum(1 for p in pins.values() if p["bank"] == bank)
        rows.append((bank, SIDE[bank], f"{VCCIO[bank]} V", IO_TYPE[VCCIO[bank]], len(used.get(bank, [])), size))
    out += table(("Bank", "Side", "VCCIO", "I/O type", "Used", "Pins"), rows) + [""]
    out += ["Clock inputs", "------------", ""]
    rows = [(port, plan[port], pins[plan[port]]["bank"], pins[plan[port]]["function"], f"{mhz} MHz")
            for port, _, mhz in CLOCKS]
    out += table(("Port", "Pin", "Bank", "Function", "Frequency"), rows) + [""]
    for title, _, _, signals in GROUPS:
        out += [title, "-" * len(title), ""]
        rows = [(s, plan[s], pins[plan[s]]["bank"], io_type(s, plan, pins)) for s in signals]
        out += table(("Port", "Pin", "Bank", "I/O type"), rows) + [""]
    open(path, "w").write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "fs_top.lpf"))
    parser.add_argument("--rst", default=os.path.join(ROOT, "doc", "pins.rst"))
    parser.add_argument("--check-only", action="store_true", help="check the plan, write nothing")
    args = parser.parse_args()
    try:
        pins = load_pins(args.database)
        plan = assign(pins)
        errors = check(plan, pins)
        if errors:
            raise PlanError("\n".join(errors))
    except PlanError as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 1
    if not args.check_only:
        write_lpf(plan, pins, args.lpf)
        write_rst(plan, pins, args.rst)
    print(f"pinplan: {len(plan)} ports placed and checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())

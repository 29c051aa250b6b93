#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

TRELLIS_DB = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")

# assumed figures (a), in ns. None of these is in the routed design or the
# timing database, and each must be replaced by the data sheet's figure
ASSUMED = {
    "global_insertion": ((1.0, 2.5), "global clock network, clock buffer to a leaf"),
    "pll_clock_skew": (0.3, "between two global clocks of the PLL at their leaves"),
    "rgmii_board_skew": (0.1, "RGMII trace mismatch between clock and data"),
    "rgmii_skew_no_delay": (0.5, "PHY data to RXC skew, internal delay off (RGMII 2.0 TskewT)"),
    "rgmii_window_delay": (1.2, "PHY data valid before and after RXC, internal delay on (RGMII 2.0)"),
    "rgmii_phy_setup_hold": (1.0, "PHY TXD setup and hold to TXC, internal delay off (RGMII 2.0)"),
    "sdram_trace": (0.5, "SDRAM trace each way, clock and data matched"),
    "sdram_tis": (1.5, "SDRAM input setup"),
    "sdram_tih": (0.8, "SDRAM input hold"),
    "sdram_tac": (5.4, "SDRAM access time from CLK, CL 3"),
    "sdram_toh": (2.5, "SDRAM output hold"),
    "usb_trace": (0.5, "USB FIFO trace each way, CLKOUT and signals"),
    "usb_tco": ((1.0, 7.2), "chip data, RXF_N and TXE_N valid after CLKOUT"),
    "usb_setup": (7.5, "chip setup of RD_N, WR_N, OE_N and data before CLKOUT"),
    "usb_hold": (0.0, "chip hold of RD_N, WR_N, OE_N and data after CLKOUT"),
    "usb_half": (7.5, "CLKOUT high and low time, each at least"),
    "mdio_trace": (1.0, "MDC and MDIO trace, each way"),
    "mdio_phy_valid": (300.0, "PHY MDIO valid after MDC rising"),
    "mdio_phy_setup_hold": (10.0, "PHY MDIO setup and hold to MDC rising (clause 22)"),
}

PERIOD = {"mem_clk": 8.0, "usb_clk": 1000 / 60, "core_clk": 20.0}


class Missing(Exception):
    pass


class Figures:
    def __init__(self, seed_dir, database, lpf):
        sys.dont_write_bytecode = True
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        from hold_check import Sdf
        self.seed = os.path.basename(os.path.normpath(seed_dir))
        self.sdf = Sdf(os.path.join(seed_dir, "fs_top.sdf"))
        cells = os.path.join(database, "ECP5", "timing", "speed_8", "cells.json")
        if not os.path.exists(cells):
            raise Missing(f"{cells} missing")
        self.cells = json.load(open(cells))
        self.iotype = {}
        for line in open(lpf):
            match = re.match(r'\s*IOBUF PORT "([^"]+)".*IO_TYPE=(\w+)', line)
            if match:
                self.iotype[match.group(1)] = match.group(2)
        self.used = []

    def note(self, name, value, source):
        self.used.append((name, value, source))
        return value

    # device data, Trellis database, speed grade 8

    def _entries(self, key):
        if key not in self.cells:
            raise Missing(f"no {key} in the timing database")
        return self.cells[key]

    def cell_path(self, key, frm, to):
        for entry in self._entries(key):
            if entry["type"] == "IOPath" and entry["from_pin"] == frm and entry["to_pin"] == to:
                values = entry["rising"] + entry["falling"]
                return self.note(f"{key} {frm} to {to}", (min(values) / 1000, max(values) / 1000),
                                 "device data")
        raise Missing(f"no {frm} to {to} arc for {key} in the timing database")

    def cell_check(self, key, pin):
        for entry in self._entries(key):
            if entry["type"] == "SetupHold" and entry["pin"] == pin:
                setup, hold = max(entry["setup"]) / 1000, max(entry["hold"]) / 1000
                self.note(f"{key} {pin} setup", setup, "device data")
                return setup, self.note(f"{key} {pin} hold", hold, "device data")
        raise Missing(f"no setup and hold of {pin} for {key} in the timing database")

    def pad(self, port, frm, to):
        iotype = self.iotype.get(port) or self.iotype.get(re.sub(r"\[\d+\]$", "", port))
        if iotype is None:
            raise Missing(f"no IO_TYPE for {port} in the constraints")
        return self.cell_path(f"PIO:IOTYPE={iotype}", frm, to)

    # routed design

    def pio(self, port):
        for name in (f"{port}$tr_io", self._bb_name(port)):
            if name and name in self.sdf.cell_type:
                return name
        raise Missing(f"no I/O buffer for {port} in {self.seed}")

    @staticmethod
    def _bb_name(port):
        match = re.fullmatch(r"sdram_([ab])_dq\[(\d+)\]", port)
        if match:
            return f"u_sdram_{match.group(1)}_io.g_dq[{match.group(2)}].u_pad"
        match = re.fullmatch(r"usb_d\[(\d+)\]", port)
        if match:
            return f"u_usb_bridge.g_pad[{match.group(1)}].u_pad"
        return None

    def net(self, frm, to, label):
        for cell, pin, low, high in self.sdf.fanin.get(to, ()):
            if (cell, pin) == frm:
                return self.note(label, (low / 1000, high / 1000), f"routed, {self.seed}")
        raise Missing(f"{label}: no connection {frm[0]}/{frm[1]} to {to[0]}/{to[1]} in {self.seed}")

    def io_net(self, ports, kind):
        # the dedicated connection between a pin's i/o logic and its buffer, worst over the pins
        lows, highs = [], []
        for port in ports:
            pio = self.pio(port)
            frm, to = {"out": ((f"{pio}$IOL", "IOLDO"), (pio, "IOLDO")),
                       "enable": ((f"{pio}$IOL", "IOLTO"), (pio, "IOLTO")),
                       "in": ((pio, "O"), (f"{pio}$IOL", "PADDI"))}[kind]
            found = [(low, high) for cell, pin, low, high in self.sdf.fanin.get(to, ()) if (cell, pin) == frm]
            if not found:
                raise Missing(f"{port}: its {kind} register is not in its I/O cell in {self.seed}")
            lows.append(found[0][0] / 1000)
            highs.append(found[0][1] / 1000)
        return self.note(f"I/O cell {kind} connection, {ports[0]} and {len(ports) - 1} more",
                         (min(lows), max(highs)), f"routed, {self.seed}")

    def latest_capture(self, starts, label):
        # worst arrival plus setup at any register input behind the given launch pins
        memo = {}

        def latest(node):
            if node in memo:
                return memo[node]
            memo[node] = None
            best = None
            if node in self.sdf.setup:
                best = self.sdf.setup[node]
            for cell, pin, _, high in self.sdf.arcs.get(node, ()):
                after = latest((cell, pin))
                if after is not None and (best is None or high + after > best):
                    best = high + after
            memo[node] = best
            return best

        worst = None
        for cell, pin in starts:
            launch = [high for _, out, _, high in self.sdf.clock_to_out.get(cell, ()) if out == pin]
            after = latest((cell, pin))
            if not launch or after is None:
                raise Missing(f"{label}: no timed path from {cell}/{pin} in {self.seed}")
            value = max(launch) + after
            worst = value if worst is None else max(worst, value)
        return self.note(label, worst / 1000, f"routed, {self.seed}")

    def clock_pin(self, port):
        pio = self.pio(port)
        buffer = f"$gbuf${port}$TRELLIS_IO_IN"
        return self.net((pio, "O"), (buffer, "CLKI"), f"{port} pin to its clock buffer")

    def arrival(self, node, label, seen=None):
        # from the clock pin of the launching register, through the routed arcs
        seen = set() if seen is None else seen
        if node in seen:
            return None
        seen.add(node)
        cell, pin = node
        best = None
        for clock, out, low, high in self.sdf.clock_to_out.get(cell, ()):
            if out == pin:
                best = (low, high)
        if best is None:
            for source, port, low, high in self.sdf.fanin.get(node, ()):
                upstream = self.arrival((source, port), None, seen)
                if upstream is not None:
                    value = (upstream[0] + low, upstream[1] + high)
                    best = value if best is None else (min(best[0], value[0]), max(best[1], value[1]))
        if label is not None:
            if best is None:
                raise Missing(f"{label}: no register drives {cell}/{pin} in {self.seed}")
            return self.note(label, (best[0] / 1000, best[1] / 1000), f"routed, {self.seed}")
        return best


def assumed(figures, key):
    value, text = ASSUMED[key]
    return figures.note(text, value, "assumed")


def rgmii_rx(f):
    rows = []
    insertion = assumed(f, "global_insertion")
    board = assumed(f, "rgmii_board_skew")
    setup, hold = f.cell_check("IOLOGIC:MODE=IDDRX1F", "DI")
    for port in range(4):
        data = [f"rgmii_rxd[{4 * port + i}]" for i in range(4)] + [f"rgmii_rx_ctl[{port}]"]
        pin_net = f.clock_pin(f"rgmii_rxc[{port}]")
        data_net = f.io_net(data, "in")
        f.pad(f"rgmii_rxc[{port}]", "PAD", "PADDI")
        # clock and data pass the same kind of input buffer, so that term cancels
        late_min = pin_net[0] + insertion[0] - data_net[1]
        late_max = pin_net[1] + insertion[1] - data_net[0]
        window = assumed(f, "rgmii_window_delay")
        skew = assumed(f, "rgmii_skew_no_delay")
        rows.append((f"port {port}, PHY delay off, setup", late_min - skew - board - setup, True))
        rows.append((f"port {port}, PHY delay off, hold", 4.0 - skew - late_max - board - hold, True))
        rows.append((f"port {port}, PHY delay on, setup", window + late_min - board - setup, False))
        rows.append((f"port {port}, PHY delay on, hold", window - late_max - board - hold, False))
    return rows


def rgmii_tx(f):
    rows = []
    skew = assumed(f, "pll_clock_skew")
    board = assumed(f, "rgmii_board_skew")
    phy = assumed(f, "rgmii_phy_setup_hold")
    oddr = f.cell_path("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    for port in range(4):
        data = [f"rgmii_txd[{4 * port + i}]" for i in range(4)] + [f"rgmii_tx_ctl[{port}]"]
        data_net = f.io_net(data, "out")
        clock_net = f.io_net([f"rgmii_txc[{port}]"], "out")
        f.pad(f"rgmii_txc[{port}]", "PADDO", "PAD")
        # txc is launched a quarter period (2 ns) after the data through the same
        # kind of cell and pad, and the data change again half a period later
        clock = (oddr[0] + clock_net[0], oddr[1] + clock_net[1])
        word = (oddr[0] + data_net[0], oddr[1] + data_net[1])
        rows.append((f"port {port}, setup at the PHY", 2.0 + clock[0] - word[1] - skew - board - phy, True))
        rows.append((f"port {port}, hold at the PHY", 4.0 + word[0] - 2.0 - clock[1] - skew - board - phy, True))
    return rows


def sdram(f):
    rows = []
    skew = assumed(f, "pll_clock_skew")
    trace = assumed(f, "sdram_trace")
    tis, tih = assumed(f, "sdram_tis"), assumed(f, "sdram_tih")
    tac, toh = assumed(f, "sdram_tac"), assumed(f, "sdram_toh")
    oreg = f.cell_path("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    oddr = f.cell_path("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    tsreg = f.cell_path("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
    su, h = f.cell_check("IOLOGIC:MODE=IREG", "DI")
    pad_out = f.pad("sdram_a_dq[0]", "PADDO", "PAD")
    pad_enable = f.pad("sdram_a_dq[0]", "PADDT", "PAD")
    pad_in = f.pad("sdram_a_dq[0]", "PAD", "PADDI")
    for side in "ab":
        outputs = ([f"sdram_{side}_{name}" for name in ("cs_n", "ras_n", "cas_n", "we_n")] +
                   [f"sdram_{side}_ba[{i}]" for i in range(2)] + [f"sdram_{side}_addr[{i}]" for i in range(12)] +
                   [f"sdram_{side}_dqm[{i}]" for i in range(4)] + [f"sdram_{side}_dq[{i}]" for i in range(32)])
        out_net = f.io_net(outputs, "out")
        clock_net = f.io_net([f"sdram_{side}_clk"], "out")
        in_net = f.io_net([f"sdram_{side}_dq[{i}]" for i in range(32)], "in")
        # clock edge at the sdram pin, from the mem_clk edge that launched the word
        clock_min = 4.0 - skew + oddr[0] + clock_net[0]
        clock_max = 4.0 + skew + oddr[1] + clock_net[1]
        # data and clock leave through the same pad type and matched traces
        rows.append((f"SDRAM {side.upper()}, write setup", clock_min - (oreg[1] + out_net[1]) - tis, True))
        rows.append((f"SDRAM {side.upper()}, write hold", 8.0 + oreg[0] + out_net[0] - clock_max - tih, True))
        # each pad's enable leaves its own I/O-cell register on the edge of the first write word
        enable_net = f.io_net([f"sdram_{side}_dq[{i}]" for i in range(32)], "enable")
        rows.append((f"SDRAM {side.upper()}, first write word behind the I/O-cell enable",
                     clock_min + pad_out[1] - (tsreg[1] + enable_net[1] + pad_enable[1]) - tis, True))
        # read: READ taken at sdram edge S, word valid from S + 16 + tac to S + 24 + toh,
        # captured by the mem_clk edge 32 ns after the one that launched the READ
        launch_min = 4.0 + oddr[0] + clock_net[0] + pad_out[0] + trace
        launch_max = 4.0 + oddr[1] + clock_net[1] + pad_out[1] + trace
        valid_from = launch_max + 16.0 + tac + trace + pad_in[1] + in_net[1]
        valid_to = launch_min + 24.0 + toh + trace + pad_in[0] + in_net[0]
        rows.append((f"SDRAM {side.upper()}, read setup", 32.0 - skew - valid_from - su, True))
        rows.append((f"SDRAM {side.upper()}, read hold", valid_to - 32.0 - skew - h, True))
    return rows


def usb(f):
    rows = []
    period = PERIOD["usb_clk"]
    insertion = assumed(f, "global_insertion")
    trace = assumed(f, "usb_trace")
    tco = assumed(f, "usb_tco")
    chip_setup, chip_hold = assumed(f, "usb_setup"), assumed(f, "usb_hold")
    half = assumed(f, "usb_half")
    clock_pad = f.pad("usb_clk", "PAD", "PADDI")
    clock_net = f.clock_pin("usb_clk")
    # the chip's edge reaches the i/o registers through the trace, the pin and the global network
    edge = (trace + clock_pad[0] + clock_net[0] + insertion[0], trace + clock_pad[1] + clock_net[1] + insertion[1])
    oreg = f.cell_path("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    tsreg = f.cell_path("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
    su, h = f.cell_check("IOLOGIC:MODE=IREG", "DI")
    pad_out = f.pad("usb_rd_n", "PADDO", "PAD")
    pad_enable = f.pad("usb_d[0]", "PADDT", "PAD")
    pad_in = f.pad("usb_rxf_n", "PAD", "PADDI")
    data = [f"usb_d[{i}]" for i in range(8)]
    outputs = ["usb_rd_n", "usb_wr_n", "usb_oe_n"] + data
    inputs = ["usb_rxf_n", "usb_txe_n"] + data
    out_net = f.io_net(outputs, "out")
    enable_net = f.io_net(data, "enable")
    in_net = f.io_net(inputs, "in")
    out_late = edge[1] + max(oreg[1] + out_net[1] + pad_out[1], tsreg[1] + enable_net[1] + pad_enable[1]) + trace
    out_early = edge[0] + oreg[0] + out_net[0] + pad_out[0] + trace
    rows.append(("outputs, setup at the chip", period - out_late - chip_setup, True))
    rows.append(("outputs, hold at the chip", out_early - chip_hold, True))
    # inputs are captured on the falling edge of usb_clk
    data_late = tco[1] + trace + pad_in[1] + in_net[1]
    data_change = period + tco[0] + trace + pad_in[0] + in_net[0]
    rows.append(("inputs, setup at the falling edge", half + edge[0] - data_late - su, True))
    rows.append(("inputs, hold at the falling edge", data_change - (period - half + edge[1]) - h, True))
    # the falling-edge registers feed the bridge logic, which takes them on the next rising edge
    inner = f.latest_capture([(f"{f.pio(port)}$IOL", "INFF") for port in inputs],
                             "input registers to the bridge logic, with its setup")
    rows.append(("inputs, falling-edge register to the next rising edge", half - inner, True))
    rows.append(("inputs, hold were they captured on the rising edge",
                 tco[0] + trace + pad_in[0] + in_net[0] - edge[1] - h, False))
    return rows


def mdio(f):
    rows = []
    trace = assumed(f, "mdio_trace")
    valid = assumed(f, "mdio_phy_valid")
    phy = assumed(f, "mdio_phy_setup_hold")
    insertion = assumed(f, "global_insertion")
    mdc = f.arrival((f.pio("mdc"), "I"), "MDC register to its pad")
    data = f.arrival((f.pio("mdio"), "I"), "MDIO output register to its pad")
    enable = f.arrival((f.pio("mdio"), "T"), "MDIO enable register to its pad")
    data_out = (min(data[0], enable[0]), max(data[1], enable[1]))
    pad_out = f.pad("mdc", "PADDO", "PAD")
    pad_in = f.pad("mdio", "PAD", "PADDI")
    pad = (f.pio("mdio"), "O")
    meta = [(cell, pin) for cell, pin, _, _ in f.sdf.arcs.get(pad, ()) if cell.startswith("u_mdio.u_mdio_sync.meta")]
    if not meta:
        raise Missing(f"no route from the MDIO pad to u_mdio.u_mdio_sync in {f.seed}")
    sync = f.net(pad, meta[0], "MDIO pad to the first synchronizer flop")
    # mdio changes on the core_clk edge that lowers mdc, 240 ns before the next rise
    skew = data_out[1] - mdc[0]
    rows.append(("MDIO setup at the PHY, master driving", 240.0 - skew - phy, True))
    rows.append(("MDIO hold at the PHY, master driving", 240.0 + data_out[0] - mdc[1] - phy, True))
    # the read bit is taken 40 ns before the core_clk edge that raises mdc at the end of the bit
    path = insertion[1] + mdc[1] + pad_out[1] + trace + valid + trace + pad_in[1] + sync[1]
    rows.append(("MDIO read, PHY output to the sampling edge", 440.0 - path, True))
    return rows


INTERFACES = {"rgmii_rx": rgmii_rx, "rgmii_tx": rgmii_tx, "sdram": sdram, "usb": usb, "mdio": mdio}


def main():
    parser = argparse.ArgumentParser(description="external interface timing budgets of a routed seed")
    parser.add_argument("seed_dir", help="folder with fs_top.sdf of the routed design")
    parser.add_argument("--lpf", default="constraints/fs_top.lpf")
    parser.add_argument("--database", default=TRELLIS_DB)
    parser.add_argument("--interfaces", default=",".join(INTERFACES),
                        help="comma-separated subset of " + ", ".join(INTERFACES))
    parser.add_argument("--out", help="write the report here as well")
    args = parser.parse_args()
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    chosen = [name.strip() for name in args.interfaces.split(",") if name.strip()]
    unknown = [name for name in chosen if name not in INTERFACES]
    if unknown or not chosen:
        print(f"io budget: unknown interface {', '.join(unknown) or '(none)'}", file=sys.stderr)
        return 2
    try:
        figures = Figures(args.seed_dir, args.database, args.lpf)
    except Exception as error:
        print(f"io budget: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    missing, misses = [], 0
    say(f"interface timing budgets of {args.seed_dir}, margins in ns")
    for name in chosen:
        figures.used = []
        try:
            rows = INTERFACES[name](figures)
        except Missing as error:
            missing.append(f"{name}: {error}")
            say(f"\n{name}: cannot compute, {error}")
            continue
        say(f"\n{name}")
        for label, margin, counted in rows:
            verdict = ("ok" if margin > 0 else "MISS") if counted else "not used"
            misses += counted and margin <= 0
            say(f"  {label:58s} {margin:8.2f}  {verdict}")
        say("  figures")
        seen = set()
        for label, value, source in figures.used:
            if label in seen:
                continue
            seen.add(label)
            text = f"{value[0]:.3f} to {value[1]:.3f}" if isinstance(value, tuple) else f"{value:.3f}"
            mark = " (a)" if source == "assumed" else ""
            say(f"    {label + mark:70s} {text:>16s}  {source}")
    say()
    say(f"io budget: {len(chosen) - len(missing)} of {len(chosen)} interfaces computed, {misses} margins missed"
        + (f", {len(missing)} with missing figures" if missing else ""))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if missing:
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

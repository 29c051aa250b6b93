#!/usr/bin/env python3
import concurrent.futures
import functools
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"), "wrap")
FPGA = os.path.join(ROOT, "rtl", "wrap", "fpga")
SIM = os.path.join(ROOT, "tb", "sim")
HERE = os.path.dirname(os.path.abspath(__file__))

# width, depth, expected DP16KD
SHAPES = [
    (72, 1024, 4),
    (18, 1024, 1),
    (9, 2048, 1),
    (36, 512, 1),
    (1, 16384, 1),
    (36, 2048, 4),
    (32, 3072, 6),
    (72, 3072, 12),
    (128, 64, 4),
    (32, 16, 0),
]

SIM_SHAPES = [(72, 1024, 0), (9, 2048, 0), (36, 512, 0), (1, 16384, 0), (32, 3072, 0), (32, 16, 0),
              (36, 64, 1), (32, 3072, 1), (32, 16, 1)]


def run(cmd, log, timeout=600):
    with open(log, "w") as out:
        try:
            result = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return False
    return result.returncode == 0


def cell_counts(netlist):
    """Cell types of the flattened netlist, and the DP16KD data widths."""
    import json
    counts, widths = {}, set()
    for module in json.load(open(netlist))["modules"].values():
        if "blackbox" in module.get("attributes", {}):
            continue
        for cell in module["cells"].values():
            counts[cell["type"]] = counts.get(cell["type"], 0) + 1
            if cell["type"] == "DP16KD":
                widths.add(int(cell["parameters"].get("DATA_WIDTH_A", "0"), 2))
    return counts, widths


@functools.lru_cache(maxsize=None)
def cell_declarations():
    path = os.path.join(BUILD, "ecp5_blackboxes.sv")
    subprocess.run([sys.executable, os.path.join(ROOT, "flow", "blackboxes.py"), path,
                    os.path.join(ROOT, "rtl", "proto", "*.sv"), os.path.join(FPGA, "*.sv")],
                   check=True, capture_output=True)
    return path


def yosys(top, files, params, log):
    overrides = "".join(f" -G {k}={v}" for k, v in params.items())
    files = [cell_declarations()] + files
    netlist = log.replace(".log", ".json")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = f"read_slang {' '.join(files)} --top {top}{overrides}; synth_ecp5 -top {top} -json {netlist}"
    if not run(["yosys", "-p", script], log) or not os.path.exists(netlist):
        return None
    return cell_counts(netlist)


def check_shape(shape):
    width, depth, expected = shape
    log = os.path.join(BUILD, f"map_{depth}x{width}.log")
    result = yosys("fs_sram_dp", [os.path.join(FPGA, "fs_sram_dp.sv")], {"WIDTH": width, "DEPTH": depth}, log)
    if result is None:
        return f"FAIL map {depth}x{width}: yosys failed, see {log}"
    counts, widths = result
    got = counts.get("DP16KD", 0)
    if got and (len(widths) != 1 or widths & {0}):
        return f"FAIL map {depth}x{width}: DP16KD data widths {sorted(widths)}"
    if got != expected:
        return f"FAIL map {depth}x{width}: {got} DP16KD, expected {expected}"
    if expected == 0 and counts.get("TRELLIS_DPR16X4", 0) == 0:
        return f"FAIL map {depth}x{width}: no distributed RAM"
    return f"PASS map {depth}x{width}: {got} DP16KD" + (f" x{widths.pop()}" if widths else "")


def check_keep():
    log = os.path.join(BUILD, "keep.log")
    files = [os.path.join(HERE, "sync_keep_top.sv")] + [
        os.path.join(FPGA, name) for name in ("fs_sync.sv", "fs_reset_sync.sv", "fs_clock_gate.sv")]
    result = yosys("sync_keep_top", files, {}, log)
    if result is None:
        return f"FAIL keep: yosys failed, see {log}"
    counts = result[0]
    flops = counts.get("TRELLIS_FF")
    if flops is None:
        return f"FAIL keep: no flop count in {log}"
    if flops != 6:
        return f"FAIL keep: {flops} flops, expected 6 (two synchronizers and a reset synchronizer)"
    if counts.get("DCCA", 0) != 1:
        return "FAIL keep: clock gate is not one DCCA"
    return "PASS keep: 6 synchronizer flops, 1 DCCA"


def check_fifo():
    log = os.path.join(BUILD, "fifo.log")
    files = [os.path.join(FPGA, name) for name in ("fs_async_fifo.sv", "fs_sync.sv", "fs_reset_sync.sv")]
    result = yosys("fs_async_fifo", files, {}, log)
    if result is None:
        return f"FAIL fifo: yosys failed, see {log}"
    counts = result[0]
    if counts.get("TRELLIS_DPR16X4", 0) == 0:
        return "FAIL fifo: queue is not in distributed RAM"
    return f"PASS fifo: {counts['TRELLIS_DPR16X4']} TRELLIS_DPR16X4"


def check_bus(root=ROOT, width=8):
    """fs_bus_sync synthesized alone and judged by the crossing check."""
    out = os.path.join(BUILD, "bus_crossings")
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, "fs_bus_sync.json")
    log = os.path.join(out, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    # relative source paths, because the crossing check finds the instances from them
    files = [f"rtl/wrap/fpga/{name}.sv" for name in ("fs_bus_sync", "fs_sync", "fs_reset_sync")]
    script = f"read_slang {' '.join(files)} --top fs_bus_sync -G WIDTH={width}; synth_ecp5 -top fs_bus_sync -json {netlist}"
    with open(log, "w") as handle:
        synthesis = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT, cwd=root)
    if synthesis.returncode or not os.path.exists(netlist):
        return f"FAIL bus: yosys failed, see {log}"
    flops = cell_counts(netlist)[0].get("TRELLIS_FF", 0)
    report = os.path.join(out, "crossings.txt")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cdc_check.py"), netlist, "--root", root,
                             "--async-input", "src_rst_n", "--async-input", "dst_rst_n", "--out", report],
                            capture_output=True, text=True, cwd=root)
    if result.returncode:
        return f"FAIL bus: crossing check returned {result.returncode}, see {report}"
    # columns are cut at the header's words, because the top's own instance name is empty
    lines = result.stdout.splitlines()
    starts = [match.start() for match in re.finditer(r"\S+", lines[1])][:6]
    rows = {tuple(line[a:b].strip() for a, b in zip(starts, starts[1:])) for line in lines[2:]
            if line.rstrip().endswith(" ok")}
    expected = {("src_clk", "dst_clk", "", "held bus", str(width)),
                ("src_clk", "dst_clk", "u_request", "level", "1"),
                ("dst_clk", "src_clk", "u_ack", "level", "1")}
    if not expected <= rows:
        return f"FAIL bus: crossings {sorted(expected - rows)} not found, see {report}"
    other = {row[3] for row in rows - expected} - {"reset"}
    if other:
        return f"FAIL bus: unexpected crossing kinds {sorted(other)}, see {report}"
    # two words, three handshake flops, two synchronizers and two reset synchronizers
    if flops != 2 * width + 3 + 8:
        return f"FAIL bus: {flops} flops, expected {2 * width + 11}"
    return f"PASS bus: held bus of {width} bits and both toggles accepted, {flops} flops kept"


def check_pnr():
    """fs_pll and fs_reset_ctrl placed with the committed pin plan."""
    log = os.path.join(BUILD, "pnr_yosys.log")
    netlist = os.path.join(BUILD, "pll_top.json")
    files = [cell_declarations()] + [os.path.join(FPGA, n) for n in ("fs_sync.sv", "fs_reset_sync.sv", "fs_async_fifo.sv")]
    files += [os.path.join(ROOT, "rtl", "proto", n)
              for n in ("fs_pll.sv", "fs_reset_ctrl.sv", "fs_usb_bridge.sv", "fs_host_regs.sv")]
    files.append(os.path.join(HERE, "pll_top.sv"))
    if os.path.exists(netlist):
        os.remove(netlist)
    script = f"read_slang {' '.join(files)} --top pll_top; synth_ecp5 -top pll_top -json {netlist}"
    if not run(["yosys", "-p", script], log) or not os.path.exists(netlist):
        return f"FAIL pnr: yosys failed, see {log}"
    log = os.path.join(BUILD, "pnr.log")
    if not run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", netlist,
                "--lpf", os.path.join(ROOT, "constraints", "fs_top.lpf"), "--seed", "1"], log):
        return f"FAIL pnr: nextpnr failed, see {log}"
    text = open(log).read()
    for net, mhz in (("core_clk", "50.0"), ("mem_clk", "125.0"), ("tx_clk90", "125.0"), ("sdram_clk", "125.0")):
        if f"Derived frequency constraint of {mhz} MHz for net {net}" not in text:
            return f"FAIL pnr: no {mhz} MHz derived for {net}"
    if "FAIL at" in text or "placed PLL" not in text:
        return "FAIL pnr: timing or PLL placement, see " + log
    if "EHXPLL_UR" not in text:
        return "FAIL pnr: PLL not placed next to the oscillator pin"
    return "PASS pnr: PLL outputs derived at 50 and 125 MHz, USB bridge and host registers placed, all clocks met"


def check_sim(shape):
    width, depth, out_reg = shape
    name = f"{depth}x{width}" + ("r" if out_reg else "")
    mdir = os.path.join(BUILD, f"sim_{name}")
    log = mdir + ".log"
    if os.path.isdir(mdir):
        shutil.rmtree(mdir)
    ok = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
              "--top-module", "tb_sram", f"-GWIDTH={width}", f"-GDEPTH={depth}", f"-GOUT_REG={out_reg}",
              "-Mdir", mdir,
              "-o", "sim", os.path.join(HERE, "tb_sram.sv"), os.path.join(FPGA, "fs_sram_dp.sv"),
              os.path.join(SIM, "DP16KD.sv")], log)
    if not ok:
        return f"FAIL sim {name}: build failed, see {log}"
    out = os.path.join(BUILD, f"sim_{name}.out")
    run([os.path.join(mdir, "sim")], out, timeout=120)
    lines = [l for l in open(out) if l.startswith(("PASS", "FAIL"))]
    if len(lines) != 1 or not lines[0].startswith("PASS"):
        return f"FAIL sim {name}: " + (lines[0].strip() if lines else "no verdict")
    return lines[0].strip()


def port_list(path):
    """Module name, parameters and ports of a wrapper, whitespace and comments removed."""
    text = re.sub(r"//.*", "", open(path).read())
    match = re.search(r"module\s+(\w+)\s*(#\s*\(.*?\))?\s*\((.*?)\);", text, re.S)
    if not match:
        return None
    params = re.sub(r"\s+", " ", match.group(2) or "")
    params = re.sub(r"localparam[^,)]*", "", params)
    return match.group(1), params, re.sub(r"\s+", " ", match.group(3)).strip()


def check_ports():
    asic_dir = os.path.join(ROOT, "rtl", "wrap", "asic")
    names = sorted(n for n in os.listdir(asic_dir) if n.endswith(".sv"))
    if not names:
        return "FAIL ports: no ASIC wrappers found"
    for name in names:
        fpga = os.path.join(FPGA, name)
        if not os.path.exists(fpga):
            return f"FAIL ports: no FPGA side for {name}"
        if port_list(os.path.join(asic_dir, name)) != port_list(fpga) or port_list(fpga) is None:
            return f"FAIL ports: {name} differs between the ASIC and FPGA sides"
    return f"PASS ports: {len(names)} wrappers have the same parameters and ports on both sides"


def check_pinplan():
    lpf = os.path.join(BUILD, "fs_top.lpf")
    rst = os.path.join(BUILD, "pins.rst")
    log = os.path.join(BUILD, "pinplan.log")
    if not run([sys.executable, os.path.join(ROOT, "scripts", "pinplan.py"), "--lpf", lpf, "--rst", rst], log):
        return f"FAIL pinplan: {open(log).read().strip()}"
    for made, committed in ((lpf, "constraints/fs_top.lpf"), (rst, "doc/pins.rst")):
        path = os.path.join(ROOT, committed)
        if not os.path.exists(path) or open(made).read() != open(path).read():
            return f"FAIL pinplan: {committed} is not the generator's output"
    return "PASS pinplan: plan checked, committed outputs match the generator"


def check_unit(name, top, files):
    """A self-checking testbench that prints one PASS or FAIL verdict."""
    mdir = os.path.join(BUILD, name)
    log = mdir + ".log"
    if os.path.isdir(mdir):
        shutil.rmtree(mdir)
    if not run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
                "-Mdir", mdir, "-o", "sim"] + [os.path.join(ROOT, f) for f in files], log):
        return f"FAIL {name}: build failed, see {log}"
    out = mdir + ".out"
    run([os.path.join(mdir, "sim")], out, timeout=300)
    lines = [l.strip() for l in open(out) if l.startswith(("PASS", "FAIL"))]
    if not lines or any(l.startswith("FAIL") for l in lines):
        return "; ".join(lines) if lines else f"FAIL {name}: no verdict, see {out}"
    return lines[-1]


UNITS = [
    ("pll", "tb_pll", ["tb/unit/wrap/tb_pll.sv", "rtl/proto/fs_pll.sv", "tb/sim/EHXPLLL.sv"]),
    ("reset_ctrl", "tb_reset_ctrl", ["tb/unit/wrap/tb_reset_ctrl.sv", "rtl/proto/fs_reset_ctrl.sv",
                                     "rtl/wrap/fpga/fs_reset_sync.sv", "rtl/wrap/fpga/fs_sync.sv"]),
    ("bus_sync", "tb_bus_sync", ["tb/unit/wrap/tb_bus_sync.sv", "rtl/wrap/fpga/fs_bus_sync.sv",
                                 "rtl/wrap/fpga/fs_sync.sv", "rtl/wrap/fpga/fs_reset_sync.sv"]),
]


def main():
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1
    os.makedirs(BUILD, exist_ok=True)
    for tool in ("nextpnr-ecp5",):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1
    cell_declarations()
    jobs = [(check_shape, s) for s in SHAPES] + [(check_keep, None), (check_fifo, None), (check_bus, None), (check_pnr, None)]
    jobs.append((check_ports, None))
    jobs.append((check_pinplan, None))
    jobs += [(check_sim, s) for s in SIM_SHAPES]
    jobs += [(lambda unit=unit: check_unit(*unit), None) for unit in UNITS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=os.cpu_count() or 4) as pool:
        futures = [pool.submit(f) if a is None else pool.submit(f, a) for f, a in jobs]
        results = [f.result() for f in futures]
    for line in results:
        print(line)
    failed = sum(not line.startswith("PASS") for line in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Plant known faults in copies of the receive port and check that the unit test fails on each."""

import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
UNIT = ROOT / "tb" / "unit" / "rx_port"
BUILD = ROOT / "build" / "mac" / "mutants"

MUTANTS = [
    ("committed pointers cleared by the port reset", "rtl/proto/fs_rx_port.sv",
     ".wr_ptr_rst_n(rx_ptr_rst_n)", ".wr_ptr_rst_n(rx_logic_rst_n)"),
    ("clock monitor reset with the port", "rtl/proto/fs_rx_port.sv",
     ".rx_clk, .core_clk, .por_n, .rx_down", ".rx_clk, .core_clk, .por_n(por_n & rx_rst_n), .rx_down"),
    ("idle seen from the reset value", "rtl/proto/fs_rgmii_rx.sv",
     "rx_dv   <= 1'b1;", "rx_dv   <= 1'b0;"),
    ("maximum length one short", "rtl/proto/fs_rgmii_rx.sv",
     "MAX_BYTES   = 1522", "MAX_BYTES   = 1521"),
    ("output buffer credit one too many", "rtl/proto/fs_speed_bridge.sv",
     "< 3'd3;", "< 3'd4;"),
    ("commit point off by one word", "rtl/proto/fs_speed_bridge.sv",
     "if (lane != 2'd0) begin", "if (lane == 2'd0) begin"),
]


def run(cmd, cwd, log):
    with open(log, "w") as out:
        return subprocess.run(cmd, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=1800).returncode


def main():
    sources = ["tb/sim/IDDRX1F.sv", "tb/sim/ODDRX1F.sv"]
    sources += (UNIT / "rtl.f").read_text().split()
    sources += ["tb/models/fs_rgmii_phy.sv", "tb/unit/rx_port/tb_rx_port.sv"]
    caught = 0
    for number, (name, path, old, new) in enumerate(MUTANTS):
        work = BUILD / str(number)
        shutil.rmtree(work, ignore_errors=True)
        for source in sources:
            (work / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / source, work / source)
        (work / "tests").symlink_to(ROOT / "tests")
        # any run of white space matches any other, so that realigned code keeps its mutants
        text = (work / path).read_text()
        pattern = re.compile(r"\s+".join(re.escape(word) for word in old.split()))
        if len(pattern.findall(text)) != 1:
            print(f"mutant {number} ({name}): line not found")
            return 1
        (work / path).write_text(pattern.sub(lambda match: new, text))
        build = run(["verilator", "--binary", "--timing", "-O2", "--timescale", "1ns/1fs",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_rx_port",
                     "-Mdir", "obj", "-o", "Vtb_rx_port"] + sources, work, work / "build.log")
        if build != 0:
            print(f"mutant {number} ({name}): does not build")
            return 1
        try:
            result = run([str(work / "obj" / "Vtb_rx_port")], work, work / "run.log")
        except subprocess.TimeoutExpired:
            result = -1
        if result != 0:
            caught += 1
            print(f"mutant {number} ({name}): caught")
        else:
            print(f"mutant {number} ({name}): NOT caught")
    print(f"{caught} of {len(MUTANTS)} mutants caught")
    return 0 if caught == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
import tempfile

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
LPF = "constraints/fs_top.lpf"
TOP = "rtl/proto/fs_top.sv"
BANK_IO_TYPE = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS33", 3: "LVCMOS33", 4: "LVCMOS33",
                6: "LVCMOS25", 7: "LVCMOS25"}
CLOCKS = {"clk25": 25.0, "usb_clk": 60.0, "rgmii_rxc[0]": 125.0, "rgmii_rxc[1]": 125.0,
          "rgmii_rxc[2]": 125.0, "rgmii_rxc[3]": 125.0}
CLOCK_FUNCTIONS = {"clk25": "GPLL", "usb_clk": "PCLK", "rgmii_rxc[0]": "PCLKT6_0",
                   "rgmii_rxc[1]": "PCLKT6_1", "rgmii_rxc[2]": "PCLKT7_0", "rgmii_rxc[3]": "PCLKT7_1"}

problems = []
for path in (IODB, LPF, TOP):
    if not os.path.exists(path):
        sys.exit(f"constraints: {path} missing")

# top-level ports, one bit each
ports = []
header = open(TOP).read().split(");", 1)[0]
for direction, width, names in re.findall(
        r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|tri\s+)?(?:\[(\d+):0\]\s*)?([\w\s,]+?)(?=,\s*(?:input|output|inout)\b|\s*$)",
        header, re.S):
    for name in (n.strip() for n in names.split(",") if n.strip()):
        if width:
            ports += [f"{name}[{bit}]" for bit in range(int(width) + 1)]
        else:
            ports.append(name)
if not ports:
    problems.append("no port parsed from the top level")

# lpf statements
locate, io_type, frequency = {}, {}, {}
for number, line in enumerate(open(LPF), 1):
    text = line.split("#", 1)[0].strip()
    if not text:
        continue
    if match := re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', text):
        if match.group(1) in locate:
            problems.append(f"line {number}: {match.group(1)} located twice")
        locate[match.group(1)] = match.group(2)
    elif match := re.fullmatch(r'IOBUF PORT "([^"]+)" ((?:\w+=\w+\s*)+);', text):
        settings = dict(item.split("=") for item in match.group(2).split())
        io_type[match.group(1)] = settings.get("IO_TYPE")
    elif match := re.fullmatch(r'FREQUENCY (?:PORT|NET) "([^"]+)" ([\d.]+) MHZ;', text):
        frequency[match.group(1)] = float(match.group(2))
    elif re.fullmatch(r"(BLOCK \w+.*|SYSCONFIG .*|COMMERCIAL;|IOBUF .*);", text):
        pass
    else:
        problems.append(f"line {number}: not understood: {text}")

# pins against the device database
iodb = json.load(open(IODB))
package = iodb["packages"]["CABGA554"]
metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
sites = {}
for port in ports:
    if port not in locate:
        problems.append(f"{port}: no LOCATE")
        continue
    site = locate[port]
    if site in sites:
        problems.append(f"{port}: site {site} also used by {sites[site]}")
    sites[site] = port
    if site not in package:
        problems.append(f"{port}: {site} is not a CABGA554 pin")
        continue
    place = package[site]
    pio = metadata.get((place["row"], place["col"], place["pio"]))
    if pio is None:
        problems.append(f"{port}: {site} is not a user I/O")
        continue
    bank = pio["bank"]
    expected = BANK_IO_TYPE.get(bank)
    if expected is None:
        problems.append(f"{port}: {site} is in bank {bank}, which the bank plan does not use")
    elif io_type.get(port) != expected:
        problems.append(f"{port}: IO_TYPE {io_type.get(port)} in bank {bank}, the bank plan gives {expected}")
    if port in CLOCK_FUNCTIONS and CLOCK_FUNCTIONS[port] not in pio.get("function", ""):
        problems.append(f"{port}: {site} ({pio.get('function', 'no function')}) is not a {CLOCK_FUNCTIONS[port]} pin")
for port in locate:
    if port not in ports:
        problems.append(f"{port}: located but not a top-level port")

# clock constraints
for clock, mhz in CLOCKS.items():
    if frequency.get(clock) != mhz:
        problems.append(f"{clock}: FREQUENCY {frequency.get(clock)} MHz, the clock plan gives {mhz}")

# the committed lpf and pin table are what the pin plan generator writes
with tempfile.TemporaryDirectory() as scratch:
    lpf_copy, rst_copy = os.path.join(scratch, "fs_top.lpf"), os.path.join(scratch, "pins.rst")
    generated = subprocess.run([sys.executable, "scripts/pinplan.py", "--lpf", lpf_copy, "--rst", rst_copy],
                               capture_output=True, text=True)
    if generated.returncode != 0:
        problems.append("pin plan generator: " + (generated.stdout + generated.stderr).strip()[-400:])
    else:
        for fresh, committed in ((lpf_copy, LPF), (rst_copy, "doc/pins.rst")):
            if open(fresh).read() != open(committed).read():
                problems.append(f"{committed} differs from what scripts/pinplan.py writes")

for problem in problems:
    print("constraints:", problem)
print(f"constraints: {len(ports)} ports, {len(problems)} problems")
sys.exit(1 if problems else 0)

#!/usr/bin/env python3
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.abspath(os.path.join(here, "../../.."))
build = os.path.join(os.path.abspath(os.environ.get("BUILD", os.path.join(root, "build"))), "counter_bank", "faults")

# label, file, edits
FAULTS = [
    ("high word read live instead of held", "bank_reference.sv",
     [("cfg_rdata <= {16'h0, held};", "cfg_rdata <= {16'h0, high[index]};")]),
    ("read includes the increment of the strobe cycle", "bank_reference.sv",
     [("cfg_rdata <= low[index];", "cfg_rdata <= low_sum[index][31:0];")]),
    ("held word survives a reset", "bank_reference.sv",
     [("held      <= '0;", "held      <= held;")]),
    ("answer at one address past the bank", "bank_reference.sv",
     [("offset < 9'(2 * N)", "offset <= 9'(2 * N)")]),
    ("carry into bit 32 one cycle late", "bank_reference.sv",
     [("logic [15:0] held;", "logic [15:0] held;\n  logic [N-1:0] carry;"),
      ("high[i] <= high[i] + 16'(low_sum[i][32]);",
       "high[i] <= high[i] + 16'(carry[i]);\n        carry[i] <= low_sum[i][32];"),
      ("held      <= '0;", "held      <= '0;\n      carry     <= '0;")]),
    ("first cycle after the release not counted", "bank_reference.sv",
     [("logic [15:0] held;", "logic [15:0] held;\n  logic started;"),
      ("low[i]  <= low_sum[i][31:0];", "if (started) low[i] <= low_sum[i][31:0];"),
      ("cfg_hit   <= hit;", "cfg_hit   <= hit;\n      started   <= 1'b1;"),
      ("held      <= '0;", "held      <= '0;\n      started   <= 1'b0;")]),
    ("a low read of another counter keeps the held word", "bank_reference.sv",
     [("held      <= high[index];", "held      <= held | high[index];")]),
    ("high part survives a reset", "bank_reference.sv",
     [("high[i] <= '0;", "high[i] <= high[i];")]),
    ("low part above bit 7 survives a reset", "bank_reference.sv",
     [("low[i]  <= '0;", "low[i]  <= low[i] & ~32'hFF;")]),
    ("expected value taken one cycle late", "bank_bench.sv",
     [("      if (cfg_rd && in_bank(cfg_addr)) begin",
       "      foreach (total[i]) total[i] = (total[i] + inc[i]) & MASK;\n      if (cfg_rd && in_bank(cfg_addr)) begin"),
      ("      foreach (total[i]) total[i] = (total[i] + inc[i]) & MASK;\n      since_reset++;",
       "      since_reset++;")]),
    ("stimulus guard: the long run cut to 1,000 cycles", "bank_bench.sv",
     [("if (!short_run) long_run(LONG_CYCLES);", "if (!short_run) long_run(1000);")]),
    ("stimulus guard: no early reads", "bank_bench.sv",
     [("      early_reads(rotation, 1'b0,", "      if (0) early_reads(rotation, 1'b0,")]),
]


def run_bench(name, files):
    obj = os.path.join(build, name)
    os.makedirs(obj, exist_ok=True)
    sources = [files["bank_reference.sv"], files["bank_bench.sv"], os.path.join(here, "tb_bank.sv")]
    command = ["verilator", "--binary", "--timing", "-O2", "-j", os.environ.get("JOBS", "2"), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tb_bank", "-Mdir", obj] + sources
    with open(os.path.join(obj, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None
    result = subprocess.run([os.path.join(obj, "Vtb_bank"), "+verilator+rand+reset+2", "+verilator+seed+1"],
                            capture_output=True, text=True, timeout=600)
    with open(os.path.join(obj, "run.log"), "w") as log:
        log.write(result.stdout)
    return result.stdout


def edited(name, file, edits):
    text = open(os.path.join(here, file)).read()
    if file == "bank_reference.sv":
        text = text.replace("module bank_reference", "module fs_counter_bank", 1)
    for pattern, replacement in edits:
        if text.count(pattern) != 1:
            return None
        text = text.replace(pattern, replacement)
    path = os.path.join(build, name, file)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    open(path, "w").write(text)
    return path


def verdict(output):
    if output is None:
        return None
    match = re.search(r"^(\d+) passed, (\d+) failed$", output, re.M)
    return int(match.group(2)) if match else None


passed = failed = 0
files = {"bank_reference.sv": edited("reference", "bank_reference.sv", []),
         "bank_bench.sv": os.path.join(here, "bank_bench.sv")}
errors = verdict(run_bench("reference", files))
if errors == 0:
    print("reference bank: passes")
    passed += 1
else:
    print("reference bank: FAILED (%s)" % ("no verdict" if errors is None else "%d errors" % errors))
    failed += 1

for number, (label, file, edits) in enumerate(FAULTS):
    name = "fault%d" % number
    changed = dict(files)
    path = edited(name, file, edits)
    if path is None:
        print("fault '%s': pattern not found once" % label)
        failed += 1
        continue
    changed[file] = path
    if file == "bank_bench.sv":
        changed["bank_reference.sv"] = edited(name, "bank_reference.sv", [])
    output = run_bench(name, changed)
    errors = verdict(output)
    if errors is None:
        print("fault '%s': no verdict, see %s" % (label, os.path.join(build, name)))
        failed += 1
    elif errors > 0:
        first = next((line for line in output.splitlines() if line.startswith(("FAIL", "time-out"))), "")
        print("fault '%s': caught, %d errors, first: %s" % (label, errors, first[:150]))
        passed += 1
    else:
        print("fault '%s': NOT caught" % label)
        failed += 1

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)

#!/usr/bin/env bash
set -euo pipefail
BUILD=${BUILD:-build}
out=$BUILD/lint
mkdir -p "$out"
core_src=(rtl/core/fs_pkg.sv $(ls rtl/core/*.sv | grep -v fs_pkg.sv))
asic_wrap=(rtl/wrap/asic/*.sv)
fpga_wrap=(rtl/wrap/fpga/*.sv)
proto_src=(rtl/proto/*.sv)
status=0

# core with the asic sides, verilator
if verilator --lint-only -Wall -Wno-MULTITOP --top-module fs_core \
     flow/lint_waivers.vlt "${core_src[@]}" "${asic_wrap[@]}" > "$out/core.log" 2>&1; then
  echo "lint core: clean"
else
  echo "lint core: FAILED"; sed -n 1,60p "$out/core.log"; status=1
fi

# core elaborates with no fpga primitive, slang
if yosys -q -l "$out/core_slang.log" -p "read_slang --top fs_core ${core_src[*]} ${asic_wrap[*]}; hierarchy -check -top fs_core" > /dev/null 2>&1; then
  echo "lint core elaboration: no unknown module"
else
  echo "lint core elaboration: FAILED"; grep -iE "error" "$out/core_slang.log" | head -20; status=1
fi
primitives='\b(DP16KD|PDPW16KD|EHXPLLL|IDDRX1F|ODDRX1F|IDDRX2F|ODDRX2F|DCCA|DCSC|ECLKSYNCB|CLKDIVF|DELAYF|DELAYG|BB|IB|OB|OBZ|TRELLIS_[A-Z0-9_]+|MULT18X18D|ALU54B|LUT4|PFUMX|L6MUX21|CCU2C|FD1S3AX|FD1P3AX|FD1S3BX|FD1S3DX|FD1P3DX|IFS1P3DX|OFS1P3DX|USRMCLK|GSR|SGSR|JTAGG|OSCG|EXTREFB|DCUA)\b'
if grep -nE "$primitives" "${core_src[@]}" > "$out/core_primitives.log"; then
  echo "lint core primitives: FAILED"; cat "$out/core_primitives.log"; status=1
else
  echo "lint core primitives: none"
fi

# prototype top, fpga sides, with the cell declarations that synthesis reads
python3 flow/blackboxes.py "$out/ecp5_blackboxes.sv" 'rtl/proto/*.sv' 'rtl/wrap/fpga/*.sv' > /dev/null
if verilator --lint-only -Wall -Wno-MULTITOP --top-module fs_top flow/lint_waivers.vlt \
     "${core_src[@]}" "${fpga_wrap[@]}" "${proto_src[@]}" "$out/ecp5_blackboxes.sv" > "$out/top.log" 2>&1; then
  echo "lint top: clean"
else
  echo "lint top: FAILED"; sed -n 1,60p "$out/top.log"; status=1
fi
exit $status

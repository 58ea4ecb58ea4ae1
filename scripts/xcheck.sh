#!/usr/bin/env bash
# Icarus reads only part of the RTL's SystemVerilog, so Yosys elaborates the slice into one module
# first; its if and case statements become multiplexers, which pass an unknown select on as unknown.
# Usage: scripts/xcheck.sh [reset length in clk cycles, 16 by default]; XCHECK_SOURCES=DIR simulates
# the RTL of another tree.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
sources=${XCHECK_SOURCES:-$root}
out=${XCHECK_DIR:-build/bench/xcheck}
reset_cycles=${1:-16}
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$sources/design.json")
models=(rtl/models/fakeram7_128x64.sv rtl/models/fakeram7_256x256.sv rtl/models/fakeram_256x128.sv tb/xcheck_icg.v)

if ! yosys -q -l "$out/elaborate.log" -p "read_verilog -sv -lib ${models[*]}; read_slang ${rtl[*]/#/$sources/} --top denc_slice; hierarchy -top denc_slice; proc; opt_clean; write_verilog -noattr $out/denc_slice.v" > /dev/null; then
  tail -5 "$out/elaborate.log"
  echo "XCHECK FAIL: Yosys does not elaborate the slice"
  exit 1
fi
if ! iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" tb/xcheck_tb.sv "${models[@]}" "$out/denc_slice.v" > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "XCHECK FAIL: Icarus does not compile the slice"
  exit 1
fi
vvp -n "$out/xcheck.vvp" "+reset_cycles=$reset_cycles" | tee "$out/xcheck.log"
grep -q '^XCHECK PASS' "$out/xcheck.log"

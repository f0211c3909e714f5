#!/usr/bin/env bash
# four-state reset check of the control outputs in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  $files model/sram/fakeram7_256x32.sv model/sram/fakeram7_64x256.sv \
  tests/unit/ICGx2_ASAP7_75t_L.sv tests/xcheck/xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -qx "1 passed, 0 failed" "$out/xcheck.log"

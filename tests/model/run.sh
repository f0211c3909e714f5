#!/bin/sh
# usage: tests/model/run.sh [case file ...]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/model/tb
mkdir -p "$work"

if [ $# -eq 0 ]; then
  set -- "$root/tests/cases/fp24_convert.txt" \
         "$root/tests/cases/fp24_delta.txt" \
         "$root/tests/cases/reciprocal.txt" \
         "$root/tests/cases/fused_sum.txt" \
         "$root/tests/cases/triangle.txt"
fi
cases=$(printf '%s,' "$@")

if ! verilator --binary -j 4 -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
    --top-module tsi_model_tb -Mdir "$work/obj" \
    "$root/rtl/tsi_rcp_pkg.sv" "$root/model/tsi_model_pkg.sv" "$root/tests/model/tsi_model_tb.sv" \
    > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$work/obj/Vtsi_model_tb" +verilator+quiet "+cases=$cases" > "$work/run.log" 2>&1 || true
grep -v '^- ' "$work/run.log" || true

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
case $summary in
  *", 0 failed") exit 0 ;;
  *) exit 1 ;;
esac

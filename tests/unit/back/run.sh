#!/usr/bin/env bash
# usage: run.sh [tile scan source] [barycentric source]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
scan=${1:-$root/rtl/tsi_tile_scan.sv}
bary=${2:-$root/rtl/tsi_bary.sv}
work=$root/build/back/back
mkdir -p "$work"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module back_tb -Mdir "$work/obj" -o back_tb \
  "$root/rtl/tsi_rcp_pkg.sv" "$root/model/tsi_model_pkg.sv" \
  "$root/tests/unit/ICGx2_ASAP7_75t_L.sv" "$root/rtl/tsi_clock_gate.sv" \
  "$scan" "$bary" "$root/tests/unit/back/back_tb.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

passed=0
failed=0
for seed in 1 2 3; do
  "$work/obj/back_tb" +seed=$seed +verilator+quiet > "$work/run_$seed.log" 2>&1
  grep -E "^(ERROR|PASS|FAIL|rate|[0-9]+ quads)" "$work/run_$seed.log" | sed "s/^/seed $seed: /"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/run_$seed.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "seed $seed: no summary"
    tail -5 "$work/run_$seed.log"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

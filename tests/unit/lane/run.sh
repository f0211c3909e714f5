#!/usr/bin/env bash
# usage: run.sh [vectors per seed, default 1000000] [lane source, default rtl/tsi_lane.sv]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
vectors=${1:-1000000}
lane=${2:-$root/rtl/tsi_lane.sv}
work=$root/build/lane/bench
mkdir -p "$work"

verilator --binary --timing -j 4 -O3 -Wno-fatal \
  --top-module tsi_lane_tb -Mdir "$work/obj" -o tsi_lane_tb \
  "$root/rtl/tsi_rcp_pkg.sv" "$root/model/tsi_model_pkg.sv" \
  "$lane" "$root/rtl/tsi_lane_shift.sv" "$root/rtl/tsi_lane_flip.sv" \
  "$root/tests/unit/lane/tsi_lane_tb.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

seeds="11 23 37 41"
for seed in $seeds; do
  "$work/obj/tsi_lane_tb" +seed=$seed +vectors=$vectors +verilator+quiet \
    > "$work/run_$seed.log" 2>&1 &
done
wait

passed=0
failed=0
for seed in $seeds; do
  grep -E "^(FAIL|vectors|classes)" "$work/run_$seed.log" | head -12 | sed "s/^/seed $seed: /"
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

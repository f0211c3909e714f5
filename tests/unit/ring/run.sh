#!/usr/bin/env bash
# usage: run.sh [ring node source, default rtl/tsi_ring_node.sv]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
node=${1:-$root/rtl/tsi_ring_node.sv}
work=$root/build/back/ring
mkdir -p "$work"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ring_tb -Mdir "$work/obj" -o ring_tb \
  "$root/rtl/tsi_sync.sv" "$root/rtl/tsi_reset_sync.sv" "$node" \
  "$root/tests/unit/ring/ring_tb.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

passed=0
failed=0
for run in "1 1234" "2 3001" "3 777" "4 2222"; do
  set -- $run
  "$work/obj/ring_tb" +seed=$1 +phase=$2 +verilator+quiet > "$work/run_$1.log" 2>&1
  grep -E "^(ERROR|PASS|FAIL|oldest|slowest)" "$work/run_$1.log" | sed "s/^/seed $1: /"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/run_$1.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "seed $1: no summary"
    tail -5 "$work/run_$1.log"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

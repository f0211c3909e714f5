#!/usr/bin/env bash
# usage: tests/unit/front/run.sh [seed ...]
# RTL_DIR, WORK_DIR and TRIANGLES (random triangles per seed) override the defaults
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/front/bench}
seeds=${*:-1 2 3 4}
mkdir -p "$work"

verilator --binary --timing --assert -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module tb_front --Mdir "$work/obj" -o tb_front \
  "$rtl/tsi_rcp_pkg.sv" "$root/model/tsi_model_pkg.sv" \
  "$here/ICGx2_ASAP7_75t_L.sv" "$rtl/tsi_clock_gate.sv" \
  "$rtl/tsi_input.sv" "$rtl/tsi_alloc.sv" "$rtl/tsi_setup_edge.sv" \
  "$rtl/tsi_setup_rcp.sv" "$rtl/tsi_setup_attr.sv" \
  "$here/tb_front.sv" > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

for seed in $seeds; do
  "$work/obj/tb_front" +seed="$seed" +triangles="${TRIANGLES:-400}" \
    +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+quiet \
    > "$work/run_$seed.log" 2>&1 &
done
wait

passed=0
failed=0
for seed in $seeds; do
  grep -E "^(FAIL|throughput|%Error|%Warning)" "$work/run_$seed.log" | head -20 | sed "s/^/seed $seed: /"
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

#!/usr/bin/env bash
# the checks of every landing; the last line counts the steps that passed and failed
set -uo pipefail
cd "$(dirname "$0")/.."

# the function and flow lanes run side by side, each with a fixed share of the cores, so that
# neither starves the other (6 + 8 of 15 by default)
function_threads=${FUNCTION_THREADS:-6}
flow_threads=${FLOW_THREADS:-8}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
start=$SECONDS

step() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "$*" > "$logs/$name.log"
  "$@" >> "$logs/$name.log" 2>&1
  echo "$? $((SECONDS - begin))" > "$logs/$name.status"
}

# function lane
# a signoff run passes on PARTIAL or OPEN (exit 0) and fails on FAIL or ERROR. The bench, the coverage
# run and the mutants each build the RTL on their own, so they run side by side as three sign-off
# runs, each with its own folder; the mutants take the larger share of the lane's cores.
mutant_threads=$(( function_threads > 2 ? function_threads - 2 : 1 ))
function_lane() {
  step bench signoff run signoff/lonavala_tsi.toml --only lock,design,bench \
    -j 1 --out build/signoff/ci_bench &
  step coverage signoff run signoff/lonavala_tsi.toml --only coverage \
    -j 1 --out build/signoff/ci_coverage &
  step mutants signoff run signoff/lonavala_tsi.toml --only mutants \
    -j "$mutant_threads" --out build/signoff/ci_mutants &
  wait
  step model tests/model/run.sh
  step xcheck scripts/xcheck.sh
}

# flow lane
flow_lane() {
  step flow make --no-print-directory flow-ci THREADS="$flow_threads"
  step early signoff run signoff/lonavala_tsi.toml --early build/flow/results/3_2_scan_stitch.odb \
    -j "$flow_threads" --out build/signoff/ci_early
}

echo "function lane: $function_threads threads, flow lane: $flow_threads threads, logs in $logs"
function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait "$function_pid" "$flow_pid"

# logs and summary
steps=(bench coverage mutants model xcheck flow early)
for name in "${steps[@]}"; do
  echo
  echo "==== $name"
  cat "$logs/$name.log" 2>/dev/null || echo "no log"
done

echo
passed=0
failed=0
printf '%-10s %-6s %8s\n' step result seconds
for name in "${steps[@]}"; do
  read -r status seconds 2>/dev/null < "$logs/$name.status" || { status=missing; seconds=-; }
  if [ "$status" = 0 ]; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-10s %-6s %8s\n' "$name" "$result" "$seconds"
done
echo "wall time $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

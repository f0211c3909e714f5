#!/bin/sh
# usage: tb/run.sh [test ...], with DESIGN_FILES in place of the file list of design.json
set -e
cd "$(dirname "$0")/.."

out=build/bench
mkdir -p "$out"

if [ -z "$DESIGN_FILES" ]; then
  DESIGN_FILES="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(ls model/sram/*.sv)"
fi

# the kit has no Verilog view of its clock gate, so a model is written from its Liberty statetable
cat > "$out/cells.sv" <<'EOF'
module ICGx2_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF

bench_files="model/tsi_model_pkg.sv tb/tsi_tb.sv"
case " $DESIGN_FILES " in
  *" model/tsi_model_pkg.sv "*) bench_files="tb/tsi_tb.sv" ;;
esac

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tsi_tb -Itb -Mdir "$out/obj" -o tsi_tb \
  $DESIGN_FILES "$out/cells.sv" $bench_files > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

tests="${*:-workload ready_high ready_random ready_toggle ready_drop coef_reuse fill_rule fp_specials resets ring_registers}"
status=0
for test in $tests; do
  start=$(date +%s.%N)
  "$out/obj/tsi_tb" +test="$test" +period_ns=0.909 > "$out/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$out/$test.log" | grep -v '^$' | tail -1)
  printf '%-10s %6.2f s  %s\n' "$test" "$seconds" "$verdict"
  grep '^FIGURE' "$out/$test.log" || true
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status

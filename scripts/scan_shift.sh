#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

chains=24
odb=${1:-build/flow/results/3_2_scan_stitch.odb}
out=build/scan_sim/$(basename "$odb" .odb)
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

abort() {
  echo "$1"
  echo "0 passed, $chains failed"
  exit 1
}

[ -f "$odb" ] || abort "no database $odb"
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# netlist
ODB=$odb NETLIST=$out/netlist.v timeout 600 openroad -threads 1 -no_init -exit scripts/scan_shift/write_netlist.tcl \
  > "$out/netlist.log" 2>&1 || abort "write_verilog failed, see $out/netlist.log"

# cell models
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$platform"/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*)
done
script=""
for lib in "${libs[@]}"; do
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$out/cells.log" -p "${script}write_verilog -noattr $out/cells.v" > /dev/null \
  || abort "cell models failed, see $out/cells.log"

# read_liberty skips the ICG cells because their function is a statetable. Each ICG name gets a
# wrapper around the hand-written model instead
gates=$(zcat -f "${libs[@]}" | grep -o 'cell *( *ICGx[A-Za-z0-9_]*' | sed 's/.*( *//' | sort -u)
[ -n "$gates" ] || abort "no ICG cells found in the Liberty files"
for gate in $gates; do
  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  asap7_clock_gate model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' "$gate"
done > "$out/clock_gates.v"
models=("$out/cells.v" "$out/clock_gates.v" scripts/scan_shift/clock_gate_model.v
        model/sram/fakeram7_256x32.sv model/sram/fakeram7_64x256.sv)

# chains
python3 scripts/scan_shift/scan_chains.py trace --netlist "$out/netlist.v" --models "${models[@]}" \
  --chains $chains --table "$out/chains.txt" --summary "$out/chains.json" > "$out/trace.log" 2>&1 \
  || { cat "$out/trace.log"; abort "chain trace failed"; }

# bench
timeout 1800 verilator --binary --timing -j 4 --top-module scan_shift_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --Mdir "$out/obj" -o scan_shift_tb \
  tests/scan/scan_shift_tb.sv "$out/netlist.v" "${models[@]}" > "$out/build.log" 2>&1 \
  || abort "verilator failed, see $out/build.log"

# shift
status=0
timeout 600 "$out/obj/scan_shift_tb" +chains="$out/chains.txt" > "$out/shift.log" 2>&1 || status=$?
[ $status -eq 0 ] || echo "simulation exited with status $status, see $out/shift.log"

python3 scripts/scan_shift/scan_chains.py report --summary "$out/chains.json" --log "$out/shift.log" \
  | tee "$out/report.txt" || status=1
echo "$odb, $((SECONDS - start)) s, logs in $out"
exit $status

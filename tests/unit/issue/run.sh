#!/usr/bin/env bash
# Unit testbench of the coefficient and record stores, issue unit and
# varying pack.
# Usage: run.sh [seed]. LANE=rtl runs the real lane against the reference
# model instead of the stand-in; RTL_DIR selects another RTL folder.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=$root/build/issue/unit
seed=${1:-1}

lane=("$here/lane_standin.sv")
defines=()
if [ "${LANE:-standin}" = rtl ]; then
  lane=("$rtl/tsi_rcp_pkg.sv" "$root/model/tsi_model_pkg.sv" "$rtl/tsi_lane_shift.sv" "$rtl/tsi_lane_flip.sv" "$rtl/tsi_lane.sv")
  defines=(+define+TB_FUSED_SUM)
fi
echo "lane: ${lane[*]}"

mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module tb_issue --Mdir "$out/obj" -o tb_issue "${defines[@]}" \
  "${lane[@]:0:${#lane[@]}-1}" \
  "$here/tb_issue_pkg.sv" \
  "$root/model/sram/fakeram7_256x32.sv" \
  "$root/model/sram/fakeram7_64x256.sv" \
  "$rtl/tsi_sram_256x32.sv" \
  "$rtl/tsi_sram_64x256.sv" \
  "$rtl/tsi_coef_store.sv" \
  "$rtl/tsi_record_store.sv" \
  "$rtl/tsi_issue.sv" \
  "$rtl/tsi_vary_pack.sv" \
  "$here/icg_cell.sv" \
  "$rtl/tsi_clock_gate.sv" \
  "${lane[-1]}" \
  "$here/tb_issue.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/tb_issue" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  +verilator+quiet > "$out/run.log" 2>&1 || true
grep -v '^- ' "$out/run.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
case "$summary" in
  *" passed, 0 failed") exit 0 ;;
  *) exit 1 ;;
esac

#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit}/peak_merge
mkdir -p "$out"

if ! verilator --binary --timing --assert -j 4 --top-module peak_merge_tb -Mdir "$out" \
    "$root/rtl/dd_pkg.sv" "$root/rtl/clock_gate.sv" "$root/macros/ICGx1_ASAP7_75t_R.v" \
    "$root/tests/models/ICGx4_ASAP7_75t_R.v" "$root/rtl/peak_merge.sv" "$root/rtl/offset_divider.sv" "$root/rtl/peak_interp.sv" \
    "$root/rtl/track_predict.sv" "$root/tests/unit/peak_merge_tb.sv" \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL peak_merge: build"
  exit 1
fi

"$out/Vpeak_merge_tb" +verilator+seed+${SEED:-1} | tee "$out/run.log"
if ! grep -q "^PASS" "$out/run.log"; then
  echo "FAIL peak_merge"
  exit 1
fi

#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit}/track_predict
cases=${CASES:-$root/tests/cases/track_predict}
mkdir -p "$out"

if ! verilator --binary --timing --assert -j 4 --top-module track_predict_tb -Mdir "$out" \
    "$root/rtl/clock_gate.sv" "$root/macros/ICGx1_ASAP7_75t_R.v" "$root/tests/models/ICGx4_ASAP7_75t_R.v" \
    "$root/rtl/track_predict.sv" "$root/tests/unit/track_predict_tb.sv" \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL track_predict: build"
  exit 1
fi

"$out/Vtrack_predict_tb" +cases="$cases" | tee "$out/run.log"
if ! grep -q "^PASS" "$out/run.log"; then
  echo "FAIL track_predict"
  exit 1
fi

#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit}/meas_out
mkdir -p "$out"

if ! verilator --binary --timing --assert -j 4 --top-module meas_out_tb -Mdir "$out" \
    "$root/rtl/clock_gate.sv" "$root/macros/ICGx1_ASAP7_75t_R.v" "$root/tests/models/ICGx4_ASAP7_75t_R.v" \
    "$root/rtl/meas_out.sv" "$root/tests/unit/meas_out_tb.sv" \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL meas_out: build"
  exit 1
fi

"$out/Vmeas_out_tb" +verilator+seed+${SEED:-1} | tee "$out/run.log"
if ! grep -q "^PASS" "$out/run.log"; then
  echo "FAIL meas_out"
  exit 1
fi

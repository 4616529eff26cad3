#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit}/status_flag
mkdir -p "$out"

if ! verilator --binary --timing --assert -j 4 --top-module status_flag_tb -Mdir "$out" \
    "$root/rtl/clock_gate.sv" "$root/macros/ICGx1_ASAP7_75t_R.v" "$root/tests/models/ICGx4_ASAP7_75t_R.v" \
    "$root/rtl/reg_file.sv" "$root/tests/unit/status_flag_tb.sv" \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL status_flag: build"
  exit 1
fi

"$out/Vstatus_flag_tb" +verilator+seed+${SEED:-1} | tee "$out/run.log"
if ! grep -q "^PASS" "$out/run.log"; then
  echo "FAIL status_flag"
  exit 1
fi

#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit}/peak_interp
cases=${CASES:-$root/tests/cases/peak_interp}
mkdir -p "$out"

if ! verilator --binary --timing --assert -j 4 --top-module peak_interp_tb -Mdir "$out" \
    "$root/rtl/clock_gate.sv" "$root/macros/ICGx1_ASAP7_75t_R.v" "$root/tests/models/ICGx4_ASAP7_75t_R.v" \
    "$root/rtl/offset_divider.sv" "$root/rtl/peak_interp.sv" "$root/tests/unit/peak_interp_tb.sv" \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL peak_interp: build"
  exit 1
fi

"$out/Vpeak_interp_tb" +cases="$cases/cases.hex" | tee "$out/run.log"
if ! grep -q "^PASS" "$out/run.log"; then
  echo "FAIL peak_interp"
  exit 1
fi

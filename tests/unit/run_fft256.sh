#!/bin/sh
# usage: tests/unit/run_fft256.sh [widths...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fft/unit}
cases=${CASES:-$root/tests/cases/fft256}
widths=${*:-"12 14 16"}
sources="rtl/dd_pkg.sv rtl/clock_gate.sv macros/ICGx1_ASAP7_75t_R.v tests/models/ICGx4_ASAP7_75t_R.v
  rtl/twiddle_rom.sv rtl/sram_1r1w_64x64.sv macros/fakeregfile_64x64.v
  rtl/fft_delay_line.sv rtl/fft_delay_sram.sv rtl/fft_delay_sram_paired.sv rtl/fft_butterfly.sv
  rtl/fft_twiddle_multiply.sv rtl/fft_stage.sv rtl/fft256.sv tests/unit/fft256_tb.sv"
status=0

cd "$root" || exit 1
for width in $widths; do
  folder=$build/w$width
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal --top-module fft256_tb -GWIDTH="$width" \
      --Mdir "$folder" -o fft256_tb $sources > "$folder/build.log" 2>&1; then
    echo "W=$width: build failed, see $folder/build.log"
    status=1
    continue
  fi
  "$folder/fft256_tb" +cases="$cases" > "$folder/run.log" 2>&1
  grep "^W=" "$folder/run.log"
  grep -q '^PASS$' "$folder/run.log" || status=1
done

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  grep -h '^ERROR' "$build"/w*/run.log | head -n 20
  echo "FAIL"
fi
exit "$status"

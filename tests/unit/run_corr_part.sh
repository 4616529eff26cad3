#!/bin/sh
# usage: tests/unit/run_corr_part.sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/part/unit}
sources="rtl/dd_pkg.sv rtl/clock_gate.sv macros/ICGx1_ASAP7_75t_R.v tests/models/ICGx4_ASAP7_75t_R.v
  rtl/twiddle_rom.sv rtl/sram_1r1w_64x64.sv macros/fakeregfile_64x64.v
  rtl/fft_delay_line.sv rtl/fft_delay_sram.sv rtl/fft_delay_sram_paired.sv rtl/fft_butterfly.sv
  rtl/fft_twiddle_multiply.sv rtl/fft_stage.sv rtl/fft256.sv
  rtl/sram_1rw_256x32.sv macros/fakeram7_256x32.v rtl/sram_1r1w_128x64.sv macros/fakeregfile_128x64.v
  rtl/split_multiplier.sv rtl/bcast_relay.sv rtl/beat_decoder.sv rtl/quarter_mixer.sv rtl/code_mult.sv
  rtl/spectrum_buf.sv rtl/frame_tracker.sv rtl/map_accum.sv rtl/read_arbiter.sv rtl/peak_track.sv
  rtl/nbr_xchg.sv rtl/map_reader.sv rtl/peak_chain.sv rtl/corr_part.sv tests/unit/corr_part_tb.sv"
status=0

cd "$root" || exit 1
mkdir -p "$build"
if ! verilator --binary --timing --assert --build-jobs 4 -Wno-fatal --top-module corr_part_tb \
    --Mdir "$build" -o corr_part_tb $sources > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  exit 1
fi

# cases: seed, product shift, magnitude shift
# the second saturates most cells and the third leaves every cell 0, so ties decide the peaks
for case in "1 4 1" "2 0 0" "5 6 31" "6 1 9"; do
  set -- $case
  name="seed$1"
  "$build/corr_part_tb" +seed="$1" +prod_shift="$2" +mag_shift="$3" +dump="$build/$name.map" > "$build/$name.log" 2>&1
  echo "$name, shifts $2 $3:"
  grep -E '^(first block|last block|relay|last map|read data)' "$build/$name.log" | sed 's/^/  /'
  grep '^ERROR' "$build/$name.log" | head -n 20
  grep -q '^PASS$' "$build/$name.log" || status=1
  if python3 -c "import numpy" 2>/dev/null; then
    python3 tests/unit/corr_part_check.py "$build/$name.map" | sed 's/^/  /'
    [ "$(python3 tests/unit/corr_part_check.py "$build/$name.map" | tail -n 1 | cut -d' ' -f3)" = "0" ] || status=1
  else
    echo "  model comparison not run, numpy missing"
  fi
done

# the spectrum buffer check must fire when pass 0 follows the forward frame without the gap
"$build/corr_part_tb" +gap=0 > "$build/collide.log" 2>&1
if grep -q 'spectrum buffer read and write in one cycle' "$build/collide.log" && ! grep -q '^PASS$' "$build/collide.log"; then
  echo "gap 0: spectrum buffer check fired as expected"
else
  echo "gap 0: spectrum buffer check did not fire"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"

#!/usr/bin/env bash
# Extra source files given as arguments replace the files of the same name in rtl/.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit}/por_reset
seeds=${SEEDS:-256}
mkdir -p "$out"

fail() {
  echo "$1"
  echo "FAIL por_reset"
  exit 1
}

[ "$seeds" -ge 64 ] || fail "$seeds seeds asked for, at least 64 needed"

# sources
command -v verilator > /dev/null || fail "verilator not found"
sources=$(ls "$root"/rtl/*.sv | grep -v '/dd_pkg.sv$')
for extra in "$@"; do
  [ -f "$extra" ] || fail "no file $extra"
  extra=$(cd "$(dirname "$extra")" && pwd)/$(basename "$extra")
  name=$(basename "$extra")
  [ -f "$root/rtl/$name" ] || fail "$extra replaces no file of rtl/"
  sources=$(echo "$sources" | tr ' ' '\n' | grep -v "/$name\$")
  sources="$sources $extra"
  echo "replacing $name with $extra"
done

# build
start=$(date +%s)
rm -f "$out/obj/por_reset"
if ! verilator --binary --timing -j 4 --x-initial unique --x-assign unique --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --top-module por_reset_tb --Mdir "$out/obj" -o por_reset \
    "$root/rtl/dd_pkg.sv" $sources "$root"/macros/*.v "$root"/tests/models/*.v "$root/tests/unit/por_reset_tb.sv" \
    > "$out/build.log" 2>&1; then
  tail -40 "$out/build.log"
  fail "build failed, see $out/build.log"
fi
[ -x "$out/obj/por_reset" ] || fail "no binary after the build"
! grep -q "%Warning-MODDUP" "$out/build.log" || fail "a module is defined twice, see $out/build.log"
built=$(date +%s)
echo "built in $((built - start)) s"

# runs
# The seed's low two bits choose whether rst_n and axi_rst_n go low with each of the two power-on resets.
rm -f "$out"/seed_*.log
ran=0
passed=0
for seed in $(seq 1 "$seeds"); do
  log="$out/seed_$seed.log"
  timeout 60 "$out/obj/por_reset" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
    +reset_mode=$((seed % 4)) > "$log" 2>&1
  code=$?
  ran=$((ran + 1))
  if [ "$code" -eq 0 ] && grep -q "^PASS seed $seed\$" "$log" && ! grep -q "^FAIL" "$log"; then
    passed=$((passed + 1))
  else
    lines=$(grep "^FAIL cycle" "$log" || true)
    if [ -n "$lines" ]; then
      echo "$lines"
    else
      echo "FAIL cycle unknown seed $seed: no verdict (exit $code), see $log"
    fi
  fi
done
finished=$(date +%s)
echo "seeds run $ran, passed $passed, runs took $((finished - built)) s"

if [ "$ran" -ne "$seeds" ] || [ "$passed" -ne "$seeds" ]; then
  echo "FAIL por_reset"
  exit 1
fi
echo "PASS por_reset"

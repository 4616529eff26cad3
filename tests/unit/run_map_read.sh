#!/usr/bin/env bash
# Map reads outside a hold, at the ports of the top (tests/unit/map_read_tb.sv).
# Extra source files given as arguments replace the files of the same name in rtl/.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit}/map_read
mkdir -p "$out"

fail() {
  echo "$1"
  echo "FAIL map_read"
  exit 1
}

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
rm -f "$out/obj/map_read"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --top-module map_read_tb --Mdir "$out/obj" -o map_read \
    "$root/rtl/dd_pkg.sv" $sources "$root"/macros/*.v "$root"/tests/models/*.v "$root/tests/unit/map_read_tb.sv" \
    > "$out/build.log" 2>&1; then
  tail -40 "$out/build.log"
  fail "build failed, see $out/build.log"
fi
[ -x "$out/obj/map_read" ] || fail "no binary after the build"
! grep -q "%Warning-MODDUP" "$out/build.log" || fail "a module is defined twice, see $out/build.log"
built=$(date +%s)
echo "built in $((built - start)) s"

# run
log="$out/run.log"
timeout 300 "$out/obj/map_read" > "$log" 2>&1
code=$?
finished=$(date +%s)
grep -E "^(read|info|FAIL)" "$log" | head -200
echo "run took $((finished - built)) s, exit $code"
if [ "$code" -eq 0 ] && grep -q "^PASS map_read\$" "$log" && ! grep -q "^FAIL" "$log"; then
  echo "PASS map_read"
  exit 0
fi
grep -q "^FAIL cycle" "$log" || echo "FAIL cycle unknown: no verdict (exit $code), see $log"
echo "FAIL map_read"
exit 1

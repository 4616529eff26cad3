#!/bin/sh
# Builds and runs the top-level smoke test. Extra source files given as arguments are compiled too.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/smoke}
mkdir -p "$build"
sources=$(ls "$root"/rtl/*.sv | grep -v '/dd_pkg.sv$')
for extra in "$@"; do
  name=$(basename "$extra")
  sources=$(echo "$sources" | tr ' ' '\n' | grep -v "/$name\$")
  sources="$sources $extra"
done
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module dd_tracker_smoke_tb --Mdir "$build" -o smoke \
  "$root/rtl/dd_pkg.sv" $sources "$root"/macros/*.v "$root"/tests/models/*.v "$root/tests/unit/dd_tracker_smoke_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
"$build/smoke"

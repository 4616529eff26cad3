#!/bin/sh
set -u
cd "$(dirname "$0")/.."

runs="test=workload
test=hold_readout
test=reset_core
test=reset_axi
test=reset_power,seed=3
test=reset_power,seed=6
test=reset_sweep
test=saturation
test=map_edges
test=backpressure
test=full_scale
test=exchange"

build=${BENCH_BUILD:-build/verif}
mkdir -p "$build"
status=0

# model self-test
python3 model/test_model.py || status=1

# cases
rm -rf "$build/cases"
python3 model/make_cases.py --out "$build/cases" || exit 1
for name in $(ls "$build/cases"); do
  if ! diff -r -q "$build/cases/$name" "tests/cases/$name" >/dev/null; then
    echo "tests/cases/$name differs from the generator's output"
    status=1
  fi
done

# build
files="rtl/dd_pkg.sv $(ls rtl/*.sv | grep -v '/dd_pkg.sv$') $(ls macros/*.v tests/models/*.v) $(ls tb/*.sv) tests/gating/gate_closure_check.sv"
verilator --binary --timing -Wno-fatal -j 4 --top-module dd_tracker_tb \
  -Mdir "$build/obj" -o bench $files > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep '%Error' "$build/build.log" | head -20
  echo "bench build failed"
  exit 1
fi

# runs
total=0
for run in $runs; do
  args=$(echo "$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' ')
  log="$build/$(echo "$run" | tr '=,' '_-').log"
  start=$(date +%s.%N)
  timeout 120 "$build/obj/bench" $args +period_ns=0.941 > "$log" 2>&1
  code=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(tail -n 1 "$log")
  if [ $code -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion' "$log" \
     && [ "$(grep -v -e '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-24s %-4s %6.1f s  %s\n' "$run" "$result" "$seconds" "$(grep -m 1 -e '^ERROR' -e 'FIGURE' "$log")"
done

# partition alone, with neighbours that answer at once
part_runs="part=0,seed=1
part=3,seed=2"
part_files="$(python3 -c "import json; print(' '.join(json.load(open('designs/corr_part.json'))['files']))")"
verilator --binary --timing -Wno-fatal -j 4 --top-module corr_part_exchange_tb \
  -Mdir "$build/part_obj" -o bench $part_files $(ls macros/*.v tests/models/*.v) tb/corr_part_exchange_tb.sv > "$build/part_build.log" 2>&1
if [ $? -ne 0 ]; then
  grep '%Error' "$build/part_build.log" | head -20
  echo "partition bench build failed"
  exit 1
fi
for run in $part_runs; do
  args=$(echo "$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' ')
  log="$build/$(echo "$run" | tr '=,' '_-').log"
  start=$(date +%s.%N)
  timeout 60 "$build/part_obj/bench" $args +period_ns=0.941 > "$log" 2>&1
  code=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  if [ $code -eq 0 ] && [ "$(grep -v -e '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion' "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-24s %-4s %6.1f s  %s\n' "$run" "$result" "$seconds" "$(grep -m 1 -e '^ERROR' "$log")"
done
printf 'all runs %.1f s\n' "$total"
exit $status

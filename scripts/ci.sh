#!/bin/sh
# Every check that a landing is held to. Each step runs even when an earlier one fails, and the
# last line counts them.
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
    name=$1
    shift
    echo "== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "$out/$name.log"
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        tail -n 40 "$out/$name.log"
        echo "ci: $name FAILED"
    fi
}

# A step that reads only the sources runs in the background beside the flow's steps; its verdict is
# written to a file and read once all have ended. A step with no verdict file counts as failed.
background=""
background_step() {
    name=$1
    shift
    echo "== $name (in the background): $*"
    rm -f "$out/$name.status"
    ( if "$@" > "$out/$name.log" 2>&1; then echo pass; else echo fail; fi > "$out/$name.status" ) &
    background="$background $name"
}

collect() {
    wait
    for name in $background; do
        echo "== $name (from the background)"
        if [ "$(cat "$out/$name.status" 2> /dev/null)" = pass ]; then
            passed=$((passed + 1))
            tail -n 3 "$out/$name.log"
            echo "ci: $name passed"
        else
            failed=$((failed + 1))
            tail -n 40 "$out/$name.log"
            echo "ci: $name FAILED"
        fi
    done
}

# function: lock, design, bench and mutants at both levels in both grades, coverage, and the top's planted faults
# These read the sources alone, each into its own folder, so they run beside the flow's steps below.
background_step signoff_top signoff run signoff/dd_tracker.toml --only lock,design,bench,coverage,mutants,faults --out "$out/signoff_top"
background_step signoff_part signoff run signoff/corr_part.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_part"
background_step signoff_top_1250 signoff run signoff/dd_tracker_1250.toml --only lock,design,bench,mutants --out "$out/signoff_top_1250"
background_step signoff_part_1250 signoff run signoff/corr_part_1250.toml --only lock,design,bench,mutants --out "$out/signoff_part_1250"

# unit benches of the measurement port, the STATUS flags, power-on reset and map reads outside a hold
step unit make unit UNIT_OUT="$out/unit"

# partition flow through placement, with its own checks of constraints, macros and supplies
step partition_place make place

# spare cells of the placed partition against its floorplan
step partition_spares make spare-check-place

# placed partition netlist against the RTL
step partition_equiv make equiv

# constraints and taps of each level before routing, in both grades
step early_part signoff run signoff/corr_part.toml --early build/corr_part/4_place.def --out "$out/early_part"
step early_part_1250 signoff run signoff/corr_part_1250.toml --early build/corr_part/4_place.def --out "$out/early_part_1250"
step top_synth make part-views top-synth
step early_top signoff run signoff/dd_tracker.toml --early build/dd_tracker/synth.v --out "$out/early_top"
step early_top_1250 signoff run signoff/dd_tracker_1250.toml --early build/dd_tracker/synth.v --out "$out/early_top_1250"

# port budgets of both grades read from the configurations, and the reader seen to fail on bad input
step handoff_budgets make handoff-budgets-fault

# floorplan and scan targets of the placed partition and the placed top
step floorplan_check make check_floorplan
step top_floorplan_check make top-place top-check-floorplan
step top_pins_fault make top-check-pins-fault

# the project's own simulation checks: four-state outputs after reset, latencies, scan shift
step x_check make x-check
step latency_check make latency-check
step scan_check make scan-check

# clock gates against the work of their units in the sustained workload, and the check seen to fail on a gate
# held open
step gating_check make gating-check
step gating_check_fault make gating-check-fault

collect
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

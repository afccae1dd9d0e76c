#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED, last lines of $out/$name.log:"
        tail -25 "$out/$name.log"
    fi
    grep -E "^SIGNOFF|^(check|floorplan check|  FAIL|\[.*Verdict)" "$out/$name.log" | tail -12
}

# Check the sources of both levels
step port-function signoff run signoff/wmb_port.toml -j "$threads" --only lock,design,bench,mutants --out "$out/port-function"
step top-function signoff run signoff/wmb_top.toml -j "$((threads * 2))" --only lock,design,bench,mutants --out "$out/top-function"

# Place the port
step port-global-place make global-place-port THREADS="$threads"
step port-equivalence make equiv-placed-port THREADS="$threads"
step port-floorplan make floorplan-check-port THREADS="$threads"
step floorplan-check-refuses make floorplan-check-fails-port THREADS="$threads"

# Hold the constraints of both levels to the limits
step port-early signoff run signoff/wmb_port.toml -j "$threads" --early build/wmb_port/3_global_place.def --out "$out/port-early"
step top-synthesis make synth-top THREADS="$threads"
step port-views make views-port VIEW_STAGE=4_place THREADS="$threads"
step top-early signoff run signoff/wmb_top.toml -j "$threads" --early build/wmb_top/synth.v --out "$out/top-early"

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

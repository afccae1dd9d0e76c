#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
out=build/ci
mkdir -p "$out"
prefix=ci
source scripts/steps.sh

# Count a sign-off run that ends open as open
step steps-count bash scripts/test_steps.sh

# Check the sources of both levels
step port-function signoff run signoff/wmb_port.toml -j "$threads" --only lock,design,bench,mutants --out "$out/port-function"
step top-function signoff run signoff/wmb_top.toml -j "$((threads * 2))" --only lock,design,bench,mutants --out "$out/top-function"

# Measure line and branch coverage of both levels
step port-coverage signoff run signoff/wmb_port.toml -j "$threads" --only coverage --out "$out/port-coverage"
step top-coverage signoff run signoff/wmb_top.toml -j "$threads" --only coverage --out "$out/top-coverage"

# Place the port
step port-global-place make global-place-port THREADS="$threads"
step port-equivalence make equiv-placed-port THREADS="$threads"
step port-floorplan make floorplan-check-port THREADS="$threads"
step floorplan-check-refuses make floorplan-check-fails-port THREADS="$threads"
step freeze-check-refuses make freeze-check-fails THREADS="$threads"

# Hold the constraints of both levels to the limits
step port-early signoff run signoff/wmb_port.toml -j "$threads" --early build/wmb_port/3_global_place.def --out "$out/port-early"
step top-synthesis make synth-top THREADS="$threads"
step port-views make views-port VIEW_STAGE=4_place THREADS="$threads"
step top-early signoff run signoff/wmb_top.toml -j "$threads" --early build/wmb_top/synth.v --out "$out/top-early"

# Run the project's own simulation checks on the RTL and the placed port
step xcheck-port make xcheck-port THREADS="$threads"
step xcheck-top make xcheck-top THREADS="$threads"
step xcheck-refuses make xcheck-fails THREADS="$threads"
step scan-shift-port make scan-shift-port PORT_SCAN_NETLIST=build/wmb_port/4_place.v THREADS="$threads"
step scan-shift-refuses make scan-shift-fails-port PORT_SCAN_NETLIST=build/wmb_port/4_place.v THREADS="$threads"

finish_steps

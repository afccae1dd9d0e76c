#!/usr/bin/env bash
# Sign-off of both levels
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}

# Give the sign-off runs their own job count
# The layouts repeat only at the thread count they were made with, while the
# sign-off runs may take more cores once nothing else runs.
jobs=${SIGNOFF_JOBS:-$threads}

# Pass further options to both sign-off runs
# SIGNOFF_FLAGS=--release judges a release by its bars, under which nothing may
# be open, and SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv.
# The command takes only one of the two in a run.
read -r -a signoff_flags <<< "${SIGNOFF_FLAGS:-}"
out=build/signoff-steps
mkdir -p "$out"
prefix=signoff
pending_file=signoff/pending
source scripts/steps.sh

# Build both levels and the ECO to their hand-off views
step build make handoff THREADS="$threads"

# Start the top's sign-off beside the rest
# The top that is handed off is the boundary ECO on the routed top, which
# the build step makes from the top's final database. Its timing audits
# trace each of the top's ports by itself on one thread for hours, so every
# step that does not read its results runs meanwhile.
start_step top-signoff signoff run signoff/wmb_top_eco.toml -j "$jobs" "${signoff_flags[@]}"

# Sign off the port and run its own checks
step port-signoff signoff run signoff/wmb_port.toml -j "$jobs" "${signoff_flags[@]}"
step scan_shift_port make scan-shift-port THREADS="$threads"
step xcheck_port make xcheck-port THREADS="$threads"
step layout_checks_port make -k layout-checks-port THREADS="$threads"

# Run the top's own checks
step scan_shift_top make scan-shift-top THREADS="$threads"
step xcheck_top make xcheck-top THREADS="$threads"
step clock_tree_top make clock-tree-top THREADS="$threads"
step clock_tree_hierarchy make clock-tree-hierarchy THREADS="$threads"
step clock_slew_top make clock-slew-top THREADS="$threads"
step cell_mix_top make cell-mix-top THREADS="$threads"
step channels_top make channels-top THREADS="$threads"
step flat_timing make flat-timing THREADS="$threads"
step reset_budget_top make reset-budget-top THREADS="$threads"

# Build the top again from the port's hand-off views alone, and time its views against flat timing
step top_from_views make top-from-views THREADS="$threads"
step views_timing_top make views-timing-top views-timing-top-TT THREADS="$threads"

# Read the hand-off constraints alone and hold them to the working ones
step handoff_sdc_check make handoff-sdc-check THREADS="$threads"

# Count both levels' cells on the layouts just built
step cell_counts make cell-counts THREADS="$threads"

# See every check refuse its bad case
step checks_refuse make -k scan-shift-fails-port xcheck-fails layout-checks-fail-port freeze-check-fails cell-counts-fail views-timing-fails-top handoff-sdc-fails reset-budget-fails THREADS="$threads"

# Wait for the top's sign-off, and check its IR drop with the memories at their specified power
# The top's bad cases include one of the IR check, which reads the same power.
wait_step top-signoff
step ir_drop_top make ir-drop-top THREADS="$threads"
step checks_refuse_top make -k layout-checks-fail-top THREADS="$threads"

finish_steps

#!/usr/bin/env bash
# Step counting test
set -u
cd "$(dirname "$0")/.."

out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
prefix=steps-test
pending_file=tests/cases/steps_pending
source scripts/steps.sh

# Run one step of each kind
step ends-open cat tests/cases/signoff_open.log
step ends-pass echo "SIGNOFF PASS wmb_port: 30 passed"
step fails false
step fails-open false

# Expect one of each and name the open check
echo "steps test: $passed passed, $failed failed, $open open, open steps:$open_items"
if [ "$passed" -eq 1 ] && [ "$failed" -eq 1 ] && [ "$open" -eq 2 ] && [[ $open_items == *"ends-open(slack)"* ]]; then
    echo "steps test: PASS"
else
    echo "steps test: FAIL, expected 1 passed, 1 failed and 2 open with ends-open(slack)"
    exit 1
fi

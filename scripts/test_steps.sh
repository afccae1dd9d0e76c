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
# Their own lines are indented, so that no line of this test's log reads as a
# verdict of the sign-off command to the counter that runs the test.
{
    step ends-open cat tests/cases/signoff_open.log
    step ends-pass echo "SIGNOFF PASS wmb_port: 30 passed"
    step fails false
    step fails-open false
    start_step runs-aside cat tests/cases/signoff_open.log
    step passes true
    wait_step runs-aside
} > "$out/steps.txt"
sed 's/^/  /' "$out/steps.txt"

# Expect one of each and name the open check
echo "steps test: $passed passed, $failed failed, $open open, open steps:$open_items"
if [ "$passed" -eq 2 ] && [ "$failed" -eq 1 ] && [ "$open" -eq 3 ] && [[ $open_items == *"ends-open(slack)"* ]] \
    && [[ $open_items == *"runs-aside(slack)"* ]]; then
    echo "steps test: PASS"
else
    echo "steps test: FAIL, expected 2 passed, 1 failed and 3 open with ends-open(slack) and runs-aside(slack)"
    exit 1
fi

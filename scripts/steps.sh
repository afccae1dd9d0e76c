# Counted steps for the CI and sign-off scripts

passed=0
failed=0
open=0
failures=""
open_items=""

# Count one finished step from its exit status and log
# A step that fails while its name stands in signoff/pending counts as open.
count_step() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        # Count a sign-off run that ends open as open
        # The sign-off command exits 0 on SIGNOFF OPEN, where every failure
        # stands on the pending list, so its verdict line decides.
        local verdict
        verdict=$(grep -E '^SIGNOFF [A-Z]+' "$out/$name.log" | tail -1)
        if [[ $verdict == "SIGNOFF OPEN"* ]]; then
            local items
            items=$(grep -E '^(FAIL|OPEN) +[a-z_]+ ' "$out/$name.log" | awk '{ print $2 }' | sort -u | paste -sd, -)
            open=$((open + 1))
            open_items="$open_items $name(${items:-unnamed})"
            echo "$prefix: $name ended SIGNOFF OPEN, open checks: ${items:-none named in the log}"
        else
            passed=$((passed + 1))
            echo "$prefix: $name passed"
        fi
    elif [ -n "${pending_file:-}" ] && grep -q "^$name  " "$pending_file"; then
        open=$((open + 1))
        open_items="$open_items $name"
        echo "$prefix: $name failed, open in $pending_file"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "$prefix: $name FAILED, last lines of $out/$name.log:"
        tail -25 "$out/$name.log"
    fi
    grep -E "^SIGNOFF|^(PASS|FAIL) |^(check|floorplan check|  FAIL|\[.*Verdict)|: (PASS|FAIL)" "$out/$name.log" | tail -12
}

# Run one step and count it
step() {
    local name=$1
    shift
    echo "$prefix: $name, started $(date -u +%H:%M:%S)"
    local status=0
    "$@" > "$out/$name.log" 2>&1 || status=$?
    echo "$prefix: $name, ended $(date -u +%H:%M:%S)"
    count_step "$name" "$status"
}

# Start one step in the background, to be counted by wait_step
start_step() {
    local name=$1
    shift
    echo "$prefix: $name, started in the background $(date -u +%H:%M:%S)"
    rm -f "$out/$name.status"
    { "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status"; } &
    eval "background_$(echo "$name" | tr -c 'a-zA-Z0-9_\n' _)=$!"
}

# Wait for a step started in the background and count it
# A step whose status was never written counts as failed.
wait_step() {
    local name=$1 variable
    variable="background_$(echo "$name" | tr -c 'a-zA-Z0-9_\n' _)"
    wait "${!variable}"
    echo "$prefix: $name, ended $(date -u +%H:%M:%S)"
    count_step "$name" "$(cat "$out/$name.status" 2>/dev/null || echo 1)"
}

# Print the count and fail on any step that is not open
finish_steps() {
    echo "$prefix: failed steps:${failures:- none}"
    [ "$open" -eq 0 ] || echo "$prefix: open steps:$open_items"
    echo "$passed passed, $failed failed, $open open"
    [ "$failed" -eq 0 ]
}

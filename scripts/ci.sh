#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh
# Runs the integration steps and counts the results
# ------------------------------------------------------------------------------
set -u

label=${STEPS_LABEL:-ci}
log_dir=build/$label
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        failures+=("$step")
        verdict=FAIL
    fi
    printf '%-4s  %-20s %4d s\n' "$verdict" "$step" $(( $(date +%s) - start ))
    tail -n 5 "$log_dir/$step.log" | sed 's/^/      /'
done

for step in "${failures[@]}"; do
    echo "---- $step (last 40 lines)"
    tail -n 40 "$log_dir/$step.log"
done
echo "$label: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

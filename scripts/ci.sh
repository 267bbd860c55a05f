#!/bin/bash
# Continuous-integration steps

set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
failed_steps=()

# Run one step and count its outcome
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

step model-test make --no-print-directory model-test
step bench make --no-print-directory bench
step grade-check make --no-print-directory grade-check
step place make --no-print-directory place
step check-floorplan make --no-print-directory check-floorplan
step check-floorplan-bad make --no-print-directory check-floorplan-bad
step check-floorplan-straps-bad make --no-print-directory check-floorplan-straps-bad
step spare-map-placed make --no-print-directory spare-map-placed
step spare-map-bad make --no-print-directory spare-map-bad
step unconstrained-bad make --no-print-directory unconstrained-bad
step power-sources-check make --no-print-directory power-sources-check
step equivalence make --no-print-directory equivalence
step early make --no-print-directory early
step reset-check make --no-print-directory reset-check
step reset-check-bad make --no-print-directory reset-check-bad
step xcheck make --no-print-directory xcheck
step xcheck-bad make --no-print-directory xcheck-bad
step xcheck-bad-detect make --no-print-directory xcheck-bad-detect
step xcheck-bad-read make --no-print-directory xcheck-bad-read
step enable-seeds make --no-print-directory enable-seeds
step scan-check make --no-print-directory scan-check
step scan-check-bad make --no-print-directory scan-check-bad
step layout make --no-print-directory gds
step change-equivalence make --no-print-directory change-equivalence
step frozen-change-check make --no-print-directory -f flow.mk frozen-change-check
step frozen-change-bad make --no-print-directory -f flow.mk frozen-change-bad
step trunk-spacing-bad make --no-print-directory -f flow.mk trunk-spacing-bad
step clock-path-check make --no-print-directory -f flow.mk clock-path-check
step clock-path-bad make --no-print-directory -f flow.mk clock-path-bad

if [ $failed -ne 0 ]; then
    echo "ci: failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
test $failed -eq 0

#!/bin/bash
# Checks of every landing, in order; prints a pass/fail count and fails on any failure.

steps=(
  "check-cases"
  "model-test"
  "function"
  "speed-grade-function"
  "check-stage-inputs"
  "ci-flow"
  "speed-grade-eco-early-placed"
  "compact-early-placed"
  "compact-eco-early-placed"
)
passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

for step in "${failures[@]}"; do
  echo "failed: $step"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

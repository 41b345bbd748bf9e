#!/usr/bin/env bash
# CI steps on a landing

set -u
cd "$(dirname "$0")/.."

steps=(
  "function:make function"
  "mutants:make mutants"
  "model-test:make model-test"
  "flow:make ci-flow"
)

passed=0
failed=0
failures=()

# Run each step and keep going
for entry in "${steps[@]}"; do
  name=${entry%%:*}
  command=${entry#*:}
  echo "ci: step $name ($command) started at $(date -u +%H:%M:%S)"
  start=$SECONDS
  if $command; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
done

# Summarise
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# CI steps on a landing

set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"

# Independent steps, run side by side to stay near 20 minutes
steps=(
  "function:make function THREADS=4"
  "mutants:make mutants THREADS=4"
  "coverage:make coverage THREADS=3"
  "model-test:make model-test"
  "xprop:make xprop xprop-bad"
  "queue-count:make queue-count-bad wait-count-bad THREADS=3"
  "flow:make -j3 ci-flow THREADS=8"
)

declare -A pids
declare -A starts

# Start every step with its own log
for entry in "${steps[@]}"; do
  name=${entry%%:*}
  command=${entry#*:}
  echo "ci: step $name started: $command"
  starts[$name]=$SECONDS
  $command > "$logs/$name.log" 2>&1 &
  pids[$name]=$!
done

passed=0
failed=0
failures=()

# Collect each step in order and show the end of its log
for entry in "${steps[@]}"; do
  name=${entry%%:*}
  if wait "${pids[$name]}"; then
    passed=$((passed + 1))
    verdict=passed
  else
    failed=$((failed + 1))
    failures+=("$name")
    verdict=FAILED
  fi
  echo "ci: step $name $verdict after $((SECONDS - ${starts[$name]})) s; last lines of $logs/$name.log:"
  tail -n 25 "$logs/$name.log" | sed 's/^/    /'
done

# Summarise
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

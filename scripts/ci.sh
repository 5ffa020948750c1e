#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# Count one step's result, showing the end of its log on a failure
record() {
  local name=$1
  local status=$2
  local timing=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: pass  $name$timing"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL  $name$timing, last lines of $LOGS/$name.log:"
    tail -n 40 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# Run one named step and log it
step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  echo "ci: start $name"
  "$@" > "$LOGS/$name.log" 2>&1 || status=$?
  record "$name" $status " ($((SECONDS - start)) s)"
}

# Model, generated files and documents
step model_selftest python3 model/mfd_model.py --selftest
step cases_current make cases-check
step twiddle_current make twiddle-check
step documents make doc-check

# Function checks and the slice flow side by side
signoff run signoff/mfd_top.toml --only lock,design,bench,coverage,mutants > "$LOGS/signoff_top_function.log" 2>&1 &
top_function=$!
signoff run signoff/mfd_slice.toml --only lock,design,bench,coverage,mutants > "$LOGS/signoff_slice_function.log" 2>&1 &
slice_function=$!

step slice_flow_to_placement make THREADS=8 mfd_slice-check
step slice_targets make THREADS=8 mfd_slice-targets
step slice_targets_fail_on_bad_input make THREADS=8 targets-selftest
step slice_early signoff run signoff/mfd_slice.toml --early build/mfd_slice/3_3_resize.odb
step top_synthesis make THREADS=8 mfd_top-synth
step top_early signoff run signoff/mfd_top.toml --early build/mfd_top/1_synth.v

# Collect the function checks
echo "ci: waiting for the function checks of both levels"
wait_step() {
  local status=0
  wait "$2" || status=$?
  record "$1" $status ""
}
wait_step signoff_top_function $top_function
wait_step signoff_slice_function $slice_function

echo
if [ $failed -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]

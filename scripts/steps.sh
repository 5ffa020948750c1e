# Step bookkeeping for CI and sign-off
# The caller sets LOGS before sourcing this file.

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
    echo "$STEP_PREFIX: pass  $name$timing"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "$STEP_PREFIX: FAIL  $name$timing, last lines of $LOGS/$name.log:"
    tail -n 40 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# Run one named step and log it
step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  echo "$STEP_PREFIX: start $name"
  "$@" > "$LOGS/$name.log" 2>&1 || status=$?
  record "$name" $status " ($((SECONDS - start)) s)"
}

# Wait for a step started in the background
wait_step() {
  local status=0
  wait "$2" || status=$?
  record "$1" $status ""
}

# Run the sign-off command and pass on SIGNOFF PASS alone
# A run that ends OPEN, with every miss on the pending list, exits 0 too, so
# the verdict in its report decides. $1 is the configuration, the rest goes
# to signoff run.
verdict() {
  local config=$1
  shift
  signoff run "$config" "$@"
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "build/signoff/$(basename "$config" .toml)/report.json"
}

# Print the totals and return the verdict
summary() {
  echo
  if [ $failed -ne 0 ]; then
    echo "$STEP_PREFIX: failed steps: ${failures[*]}"
  fi
  echo "$STEP_PREFIX: $passed passed, $failed failed"
  [ $failed -eq 0 ]
}

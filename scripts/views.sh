#!/usr/bin/env bash
# Timing views of both levels, their sign-off and their check (release 1.2's procedure)
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
VIEW_JOBS=${VIEW_JOBS:-10}
PART=${1:-all}
case $PART in
  slice|top|all) ;;
  *) echo "usage: scripts/views.sh [slice|top]"; exit 2 ;;
esac
LOGS=build/views/logs
mkdir -p "$LOGS"
STEP_PREFIX=views
source scripts/steps.sh

# Check that the levels' databases are in place
# The views are written from them and never build them: make signoff does.
inputs="build/mfd_slice/final.odb build/mfd_slice/final.def build/signoff/mfd_slice/report.json"
if [ "$PART" != slice ]; then
  inputs="$inputs build/mfd_top/final.odb build/mfd_top/final.def build/mfd_top/final.gds"
fi
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "views: FAIL, $file is missing: run make signoff first"
    exit 1
  fi
done

# Write the slice's views and sign it off against the committed budgets
# Neither needs the top, so make signoff runs this part while the top is
# routed. The top part then measures the budgets that the top leaves and
# compares them with the committed ones.
step slice_views make -j 3 mfd_slice-views
if [ "$PART" != top ]; then
  step view_writer_fails_on_bad_input make view-writer-selftest
  echo "$STEP_PREFIX: start slice_budgets_signoff"
  verdict signoff/mfd_slice_budgets.toml -j 6 --record > "$LOGS/slice_budgets_signoff.log" 2>&1 &
  budgets_signoff=$!
fi

if [ "$PART" != slice ]; then

  # Sign the top off on the slice's views
  step top_signoff verdict signoff/mfd_top_views.toml -j $VIEW_JOBS --record

  # Measure the slice's budgets as built, writing the top's views meanwhile
  make -j 3 mfd_top-views > "$LOGS/top_views.log" 2>&1 &
  top_views=$!
  failed_before=$failed
  step slice_budgets_current make slice-budgets
  if [ $failed -eq $failed_before ]; then
    step slice_budgets_check make slice-budgets-check
    step slice_budgets_check_fails_on_bad_input make slice-budgets-selftest
  else
    # Leave out the checks that read the committed budgets
    # Without a measurement equal to them, they would judge the slice against
    # budgets that this top may not leave. Where the measurement differs,
    # commit it from build/budgets, then run them and the budgets' sign-off
    # again.
    for name in slice_budgets_check slice_budgets_check_fails_on_bad_input; do
      failed=$((failed + 1))
      failures+=("$name")
      echo "$STEP_PREFIX: FAIL  $name, not run: no measurement of the budgets equal to the committed ones"
    done
  fi
  wait_step top_views $top_views

  # Check both levels' views against flat timing
  step view_check make view-check
  step view_check_fails_on_release_1_1_views make view-check-release-1-1
  step view_check_fails_on_bad_input make view-check-selftest
fi

if [ "$PART" != top ]; then
  wait_step slice_budgets_signoff $budgets_signoff
fi

summary

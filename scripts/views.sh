#!/usr/bin/env bash
# Timing views of both levels, their sign-off and their check (release 1.2's procedure)
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
VIEW_JOBS=${VIEW_JOBS:-10}
LOGS=build/views/logs
mkdir -p "$LOGS"
STEP_PREFIX=views
source scripts/steps.sh

# Check that the levels' databases are in place
# The views are written from them and never build them: make signoff does.
for file in build/mfd_slice/final.odb build/mfd_slice/final.def build/signoff/mfd_slice/report.json \
    build/mfd_top/final.odb build/mfd_top/final.def build/mfd_top/final.gds; do
  if [ ! -f "$file" ]; then
    echo "views: FAIL, $file is missing: run make signoff first"
    exit 1
  fi
done

# Sign the top off on the slice's new views
step slice_views make -j 3 mfd_slice-views
step top_signoff verdict signoff/mfd_top_views.toml -j $VIEW_JOBS --record

# Measure the slice's budgets as built and sign it off against them
# The top's views are written meanwhile.
make -j 3 mfd_top-views > "$LOGS/top_views.log" 2>&1 &
top_views=$!
failed_before=$failed
step slice_budgets_current make slice-budgets
if [ $failed -eq $failed_before ]; then
  step slice_budgets_signoff verdict signoff/mfd_slice_budgets.toml -j 6 --record
  step slice_budgets_check make slice-budgets-check
  step slice_budgets_check_fails_on_bad_input make slice-budgets-selftest
else
  # Leave out the steps that read the committed budgets
  # They would judge the slice against budgets that this top no longer
  # leaves. Commit the measurement in build/budgets first, then run them.
  for name in slice_budgets_signoff slice_budgets_check slice_budgets_check_fails_on_bad_input; do
    failed=$((failed + 1))
    failures+=("$name")
    echo "$STEP_PREFIX: FAIL  $name, not run: the committed budgets differ from their measurement"
  done
fi
wait_step top_views $top_views

# Check both levels' views against flat timing
step view_check make view-check
step view_check_fails_on_release_1_1_views make view-check-release-1-1
step view_check_fails_on_bad_input make view-check-selftest
step view_writer_fails_on_bad_input make view-writer-selftest

summary

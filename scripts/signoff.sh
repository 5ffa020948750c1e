#!/usr/bin/env bash
# Full sign-off of every release
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/signoff_logs
mkdir -p "$LOGS"
STEP_PREFIX=signoff
source scripts/steps.sh

# Build the slice to its pins, then its layout and the top's placement side by side
# The top is placed from the slice's shape view, so it need not wait for the
# routed slice.
step slice_shape make THREADS=$THREADS mfd_slice-shape
make THREADS=$THREADS mfd_top-stitch > "$LOGS/top_placement.log" 2>&1 &
top_placement=$!
step slice_layout make THREADS=$THREADS mfd_slice-final mfd_slice-abstract
wait_step top_placement $top_placement

# Sign the slice off while the top is routed
# The top's run takes the slice's drc and lvs from it. The slice's views and
# budgets' sign-off, its antenna check and the RTL checks follow in the same
# chain, which counts its own steps.
(
  passed=0
  failed=0
  failures=()
  step signoff_slice verdict signoff/mfd_slice.toml -j 6 --record
  step views_slice scripts/views.sh slice
  step slice_antenna make THREADS=4 mfd_slice-antenna
  step antenna_fails_on_bad_input make antenna-selftest
  step replica_latency make replica-latency
  step reset_crossing make reset-crossing
  step reset_crossing_fails_on_release_1_1 make reset-crossing-selftest
  summary
) &
slice_checks=$!
step top_layout make THREADS=$THREADS mfd_top-final
wait_step slice_checks $slice_checks

# Check the top's committed supply points against its grid
step power_sources_current make power-sources-check

# Sign the top off and write the timing views side by side
# Each chain counts its own steps. The top's sign-off on the slice's views
# and the view check are the longest part; the layout checks run beside both.
(
  passed=0
  failed=0
  failures=()
  step signoff_top verdict signoff/mfd_top.toml -j 6 --record
  step flat_timing make flat-timing
  summary
) &
top_checks=$!
VIEW_JOBS=6 scripts/views.sh top &
views=$!

# Run the project's own checks on the final layouts
step top_antenna make THREADS=4 mfd_top-antenna
step slice_targets make THREADS=$THREADS mfd_slice-targets-final
step top_targets make THREADS=$THREADS mfd_top-targets-final
step scan_shift make scan-shift
step mbist_gate make mbist-gate
step reset_xcheck make reset-xcheck
step top_offgrid make offgrid-check
step top_offgrid_fails_on_bad_input make offgrid-selftest
wait_step top_checks $top_checks
wait_step views $views

summary

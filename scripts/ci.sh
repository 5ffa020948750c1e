#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
STEP_PREFIX=ci
source scripts/steps.sh

# Model, generated files and documents
step model_selftest python3 model/mfd_model.py --selftest
step cases_current make cases-check
step twiddle_current make twiddle-check
step documents make doc-check
step view_writer_fails_on_bad_input make view-writer-selftest
step antenna_fails_on_bad_input make antenna-selftest
step view_signoff_configurations bash -c 'signoff validate signoff/mfd_top_views.toml && signoff validate signoff/mfd_slice_budgets.toml'

# Function checks and the slice flow side by side
signoff run signoff/mfd_top.toml --only lock,design,bench,coverage,mutants > "$LOGS/signoff_top_function.log" 2>&1 &
top_function=$!
signoff run signoff/mfd_slice.toml --only lock,design,bench,coverage,mutants > "$LOGS/signoff_slice_function.log" 2>&1 &
slice_function=$!

step slice_flow_to_placement make THREADS=8 mfd_slice-check
step slice_targets make THREADS=8 mfd_slice-targets
step slice_targets_fail_on_bad_input make THREADS=8 targets-selftest
step slice_new_targets_fail_on_bad_input make THREADS=8 targets-selftest-slice
step replica_latency make replica-latency
step replica_latency_fails_on_bad_input make replica-latency-selftest
step reset_crossing make reset-crossing
step reset_crossing_fails_on_release_1_1 make reset-crossing-selftest
step reset_xcheck_rtl make reset-xcheck-rtl
step reset_xcheck_fails_on_bad_input make reset-xcheck-selftest
step slice_early signoff run signoff/mfd_slice.toml --early build/mfd_slice/3_3_resize.odb
step top_synthesis make THREADS=8 mfd_top-synth
step top_early signoff run signoff/mfd_top.toml --early build/mfd_top/1_synth.v

# Collect the function checks
echo "ci: waiting for the function checks of both levels"
wait_step signoff_top_function $top_function
wait_step signoff_slice_function $slice_function

summary

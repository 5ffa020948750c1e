#!/usr/bin/env bash
# Release 1.1 from release 1.0's routed top
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/mfd_top_eco1/logs
mkdir -p "$LOGS"
STEP_PREFIX=eco1
source scripts/steps.sh

# Check that release 1.0's databases are in place
# The ECO reads them and never builds them: make signoff does.
for file in build/mfd_top/final.odb build/mfd_top/1_synth.v build/mfd_slice/final.odb build/signoff/mfd_slice/report.json; do
  if [ ! -f "$file" ]; then
    echo "eco1: FAIL, release 1.0's $file is missing: run make signoff first"
    exit 1
  fi
done

# Run the ECO and its sign-off
# The record is left as committed, so that the run leaves the checkout
# clean and the hand-off names its commit alone. The record check compares
# the figures with it all the same.
step eco1_layout make THREADS=$THREADS eco1-layout
step eco1_signoff verdict signoff/mfd_top_eco1.toml -j 12

# Run the project's own checks on the ECO'd top
step eco1_flat_timing make eco1-flat-timing
step eco1_targets make THREADS=$THREADS eco1-targets
step eco1_scan_shift make eco1-scan-shift
step eco1_mbist_gate make eco1-mbist-gate
step eco1_reset_xcheck make eco1-reset-xcheck
step eco1_replica_latency make eco1-replica-latency
step eco1_offgrid make eco1-offgrid-check
step eco1_offgrid_fails_on_bad_input make eco1-offgrid-selftest

summary

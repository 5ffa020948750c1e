#!/usr/bin/env bash
# Full sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/signoff_logs
mkdir -p "$LOGS"
STEP_PREFIX=signoff
source scripts/steps.sh

# Build the slice, its views and the top
step slice_layout make THREADS=$THREADS mfd_slice-final mfd_slice-abstract
step top_layout make THREADS=$THREADS mfd_top-final

# Run the sign-off command on each level
# A run that ends OPEN, with every miss on the pending list, exits 0 too, so
# the verdict line decides. Each run records its figures in runs/signoff.csv.
# The top's supply points are a committed file, checked against its grid.
verdict() {
  signoff run "$1" --record
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "build/signoff/$(basename "$1" .toml)/report.json"
}
step power_sources_current make power-sources-check
step signoff_slice verdict signoff/mfd_slice.toml
step signoff_top verdict signoff/mfd_top.toml

# Run the project's own checks on the final layouts
step flat_timing make flat-timing
step slice_targets make THREADS=$THREADS mfd_slice-targets-final
step top_targets make THREADS=$THREADS mfd_top-targets-final
step scan_shift make scan-shift
step reset_xcheck make reset-xcheck
step replica_latency make replica-latency

summary

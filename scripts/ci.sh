#!/usr/bin/env bash
# ==============================================================================
# ci.sh                       Checks run on every landing
# ==============================================================================
# Each step runs whatever the earlier ones gave; the last line counts them.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}


# ------------------------------------------------------------------------------
# Model, own checks and the floorplan check's own tests
# ------------------------------------------------------------------------------
step pytest python3 -m pytest -q tests --ignore=tests/flow

# ------------------------------------------------------------------------------
# Sign-off on the sources: lock, design, bench, coverage and mutants
# ------------------------------------------------------------------------------
step signoff_function signoff run signoff/ame_top.toml --only lock,design,bench,coverage,mutants \
  -j 8 --out build/ci/signoff_function

# The 1.25 GHz grade runs the testbench at its own period, and the compact
# and seven-macro layouts against their own limits, the latter on its own
# RTL.
step signoff_function_g125 signoff run signoff/ame_top_g125.toml --only lock,design,bench \
  -j 8 --out build/ci/signoff_function_g125
step signoff_function_compact signoff run signoff/ame_top_compact.toml --only lock,design,bench \
  -j 8 --out build/ci/signoff_function_compact
step signoff_function_wide signoff run signoff/ame_top_wide.toml --only lock,design,bench \
  -j 8 --out build/ci/signoff_function_wide

# ------------------------------------------------------------------------------
# Flow through placement, then its checks
# ------------------------------------------------------------------------------
step place make place
step place_check make place-check
step place_check_faults python3 -m pytest -q tests/flow
step floorplan make check-floorplan
step equivalence make equiv
step signoff_early signoff run signoff/ame_top.toml --early build/ame_top/place.def \
  --out build/ci/signoff_early
step signoff_early_g125 signoff run signoff/ame_top_g125.toml --early build/ame_top/place.def \
  --out build/ci/signoff_early_g125

# ------------------------------------------------------------------------------
# Compact layout through placement, from the same netlist
# ------------------------------------------------------------------------------
step place_compact make place LAYOUT=ame_top_compact
step place_check_compact make place-check LAYOUT=ame_top_compact
step floorplan_compact make check-floorplan LAYOUT=ame_top_compact
step equivalence_compact make equiv LAYOUT=ame_top_compact
step signoff_early_compact signoff run signoff/ame_top_compact.toml --early build/ame_top_compact/place.def \
  --out build/ci/signoff_early_compact

# ------------------------------------------------------------------------------
# Seven-macro layout through placement, from its own synthesis
# ------------------------------------------------------------------------------
# The reset and equivalence runs name the macro cell of every macro instance
# in their logs, so that they show the wide record store was read.
step place_wide make place LAYOUT=ame_top_wide
step place_check_wide make place-check LAYOUT=ame_top_wide
step floorplan_wide make check-floorplan LAYOUT=ame_top_wide
step equivalence_wide make equiv LAYOUT=ame_top_wide
step reset_wide make reset-check LAYOUT=ame_top_wide RESET_DIR=build/ame_top_wide/reset
step signoff_early_wide signoff run signoff/ame_top_wide.toml --early build/ame_top_wide/place.def \
  --out build/ci/signoff_early_wide

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

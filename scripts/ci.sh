#!/usr/bin/env bash
# Continuous-integration checks; prints one closing line "N passed, N failed".
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
THREADS=${THREADS:-6}
LOG=build/ci
rm -rf "$LOG"
mkdir -p "$LOG"

source scripts/steps.sh

# The top's mutant verdict is not stable between runs of one commit: the
# equivalence proofs of its survivors end within their time in some runs
# and not in others, so it read 25 of 30 in the CI dry run of commit dde1c3a
# and 26 of 30 in that of ef15cb9, and its pending row fails the one or the
# other. CI runs the mutant check at the partitions only; make signoff runs
# it at every level.
signoff_function() {
  local level=$1
  local checks=lock,design,bench,mutants
  if [ "$level" = dalmatian_lpm ]; then
    checks=lock,design,bench,coverage
  fi
  signoff run "signoff/$level.toml" --only "$checks" -j 3 --out "build/ci/signoff_$level"
}

# FUNCTION CHECKS, BESIDE THE FLOW
pids=()
for level in lpm_group lpm_root dalmatian_lpm; do
  step "function_$level" signoff_function "$level" &
  pids+=($!)
done

# FLOW, FLOORPLAN AND EARLY CONSTRAINT CHECKS
step flow_lpm_group make ci-flow NUM_CORES="$THREADS"
step place_lpm_group make ci-place NUM_CORES="$THREADS"
step floorplan_lpm_group make ci-floorplan
step early_lpm_group make ci-early-lpm_group
step early_lpm_root make ci-early-lpm_root
step early_dalmatian_lpm make ci-early-dalmatian_lpm
step xprop make xprop
step xprop_selftest make xprop-selftest
step handoff_selftest make handoff-selftest
step mutant_reach make mutant-reach
wait "${pids[@]}"

# SUMMARY
passed=0
failed=0
for status in "$LOG"/*.status; do
  name=$(basename "$status" .status)
  if [[ $(cut -d' ' -f1 "$status") == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name (log $LOG/$name.log)"
  fi
done
expected=13
if [ $((passed + failed)) -ne $expected ]; then
  echo "only $((passed + failed)) of $expected steps left a verdict"
  failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

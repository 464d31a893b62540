#!/usr/bin/env bash
# Rebuilds every level to GDS, runs sign-off and the project's own checks, and prints one verdict a level.
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
LOG=build/signoff_logs
mkdir -p "$LOG"

source scripts/steps.sh

verdict() {
  local line
  line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$LOG/signoff_$1.log" 2>/dev/null | tail -n 1)
  echo "${line:-SIGNOFF FAIL (no verdict in $LOG/signoff_$1.log)}"
}

rm -f "$LOG"/*.status

# PARTITION LAYOUTS
# Each routed database gets the touch-up stage before finish (runs R7, R8
# and G8).
for partition in lpm_group lpm_root; do
  (step "flow_${partition}_route" make "flow-$partition-route" NUM_CORES=7 && \
    step "touchup_$partition" make "touchup-$partition" NUM_CORES=7 && \
    step "flow_$partition" make "flow-$partition-finish" NUM_CORES=7) &
done
wait

# PARTITION SIGN-OFF AND THE GROUP'S ECO, BESIDE THE TOP'S LAYOUT
# The top is built on the partitions' views, one session for each corner.
# The ECO runs on the frozen group's routed database, so it needs only the
# group (4 threads beside the top's 6 and two sign-offs of 2 jobs each).
step signoff_lpm_group signoff run signoff/lpm_group.toml -j 2 --record &
step signoff_lpm_root signoff run signoff/lpm_root.toml -j 2 --record &
(step eco_synth make eco-synth && step eco_layout make eco-layout ECO_THREADS=4 && \
  step eco_finish make eco-finish ECO_THREADS=4 && \
  step signoff_lpm_group_eco signoff run signoff/lpm_group_eco.toml -j 2 --record) &
step abstracts make abstracts
step flow_dalmatian_lpm_route make flow-dalmatian_lpm-route TOP_THREADS=6 && \
  step touchup_dalmatian_lpm make touchup-dalmatian_lpm TOP_THREADS=6 && \
  step flow_dalmatian_lpm make flow-dalmatian_lpm-finish TOP_THREADS=6
wait

# TOP SIGN-OFF, THE FROZEN AND THE ECO'D TOP SIDE BY SIDE
step signoff_dalmatian_lpm signoff run signoff/dalmatian_lpm.toml -j 7 --record &
step eco_top make eco-top ECO_THREADS=4 && \
  step signoff_dalmatian_lpm_eco signoff run signoff/dalmatian_lpm_eco.toml -j 7 --record
wait

# OWN CHECKS
for level in lpm_group lpm_root dalmatian_lpm lpm_group_eco dalmatian_lpm_eco; do
  step "scan_shift_$level" make "scan-shift-$level"
  step "targets_$level" make "targets-$level"
  step "clock_$level" make "clock-report-$level"
done
step flat_sta make flat-sta
step flat_sta_eco make flat-sta-eco
step xprop make xprop

# VERDICTS
failed=0
for level in lpm_group lpm_root dalmatian_lpm lpm_group_eco dalmatian_lpm_eco; do
  own=""
  for check in scan_shift targets clock; do
    status=$(cut -d' ' -f1 "$LOG/${check}_$level.status" 2>/dev/null || echo FAIL)
    own="$own $check ${status^^}"
  done
  line=$(verdict "$level")
  echo "$level: $line;$own"
  [[ $line == "SIGNOFF PASS" && $own != *FAIL* ]] || failed=1
done
for check in flat_sta flat_sta_eco xprop; do
  status=$(cut -d' ' -f1 "$LOG/$check.status" 2>/dev/null || echo FAIL)
  echo "$check: ${status^^}"
  [[ $status == pass ]] || failed=1
done
exit $failed

#!/usr/bin/env bash
# Continuous-integration checks, in order; each step's log goes to build/check/

set -u
cd "$(dirname "$0")/.."
mkdir -p build/check

steps=(
  "model:make model"
  "function:make signoff-function"
  "bench_cases:python3 tb/make_cases.py --check"
  "lane_cases:python3 tb/make_lane_cases.py --check"
  "restart_check:make restart-check"
  "cross_walk_check:make cross-walk-check"
  "shift_assert:make shift-assert"
  "synth:make synth"
  "place:make place"
  "place_checks:make check-place"
  "floorplan_targets:make check-floorplan"
  "floorplan_check_mutations:make check-floorplan-mutations"
  "shift_simulation:make shift-sim-place"
  "four_state_rtl:make xcheck-rtl"
  "memory_bist_rtl:make bist-rtl"
  "memory_bist_mutations:make bist-rtl-mutations"
  "equivalence:make equiv-place"
  "early_signoff:make early"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%:*}
  command=${step#*:}
  log=build/check/$name.log
  echo "check: $name ($command)"
  start=$(date +%s)
  if $command > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "check: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "check: $name FAILED in $(( $(date +%s) - start )) s; last lines of $log:"
    tail -25 "$log" | sed 's/^/  | /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

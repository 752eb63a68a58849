#!/usr/bin/env bash
# Regression of the sustained run at three and five lanes

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The chip is built with NUM_LANES = 3 and 5 for the model's lanes3 and lanes5 cases. The
# sign-off bench runs the chip as it is built, at four lanes.
seed=1
while getopts "s:" option; do
  case $option in
    s) seed=$OPTARG ;;
    *) echo "usage: $0 [-s seed]"; exit 2 ;;
  esac
done

passed=0
failed=0
for lanes in 3 5; do
  echo "NUM_LANES = $lanes"
  if scripts/run_bench.sh -b "build/bench/lanes$lanes" -g "$lanes" -s "$seed" "lanes$lanes"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Cross section walk ahead of the next service

set -u
cd "$(dirname "$0")/.."
work=${1:-build/cross_walk}
rm -rf "$work"
mkdir -p "$work/mutant"
started=$(date +%s)

# Keep the walk going after the last carrier's refresh in a copy of the RTL
term='          phase <= REST;'
sed "s/^$term\$/          lane  <= '0;/" rtl/cross_section.sv > "$work/mutant/cross_section.sv"
if cmp -s rtl/cross_section.sv "$work/mutant/cross_section.sv"; then
  echo "FAIL mutant: rtl/cross_section.sv has no line '$term'"
  echo "0 passed, 4 failed"
  exit 1
fi
sed "s|^rtl/cross_section.sv|$work/mutant/cross_section.sv|" rtl/files.f > "$work/mutant/files.f"
if ! grep -q "^$work/mutant/cross_section.sv" "$work/mutant/files.f"; then
  echo "FAIL mutant: rtl/files.f does not list rtl/cross_section.sv"
  echo "0 passed, 4 failed"
  exit 1
fi

# Run the chip with the check bound in at three, four and five lanes, and the mutant
echo "check_cross_walk: building and running lanes3, workload and lanes5, and workload on the mutant"
scripts/run_bench.sh -b "$work/lanes3" -g 3 -e tb/cross_checks.sv lanes3 > "$work/lanes3.log" 2>&1 &
scripts/run_bench.sh -b "$work/lanes4" -e tb/cross_checks.sv workload > "$work/lanes4.log" 2>&1 &
scripts/run_bench.sh -b "$work/lanes5" -g 5 -e tb/cross_checks.sv lanes5 > "$work/lanes5.log" 2>&1 &
scripts/run_bench.sh -b "$work/mutant" -f "$work/mutant/files.f" -e tb/cross_checks.sv workload \
  > "$work/mutant.log" 2>&1 &
wait

passed=0
failed=0

# The RTL must pass with services seen and no fault
for run in lanes3:lanes3 lanes4:workload lanes5:lanes5; do
  folder=${run%%:*}
  test=${run#*:}
  log=$work/$folder/run.test=$test.log
  services=$(sed -n 's/^FIGURE cross_walk_services //p' "$log" 2>/dev/null)
  faults=$(sed -n 's/^FIGURE cross_walk_faults //p' "$log" 2>/dev/null)
  longest=$(sed -n 's/^FIGURE cross_walk_longest_cycles //p' "$log" 2>/dev/null)
  spacing=$(sed -n 's/^FIGURE cross_walk_shortest_spacing_cycles //p' "$log" 2>/dev/null)
  if grep -q "^1 passed, 0 failed" "$work/$folder.log" && [ "${services:-0}" -gt 0 ] && [ "$faults" = "0" ]; then
    passed=$((passed + 1))
    echo "PASS $folder: $test passes; $services services, walk at most $longest cycles, services at least $spacing cycles apart"
  else
    failed=$((failed + 1))
    echo "FAIL $folder: $test did not pass with services checked (services ${services:-none}, faults ${faults:-none})"
    tail -5 "$work/$folder.log" | sed 's/^/  | /'
  fi
done

# The mutant must fail on the check itself
run=$work/mutant/run.test=workload.log
if grep -q "CROSS WALK FAIL" "$run" 2>/dev/null && ! grep -q "^1 passed, 0 failed" "$work/mutant.log"; then
  passed=$((passed + 1))
  echo "PASS mutant: caught, $(grep -m 1 -o "CROSS WALK FAIL.*" "$run")"
else
  failed=$((failed + 1))
  echo "FAIL mutant: a walk that never ends was not caught"
  tail -5 "$work/mutant.log" | sed 's/^/  | /'
fi

echo "check_cross_walk: $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# PERF maxima at a datapath restart

set -u
cd "$(dirname "$0")/.."
work=${1:-build/restart_check}
rm -rf "$work"
mkdir -p "$work/mutant"
started=$(date +%s)

# Take the datapath-not-running term out of the PERF bank's enable in a copy of the RTL
term='assign symbol_max_enable = in_reset | ~running | merged_done;'
sed "s/$term/assign symbol_max_enable = in_reset | merged_done;/" rtl/regs.sv > "$work/mutant/regs.sv"
if cmp -s rtl/regs.sv "$work/mutant/regs.sv"; then
  echo "FAIL mutant: rtl/regs.sv has no line '$term'"
  echo "0 passed, 2 failed"
  exit 1
fi
sed "s|^rtl/regs.sv|$work/mutant/regs.sv|" rtl/files.f > "$work/mutant/files.f"
if ! grep -q "^$work/mutant/regs.sv" "$work/mutant/files.f"; then
  echo "FAIL mutant: rtl/files.f does not list rtl/regs.sv"
  echo "0 passed, 2 failed"
  exit 1
fi

# Build and run the datapath restart case on both, side by side
echo "check_restart: building and running +test=dp_restart on the RTL and on the mutant"
scripts/run_bench.sh -b "$work/rtl" -e tb/restart_checks.sv dp_restart > "$work/rtl.log" 2>&1 &
scripts/run_bench.sh -b "$work/mutant" -f "$work/mutant/files.f" -e tb/restart_checks.sv dp_restart \
  > "$work/mutant.log" 2>&1 &
wait

passed=0
failed=0

# The RTL must pass with at least one restart checked
rtl_run=$work/rtl/run.test=dp_restart.log
checked=$(grep -c "PERF restart check [0-9]*: maxima 0" "$rtl_run" 2>/dev/null)
if grep -q "^1 passed, 0 failed" "$work/rtl.log" && [ "${checked:-0}" -gt 0 ]; then
  passed=$((passed + 1))
  echo "PASS rtl: dp_restart passes, $checked restart windows checked"
  grep "PERF restart check" "$rtl_run" | sed 's/^/  /'
else
  failed=$((failed + 1))
  echo "FAIL rtl: dp_restart did not pass with a restart window checked (${checked:-0} windows)"
  tail -5 "$work/rtl.log" | sed 's/^/  | /'
fi

# The mutant must fail on the restart check itself
mutant_run=$work/mutant/run.test=dp_restart.log
if grep -q "BENCH FAIL PERF maxima not cleared at a datapath restart" "$mutant_run" 2>/dev/null; then
  passed=$((passed + 1))
  echo "PASS mutant: caught, $(grep -m 1 "BENCH FAIL" "$mutant_run")"
else
  failed=$((failed + 1))
  echo "FAIL mutant: the PERF bank without its datapath-not-running term was not caught"
  tail -5 "$work/mutant.log" | sed 's/^/  | /'
fi

echo "check_restart: $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

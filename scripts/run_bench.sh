#!/usr/bin/env bash
# Build and run the chip testbench

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  cat <<'TEXT'
usage: scripts/run_bench.sh [options] [run ...]
  -b DIR    build folder (default build/bench)
  -e FILE   another bench file to build in, such as bound checks (repeatable)
  -f FILE   RTL file list (default rtl/files.f)
  -g N      build with NUM_LANES = N on the chip instance (own regression only)
  -s SEED   bench seed (default 1)
  -t TOP    top module of the bench (default conversano_tb)
  -x START  start state of registers and memories: zero, ones or random (default zero)
  -n        run without rebuilding
A run is a test name (workload) or a plusargs string ("+test=resets +seed=3").
With no run named, every sign-off run is made.
TEXT
}

build=build/bench
file_list=rtl/files.f
lanes=""
seed=1
start=zero
rebuild=1
top=conversano_tb
extra_files=()
while getopts "b:e:f:g:s:t:x:nh" option; do
  case $option in
    b) build=$OPTARG ;;
    e) extra_files+=("$OPTARG") ;;
    f) file_list=$OPTARG ;;
    g) lanes=$OPTARG ;;
    s) seed=$OPTARG ;;
    t) top=$OPTARG ;;
    x) start=$OPTARG ;;
    n) rebuild=0 ;;
    h) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload resets dp_restart spi bist echo_bearing echo_far doppler weak repeated test_mode limits)
fi

period_ns=8.68
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
bench_files=(tb/adc_source.sv tb/spi_host.sv tb/result_board.sv tb/conversano_tb.sv)

mkdir -p "$build"

# Read the RTL list: one path a line, package first, comments after '#' or '//'
read_file_list() {
  if [ ! -f "$file_list" ]; then
    echo "run_bench: no RTL file list $file_list" >&2
    return 1
  fi
  local line path
  while IFS= read -r line || [ -n "$line" ]; do
    line=${line%%#*}
    line=${line%%//*}
    path=$(echo "$line" | xargs)
    [ -z "$path" ] && continue
    if [ ! -f "$path" ] && [ -f "rtl/$path" ]; then
      path=rtl/$path
    fi
    if [ ! -f "$path" ]; then
      echo "run_bench: $file_list names $path, which does not exist" >&2
      return 1
    fi
    rtl_files+=("$path")
  done < "$file_list"
  [ ${#rtl_files[@]} -gt 0 ]
}

if [ $rebuild -eq 1 ]; then
  rtl_files=()
  if ! read_file_list; then
    echo "BUILD FAILED"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi

  # Set the lane count on the chip instance in a copy of the bench
  if [ -n "$lanes" ]; then
    mkdir -p "$build/tb"
    for file in "${bench_files[@]}"; do
      cp "$file" "$build/tb/"
    done
    sed -i "s/conversano_chip dut (/conversano_chip #(.NUM_LANES($lanes)) dut (/" "$build/tb/conversano_tb.sv"
    if ! grep -q "NUM_LANES($lanes)" "$build/tb/conversano_tb.sv"; then
      echo "run_bench: could not set NUM_LANES on the chip instance" >&2
      exit 1
    fi
    bench_files=("${bench_files[@]/#tb\//$build/tb/}")
  fi

  echo "building the bench in $build"
  started=$(date +%s)
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MODDUP \
      -DFUNCTIONAL --assert --x-initial unique --x-assign unique \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      -Irtl --top-module "$top" --Mdir "$build/obj" -o bench \
      "${rtl_files[@]}" "${models[@]}" "${bench_files[@]}" "${extra_files[@]}" > "$build/build.log" 2>&1; then
    grep -m 5 "%Error" "$build/build.log"
    echo "BUILD FAILED, see $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  echo "built in $(( $(date +%s) - started )) s"
fi

case $start in
  zero) start_args=() ;;
  ones) start_args=(+verilator+rand+reset+1) ;;
  random) start_args=(+verilator+rand+reset+2 "+verilator+seed+$seed") ;;
  *) echo "run_bench: unknown start state $start" >&2; exit 2 ;;
esac

passed=0
failed=0
total_cpu=0
for run in "${runs[@]}"; do
  if [[ $run == +* ]]; then
    args=($run)
  else
    args=("+test=$run")
  fi
  name=$(echo "${args[*]}" | sed 's/^+//; s/ +/,/g')
  log_name=$(echo "$name" | tr -c 'A-Za-z0-9_.,=\n-' _ | cut -c1-80)
  log="$build/run.$log_name.log"
  started=$(date +%s.%N)
  "$build/obj/bench" "${start_args[@]}" "${args[@]}" "+seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  wall=$(echo "$(date +%s.%N) - $started" | bc)
  cpu=$(grep -o "cpu [0-9.]* s" "$log" | tail -1 | awk '{print $2}')
  cpu=${cpu:-0}
  total_cpu=$(echo "$total_cpu + $cpu" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  last=$(grep -v -E "^- |^FIGURE |^$" "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|%Fatal|file not found" "$log"; then
    passed=$((passed + 1))
    printf "%-28s PASS  cpu %6.2f s  wall %6.2f s\n" "$name" "$cpu" "$wall"
  else
    failed=$((failed + 1))
    printf "%-28s FAIL  cpu %6.2f s  wall %6.2f s  %s\n" "$name" "$cpu" "$wall" "${verdict:-exit $code: $last}"
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /'
done
echo "cpu time of all runs: $total_cpu s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

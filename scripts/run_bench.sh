#!/bin/bash
# Build the top-level testbench and run each of its runs
#
# Usage: scripts/run_bench.sh [verilator|sim] [RUN ...]
#   verilator  build once with Verilator (as sign-off does) and run every run (default)
#   sim        compile and run each run with the project simulator, whose command make exports as $SIM
#   RUN        a test name (workload, random, ...); default: every run below
# Environment: BENCH_JOBS runs side by side (default 2), BENCH_THREADS build threads (default 4).
set -u
cd "$(dirname "$0")/.."

# Runs, the same plusargs as the bench entry of designs/boreray_dpc.json
RUNS=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=mixed +seed=2"
  "+test=misses +seed=3"
  "+test=same_set +seed=4"
  "+test=launch +seed=5"
  "+test=errors +seed=6"
  "+test=invalidate +seed=7"
  "+test=resets +seed=8"
  "+test=replay +seed=9"
  "+test=registers +seed=10"
  "+test=scenarios +seed=11"
)
PERIOD="+period_ns=0.909"

mode=${1:-verilator}
shift || true
jobs=${BENCH_JOBS:-2}
threads=${BENCH_THREADS:-4}
build=build/tb/$mode
mkdir -p "$build/logs"

# Pick the runs asked for
selected=()
for run in "${RUNS[@]}"; do
  name=${run%% *}
  name=${name#+test=}
  if [ $# -eq 0 ] || [[ " $* " == *" $name "* ]]; then
    selected+=("$run")
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "run_bench: no run matches: $*"
  exit 2
fi

# List the sources: models, the package, the RTL, then the bench
{
  ls models/*.sv
  echo rtl/dpc_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/dpc_pkg.sv$'
  echo tb/dpc_tb_pkg.sv
  ls tb/*.sv | grep -v -e '^tb/dpc_tb_pkg.sv$' -e '^tb/boreray_dpc_tb.sv$'
  echo tb/boreray_dpc_tb.sv
} > "$build/files.f"

# Build once for Verilator
if [ "$mode" = verilator ]; then
  echo "run_bench: building with Verilator in $build"
  start=$(date +%s)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY --x-initial unique --x-assign unique \
      -j "$threads" --Mdir "$build/obj" --top-module boreray_dpc_tb -o bench -f "$build/files.f" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > "$build/logs/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/logs/build.log"
    echo "run_bench: the bench does not build; see $build/logs/build.log"
    echo "0 passed, ${#selected[@]} failed"
    exit 1
  fi
  echo "run_bench: built in $(( $(date +%s) - start )) s"
elif [ "$mode" = sim ]; then
  if [ -z "${SIM:-}" ]; then
    echo "run_bench: SIM is not set; run through make, which takes it from tools/"
    exit 2
  fi
else
  echo "run_bench: unknown mode $mode"
  exit 2
fi

# Run one entry and print its verdict
run_one() {
  local run=$1
  local name
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  local log=$build/logs/$name.log
  local start
  start=$(date +%s%N)
  if [ "$mode" = verilator ]; then
    # shellcheck disable=SC2086
    timeout 600 "$build/obj/bench" +verilator+seed+1 $run $PERIOD > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    timeout 600 $SIM -f "$build/files.f" $run $PERIOD > "$log" 2>&1
  fi
  local code=$?
  local tenths
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  local last
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' "$log"; then
    printf "PASS  %-28s %4d.%d s\n" "$name" $((tenths / 10)) $((tenths % 10))
  else
    printf "FAIL  %-28s %4d.%d s  %s\n" "$name" $((tenths / 10)) $((tenths % 10)) "$(grep -m 1 -e 'Error' -e '^ERROR' -e 'BENCH FAIL' "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
}
export -f run_one
export mode build PERIOD

# Run them side by side and count
printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "{}"' | tee "$build/logs/summary.txt"
passed=$(grep -c '^PASS' "$build/logs/summary.txt")
failed=$(grep -c '^FAIL' "$build/logs/summary.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

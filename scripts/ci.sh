#!/bin/bash
# Checks of every landing
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# Run one step, keep its log, count it
step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "$out/$name.log"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -30 "$out/$name.log"
    echo "ci: $name FAILED (log in $out/$name.log)"
  fi
}

# Placement of the main partition, its floorplan and scan targets, and its equivalence with the RTL
step place make ci-place
step floorplan make check-floorplan-dpc_bank
step equivalence make check-equiv

# Constraints and taps of every level, before routing
step early_dpc_bank signoff run signoff/dpc_bank.toml --early build/dpc_bank/05_place.def --out "$out/early_dpc_bank" -j 4
step synth_dpc_walker make synth-dpc_walker
step early_dpc_walker signoff run signoff/dpc_walker.toml --early build/dpc_walker/synth.v --out "$out/early_dpc_walker" -j 4
step synth_boreray_dpc make synth-boreray_dpc
step early_boreray_dpc signoff run signoff/boreray_dpc.toml --early build/boreray_dpc/synth.v --out "$out/early_boreray_dpc" -j 4

# The project's own checks against their bad inputs
step check_cases make check-cases

# Testbench, coverage and mutants on the RTL
step function signoff run signoff/boreray_dpc.toml --only lock,design,bench,coverage,mutants --out "$out/function" -j 4

[ -n "$failures" ] && echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# Checks of every landing
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status
start=$(date +%s)

# Every step that CI runs, so that one that never reports counts as failed
STEPS="mutants place floorplan equivalence check_cases early_dpc_bank function synth_dpc_walker early_dpc_walker
  synth_boreray_dpc early_boreray_dpc"

# Run one step, keep its log and verdict, and print its result in one piece
step() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  echo "ci: $name started at $((begin - start)) s"
  if "$@" > "$out/$name.log" 2>&1; then
    echo passed > "$out/$name.status"
    printf 'ci: %s passed in %d s\n%s\n' "$name" $(($(date +%s) - begin)) "$(tail -3 "$out/$name.log")"
  else
    echo failed > "$out/$name.status"
    printf '%s\nci: %s FAILED in %d s (log in %s)\n' "$(tail -30 "$out/$name.log")" "$name" \
      $(($(date +%s) - begin)) "$out/$name.log"
  fi
}

# Three lanes of four threads each run side by side. The mutants take longest and need only the sources, so they
# start at once
step mutants signoff run signoff/boreray_dpc.toml --only mutants --out "$out/mutants" -j 4 &

# Placement of the main partition, which the other two lanes start from
step place make ci-place

# The placed bank: floorplan and scan targets, equivalence with the RTL, the checks' bad inputs, constraints and
# taps; then the testbench and its coverage on the RTL
(
  step floorplan make check-floorplan-dpc_bank
  step equivalence make check-equiv
  step check_cases make check-cases
  step early_dpc_bank signoff run signoff/dpc_bank.toml --early build/dpc_bank/05_place.def --out "$out/early_dpc_bank" -j 4
  step function signoff run signoff/boreray_dpc.toml --only lock,design,bench,coverage --out "$out/function" -j 4
) &

# The walker and the top, each synthesized and checked before routing. The top's synthesis reads the views of
# both partitions, so it lays out the bank from its placement on and the walker whole.
(
  step synth_dpc_walker make synth-dpc_walker
  step early_dpc_walker signoff run signoff/dpc_walker.toml --early build/dpc_walker/synth.v --out "$out/early_dpc_walker" -j 4
  step synth_boreray_dpc make synth-boreray_dpc
  step early_boreray_dpc signoff run signoff/boreray_dpc.toml --early build/boreray_dpc/synth.v --out "$out/early_boreray_dpc" -j 4
) &

wait

# Count every step from its verdict file
passed=0
failed=0
failures=""
for name in $STEPS; do
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    [ -f "$out/$name.status" ] || echo "ci: $name did not run"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
echo "ci: all steps done in $(($(date +%s) - start)) s"
[ -n "$failures" ] && echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# Protocol model runs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
threads=2
limit=300

# Check the tools
if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found; install the Debian package rumur first" >&2
  exit 2
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "model: no C compiler (cc) found" >&2
  exit 2
fi
mkdir -p "$work" || exit 2
echo "model: $(rumur --version), $threads threads, limit ${limit}s, output in $work"

passed=0
failed=0

# Write a copy of a model with one exact text replaced
derive() {
  local source=$1 target=$2 old=$3 new=$4 text
  text=$(<"$source")
  if [[ $text != *"$old"* || ${text#*"$old"} == *"$old"* ]]; then
    echo "model: $target: text to replace not found once in $source" >&2
    return 1
  fi
  printf '%s\n' "${text/"$old"/"$new"}" >"$target"
}

# Generate, compile and run one verifier. A clean run has no expect; a
# seeded fault runs on one thread, so that its first error is repeatable,
# and must stop with an error trace whose message matches expect.
check() {
  local name=$1 source=$2 expect=${3:-} log="$work/$1.log" status found
  local count=$threads

  [ -n "$expect" ] && count=1
  echo "model: $name: generating and compiling"
  if ! rumur --quiet --threads "$count" --output "$work/$name.c" "$source" \
     || ! cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
    echo "model: $name: FAIL (build)"
    failed=$((failed + 1))
    return
  fi

  echo "model: $name: checking"
  SECONDS=0
  timeout "$limit" "$work/$name" >"$log" 2>&1
  status=$?
  grep -E '^\s*cover ' "$log" | sed "s/^\s*/model: $name: /"
  grep -E 'states, .* rules fired' "$log" | sed "s/^\s*/model: $name: /"

  if [ "$status" -eq 124 ]; then
    echo "model: $name: FAIL (ran past ${limit}s)"
    failed=$((failed + 1))
  elif [ -z "$expect" ] && [ "$status" -eq 0 ]; then
    echo "model: $name: pass in ${SECONDS}s"
    passed=$((passed + 1))
  else
    found=$(grep -A2 'error trace for the error' "$log" | tail -1 | sed 's/^\s*//')
    if [ -n "$expect" ] && [ "$status" -ne 0 ] && grep -qE "$expect" <<<"$found"; then
      echo "model: $name: pass in ${SECONDS}s (seeded fault found: $found)"
      passed=$((passed + 1))
    else
      echo "model: $name: FAIL (exit $status${found:+, $found}), see $log"
      failed=$((failed + 1))
    fi
  fi
}

# Check a copy of a model with one text replaced
check_variant() {
  local name=$1 source=$2 old=$3 new=$4 expect=${5:-}
  if derive "$source" "$work/$name.m" "$old" "$new"; then
    check "$name" "$work/$name.m" "$expect"
  else
    echo "model: $name: FAIL (no copy made)"
    failed=$((failed + 1))
  fi
}

fill="$root/model/fill_link.m"
bank="$root/model/bank_pipeline.m"

# Fill link at two and three lines
check fill_link_2 "$fill"
check_variant fill_link_3 "$fill" "  LINES   : 2;" "  LINES   : 3;"

# Bank pipeline in both revisions
check bank_pipeline_a "$bank"
check_variant bank_pipeline_b "$bank" "  REVISION : REV_A;" "  REVISION : REV_B;"

# Seeded faults, each of which a check must find
check_variant fault_invalidate "$fill" \
  "  & (forall m : Mshr do mshrs[m].state = MshrIdle end)
==>" \
  "  & (forall m : Mshr do mshrs[m].state != MshrFilled end)
==>" \
  "returned a line filled before it"

check_variant fault_credit "$fill" \
  "  core_in_reset := false;" \
  "  core_in_reset := false;
  credit_wire := CREDITS;" \
  "credits add up to two"

check_variant fault_victim "$work/fill_link_3.m" \
  "return_buf[0].valid & !fill_buffer.full & !WayHeld(v)" \
  "return_buf[0].valid & !fill_buffer.full" \
  "line evicted|line is not in the tags"

check_variant fault_collision "$bank" \
  "    if c.hit & Collision() then" \
  "    if false then" \
  "another line|holds no data"

check_variant fault_retire "$bank" \
  "  return mshrs[m].state = MshrWritten" \
  "  return Installing(m)" \
  "queued on a free MSHR"

check_variant fault_lost_line "$work/bank_pipeline_b.m" \
  "      if mshrs[m].state = MshrWritten then" \
  "      if false then" \
  "queued on a free MSHR"

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Clock insertion and skew against the targets
set -uo pipefail

# Take the router from make
if [ -z "${PNR:-}" ]; then
  echo "clock_tree: PNR is not set; run this check through make" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_DIR:-build/signoff/checks}/clock_tree
mkdir -p "$work"
failed=0

# Measure the functional tree at the slow and the fast corner
for corner in SS FF; do
  log=$work/func.$corner.log
  echo "clock_tree: functional mode at $corner, flat across the partitions"
  # shellcheck disable=SC2086
  FLAT_MODE=func FLAT_CORNER=$corner $PNR "$root/scripts/clock_tree.tcl" > "$log" 2>&1
  status=$?
  grep -E "^flat_design: note|^clock_tree: |^CLOCK " "$log" || true
  if [ $status -ne 0 ] || ! grep -q "^CLOCK TREE PASS" "$log"; then
    echo "clock_tree: FAIL at $corner (exit $status); see $log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "clock_tree: FAIL"
  exit 1
fi
echo "clock_tree: PASS"

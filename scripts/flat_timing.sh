#!/usr/bin/env bash
# Flat timing across the hierarchy
set -uo pipefail

# Take the router from make
if [ -z "${PNR:-}" ]; then
  echo "flat_timing: PNR is not set; run this check through make" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_DIR:-build/signoff/checks}/flat_timing
mkdir -p "$work"
export FLAT_REPORTS=$work
failed=0

# Time each mode at the slow and the fast corner
for mode in func shift; do
  for corner in SS FF; do
    log=$work/$mode.$corner.log
    echo "flat_timing: $mode at $corner"
    # shellcheck disable=SC2086
    FLAT_MODE=$mode FLAT_CORNER=$corner $PNR "$root/scripts/flat_timing.tcl" > "$log" 2>&1
    status=$?
    grep -E "^flat_design: note|^FLAT " "$log" || true
    if ! grep -q "^FLAT $mode $corner " "$log"; then
      echo "flat_timing: $mode at $corner did not finish (exit $status); see $log"
      failed=1
    elif [ $status -ne 0 ]; then
      echo "flat_timing: $mode at $corner misses; worst paths in $work/$mode.$corner.setup.rpt and .hold.rpt"
      failed=1
    fi
  done
done

# Sum up in one table
echo "flat_timing: mode corner setup_wns setup_tns hold_wns hold_tns (ns)"
grep -h "^FLAT " "$work"/*.log | sed 's/^FLAT /flat_timing: /'
if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"

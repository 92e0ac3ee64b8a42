#!/usr/bin/env bash
# Floorplan and scan targets of a placed level
set -uo pipefail

usage="usage: floorplan_check.sh LEVEL [DATABASE [CHAIN_LIST [SETTINGS]]]"
level=${1:?$usage}
build=${BUILD:-build}

# Take the router from make
if [ -z "${PNR:-}" ]; then
  echo "floorplan_check: PNR is not set; run this check through make" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_DIR:-$build/signoff/checks}/floorplan
mkdir -p "$work"
log=$work/$level.log

# Judge the placed database against the targets
export LEVEL=$level
export PLACED_DB=${2:-$build/$level/05_place.odb}
export CHAIN_LIST=${3:-$build/$level/scan_chains.tsv}
export FLOW_SETTINGS=${4:-flow/$level.cfg.tcl}
echo "floorplan_check: $level from $PLACED_DB"
# shellcheck disable=SC2086
$PNR "$root/scripts/floorplan_check.tcl" > "$log" 2>&1
status=$?
grep -E "^floorplan_check: |^FLOORPLAN " "$log" || tail -5 "$log"

if [ $status -ne 0 ] || ! grep -q "^FLOORPLAN CHECK PASS" "$log"; then
  echo "floorplan_check: FAIL for $level (exit $status); see $log"
  exit 1
fi
echo "floorplan_check: PASS for $level"

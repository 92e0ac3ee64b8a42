#!/usr/bin/env bash
# Four-state reset check of the top
set -euo pipefail

usage="usage: reset_known.sh rtl | reset_known.sh NETLIST [NETLIST...]"
[ $# -gt 0 ] || { echo "$usage" >&2; exit 2; }

# Take the simulator from make
if [ -z "${SIM:-}" ]; then
  echo "reset_known: SIM is not set; run this check through make" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
name=${RESET_KNOWN_NAME:-$1}
name=$(basename "${name%.*}")
work=${CHECK_DIR:-build/signoff/checks}/reset_known/$name
mkdir -p "$work"

# List the sources: the package, the design, the models, the testbench and the kit's cells as a library
{
  echo "$root/rtl/dpc_pkg.sv"
  if [ "$1" = rtl ]; then
    (cd "$root" && python3 -c 'import glob, json, sys
for pattern in json.load(open(sys.argv[1]))["files"]:
    for path in sorted(glob.glob(pattern)):
        if not path.endswith("dpc_pkg.sv"):
            print(path)' designs/boreray_dpc.json) | sed "s|^|$root/|"
  else
    for netlist in "$@"; do
      [ -s "$netlist" ] || { echo "reset_known: $netlist is missing or empty" >&2; exit 1; }
      echo "$netlist"
    done
  fi
  printf '%s\n' "$root"/models/*.sv
  echo "$root/scripts/reset_known_tb.sv"
  for model in ${CELL_MODELS:-}; do
    echo "-v $model"
    for flavour in L SL; do
      copy=$work/$(basename "${model%.*}")_$flavour.v
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e '/^ *primitive /,/^ *endprimitive/d' "$model" > "$copy"
      echo "-v $copy"
    done
  done
} > "$work/files.f"

# Simulate from an unknown start
echo "reset_known: simulating $* in four states"
flags=${SIM_NETLIST_FLAGS:-}
[[ "$1" != rtl && "$1" != *.sv ]] || flags=${SIM_RTL_FLAGS:-}
set +e
# shellcheck disable=SC2086
$SIM $flags -f "$work/files.f" --top reset_known_tb > "$work/reset.log" 2>&1
status=$?
set -e
grep -E "reset_known_tb|RESET KNOWN|rror" "$work/reset.log" | head -n 60 || true

if [ $status -ne 0 ] || ! grep -q "^RESET KNOWN PASS" "$work/reset.log"; then
  echo "reset_known: FAIL (exit $status); see $work/reset.log"
  exit 1
fi
echo "reset_known: PASS"

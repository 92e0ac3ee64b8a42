#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

usage="usage: scan_shift.sh LEVEL CHAIN_LIST[:OFFSET][,CHAIN_LIST[:OFFSET]...] NETLIST [NETLIST...]"
level=${1:?$usage}
chain_lists=${2:?$usage}
shift 2
netlists=("$@")
[ ${#netlists[@]} -gt 0 ] || { echo "$usage" >&2; exit 2; }

# Take the simulator from make
if [ -z "${SIM:-}" ]; then
  echo "scan_shift: SIM is not set; run this check through make" >&2
  exit 2
fi
if [ -z "${CELL_MODELS:-}" ]; then
  echo "scan_shift: CELL_MODELS is not set; run this check through make" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_DIR:-build/signoff/checks}/scan_shift/$level
mkdir -p "$work"

for file in "${netlists[@]}"; do
  [ -s "$file" ] || { echo "scan_shift: $file is missing or empty" >&2; exit 1; }
done

# Count the chains that the level must have
package=$root/rtl/dpc_pkg.sv
constant() { sed -n "s/.*localparam int $1 *= *\([0-9]*\);.*/\1/p" "$package"; }
case $level in
  dpc_bank)    expected=$(constant SCAN_BANK) ;;
  dpc_walker)  expected=$(constant SCAN_WALKER) ;;
  boreray_dpc) expected=$(( $(constant BANKS) * $(constant SCAN_BANK) + $(constant SCAN_WALKER) + $(constant SCAN_TOP) )) ;;
  *)           expected= ;;
esac

# Count the flops of each chain in the flow's lists, a row a flop, each list moved up by its offset
: > "$work/chains.tsv"
IFS=, read -r -a lists <<< "$chain_lists"
for entry in "${lists[@]}"; do
  file=${entry%%:*}
  offset=0
  [ "$entry" = "$file" ] || offset=${entry##*:}
  [ -s "$file" ] || { echo "scan_shift: chain list $file is missing or empty" >&2; exit 1; }
  awk -v offset="$offset" -F '\t' '$1 ~ /^[0-9]+$/ { print $1 + offset "\t" $5 }' "$file" >> "$work/chains.tsv"
done

# Write one row a chain: inverted in bit 16, length in bits 15:0
# Every scan flop of the kit drives the chain from QN, so a chain with an odd count inverts.
awk -v out="$work/chains.hex" -v expected="$expected" -F '\t' '
  { length_of[$1]++; if ($1 + 1 > count) count = $1 + 1 }
  END {
    if (expected != "" && count != expected) {
      printf "scan_shift: the lists hold %d chains, the level %d\n", count, expected > "/dev/stderr"; bad = 1
    }
    for (chain = 0; chain < count; chain++) {
      if (!(chain in length_of)) { printf "scan_shift: chain %d is not listed\n", chain > "/dev/stderr"; bad = 1; continue }
      printf "%08x\n", (length_of[chain] % 2) * 65536 + length_of[chain] > out
    }
    print count > (out ".count")
    exit bad
  }' "$work/chains.tsv"
chains=$(cat "$work/chains.hex.count")
echo "scan_shift: $level, $chains chains listed in $chain_lists"

# Give the threshold flavours the regular cells' models
: > "$work/cells.f"
for model in $CELL_MODELS; do
  [ -s "$model" ] || { echo "scan_shift: cell model $model is missing" >&2; exit 1; }
  echo "-v $model" >> "$work/cells.f"
  for flavour in L SL; do
    copy=$work/$(basename "${model%.*}")_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e '/^ *primitive /,/^ *endprimitive/d' "$model" > "$copy"
    echo "-v $copy" >> "$work/cells.f"
  done
done

# List the sources: netlists, own models, then the kit's cells as a library
{
  echo "-DSCAN_TOP=$level"
  echo "-DSCAN_CHAINS=$chains"
  printf '%s\n' "$root"/models/*.sv
  printf '%s\n' "${netlists[@]}"
  echo "$root/scripts/scan_shift_tb.sv"
  cat "$work/cells.f"
} > "$work/files.f"

# Shift through every chain
echo "scan_shift: simulating ${netlists[*]}"
set +e
# shellcheck disable=SC2086
$SIM ${SIM_NETLIST_FLAGS:-} -f "$work/files.f" --top scan_shift_tb "+chains=$work/chains.hex" > "$work/shift.log" 2>&1
status=$?
set -e
grep -E "scan_shift_tb|SCAN SHIFT|rror" "$work/shift.log" | head -n 200 || true

if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/shift.log"; then
  echo "scan_shift: FAIL for $level (exit $status); see $work/shift.log"
  exit 1
fi
echo "scan_shift: PASS for $level"

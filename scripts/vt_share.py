#!/usr/bin/env python3
"""Threshold-voltage share of the standard cells in final layouts."""
import re
import sys

LIMIT = 32.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    declared = None
    listed = 0
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    sys.exit(f"vt_share: {path}: component line without a master: {line.strip()}")
                listed += 1
                master = words[2]
                if PHYSICAL.match(master):
                    continue
                flavor = FLAVOR.search(master)
                if flavor:
                    counts[flavor.group(1)] += 1
    if declared is None or listed != declared:
        sys.exit(f"vt_share: {path}: COMPONENTS declares {declared}, {listed} listed")
    return counts


def main():
    if len(sys.argv) < 2 or len(sys.argv[1:]) % 2:
        sys.exit("usage: vt_share.py NAME DEF [NAME DEF ...]")
    failures = 0
    for name, path in zip(sys.argv[1::2], sys.argv[2::2]):
        counts = count(path)
        cells = sum(counts.values())
        if not cells:
            sys.exit(f"vt_share: {path}: no standard cell")
        share = 100.0 * counts["SL"] / cells
        verdict = "PASS" if share <= LIMIT else "FAIL"
        failures += verdict == "FAIL"
        print(f"vt_share: {name}: {cells} cells, RVT {counts['R']}, LVT {counts['L']}, "
              f"SLVT {counts['SL']} ({share:.1f}%, at most {LIMIT:.0f}%) {verdict}")
    if failures:
        sys.exit(f"vt_share: FAIL, {failures} layout(s) over {LIMIT:.0f}% SLVT")
    print("vt_share: PASS")


if __name__ == "__main__":
    main()

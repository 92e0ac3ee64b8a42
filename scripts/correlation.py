#!/usr/bin/env python3
"""Correlation of the flow's views of a layout with sign-off's extraction."""
import statistics
import sys

CLASSES = ("internal", "shift", "port in", "port out", "sram", "scan enable")


def load(path):
    table = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"correlation: {path}:{number} is not check, class, slack, start, end")
            check, kind, slack, _start, end = fields
            table[(check, end)] = (kind, float(slack))
    if not table:
        sys.exit(f"correlation: {path} holds no endpoint")
    return table


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: correlation.py SIGNOFF_TABLE VIEW_TABLE...")
    reference = load(sys.argv[1])
    print("view\tcheck\tclass\tendpoints\tmean\tp1\tworst\tview_worst\tsignoff_worst")
    for path in sys.argv[2:]:
        view = load(path)
        missing = [key for key in reference if key not in view]
        if missing:
            sys.exit(f"correlation: {path} lacks {len(missing)} endpoints of sign-off's, such as {missing[0][1]}")
        for check in ("setup", "hold"):
            for kind in CLASSES:
                keys = [key for key in reference if key[0] == check and reference[key][0] == kind]
                if not keys:
                    continue
                # Sign-off's slack less the view's: below 0, sign-off reads less than the flow
                differences = sorted(reference[key][1] - view[key][1] for key in keys)
                print("\t".join([
                    path.rsplit("/", 1)[-1].rsplit(".", 1)[0], check, kind, str(len(keys)),
                    f"{statistics.mean(differences):+.1f}",
                    f"{differences[len(differences) // 100]:+.1f}",
                    f"{differences[0]:+.1f}",
                    f"{min(view[key][1] for key in keys):+.1f}",
                    f"{min(reference[key][1] for key in keys):+.1f}",
                ]))


if __name__ == "__main__":
    main()

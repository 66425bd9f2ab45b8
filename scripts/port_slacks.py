#!/usr/bin/env python3
"""Worst slack of each port group in two sign-off runs"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def read_slacks(folder):
    """Worst setup and hold slack of each port group, by mode and corner, from the timing tables."""
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            table = Path(folder) / mode / corner / "sta.tsv"
            if not table.is_file():
                sys.exit(f"port slacks: FAIL missing {table}")
            rows = 0
            with open(table) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack":
                        continue
                    if len(fields) < 7:
                        sys.exit(f"port slacks: FAIL unreadable line in {table}: {line.strip()}")
                    rows += 1
                    side, value, end, start = fields[1], float(fields[4]), fields[5], fields[6]
                    for pin in (end, start):
                        if "/" in pin:
                            continue
                        key = (mode, corner, side, re.sub(r"\[\d+\]", "[*]", pin))
                        slacks[key] = min(slacks.get(key, value), value)
            if rows == 0:
                sys.exit(f"port slacks: FAIL no slack rows in {table}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="timing folder of the earlier sign-off")
    parser.add_argument("after", help="timing folder of the later sign-off")
    options = parser.parse_args()

    before = read_slacks(options.before)
    after = read_slacks(options.after)
    missing = sorted(set(before) ^ set(after))
    for key in missing:
        print(f"port slacks: FAIL {' '.join(key)} is timed in one run only")

    # Compare each group
    changes = sorted(((1000.0 * (after[key] - before[key]), key) for key in before if key in after),
                     key=lambda entry: abs(entry[0]))
    for change, key in changes[-5:]:
        mode, corner, side, port = key
        print(f"port slacks: {port} {'setup' if side == 'max' else 'hold'} {mode} {corner}: "
              f"{1000.0 * before[key]:.1f} to {1000.0 * after[key]:.1f} ps ({change:+.1f} ps)")
    largest = abs(changes[-1][0]) if changes else 0.0
    print(f"port slacks: {len(changes)} port groups by mode, corner and check, the largest change {largest:.1f} ps")
    return 1 if missing or not changes else 0


if __name__ == "__main__":
    sys.exit(main())

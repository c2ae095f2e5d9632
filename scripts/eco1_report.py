#!/usr/bin/env python3
# =============================================================================
# eco1_report.py : ECO change report with timing before and after
# =============================================================================

import sys
from pathlib import Path

COLUMNS = ["setup SS", "setup FF", "hold FF", "hold SS"]
MODES = ["func", "shift"]


def read_table(path):
    if not path.is_file():
        sys.exit(f"eco1_report.py: no table {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 9 or fields[0] == "class":
            continue
        values = fields[1:]
        for value in values:
            if value != "-":
                try:
                    float(value)
                except ValueError:
                    sys.exit(f"eco1_report.py: {path}:{number}: '{value}' is not a slack")
        rows[fields[0]] = values
    if "whole_block" not in rows:
        sys.exit(f"eco1_report.py: {path} has no whole_block row")
    return rows


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco1_report.py CHANGES BEFORE_TABLE AFTER_TABLE")
    changes, before_path, after_path = (Path(name) for name in sys.argv[1:])
    if not changes.is_file():
        sys.exit(f"eco1_report.py: no change report {changes}")
    before = read_table(before_path)
    after = read_table(after_path)
    if set(before) != set(after):
        sys.exit(f"eco1_report.py: the tables have other classes: {sorted(set(before) ^ set(after))}")

    print(changes.read_text().rstrip("\n"))
    print()
    print(f"Worst slack by path class in ps, 1.0 layout / after the ECO")
    print(f"  before: {before_path}")
    print(f"  after:  {after_path}")
    for mode_index, mode in enumerate(MODES):
        print()
        print(f"  mode {mode}")
        print("  " + f"{'class':18}" + "".join(f"{column:>20}" for column in COLUMNS))
        for name in after:
            cells = []
            for column in range(4):
                index = mode_index * 4 + column
                cells.append(f"{before[name][index]:>9} / {after[name][index]:<8}")
            print("  " + f"{name:18}" + "".join(f"{cell:>20}" for cell in cells))


if __name__ == "__main__":
    main()

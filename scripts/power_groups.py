#!/usr/bin/env python3
# =============================================================================
# power_groups.py : workload power by group from a power report
# =============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

GROUPS = [
    ("sram", "SRAMs, Liberty view"),
    ("clock_gate", "Clock gates"),
    ("clock_buffer", "Clock tree buffers and gate copies"),
    ("register", "Registers"),
    ("logic", "Logic and repair buffers"),
]


def fail(message):
    sys.exit(f"power-groups: {message}")


def group_of(instance, cell, macros):
    if cell in macros:
        return "sram"
    if cell.startswith("ICG"):
        return "clock_gate"
    if instance.startswith(("clkbuf", "clone")):
        return "clock_buffer"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instances.tsv of the sign-off's power check")
    parser.add_argument("limits", help="limits file with the SRAM planning figure")
    parser.add_argument("--pattern", action="append", default=[],
                        help="regular expression on instance names; its cells are summed apart")
    arguments = parser.parse_args()

    path = Path(arguments.instances)
    if not path.is_file():
        fail(f"no power report {path}")
    with open(arguments.limits, "rb") as file:
        planning = tomllib.load(file).get("power", {}).get("macro_mw", {})
    if not planning:
        fail(f"{arguments.limits}: no SRAM planning figure")

    totals = {name: 0.0 for name, _ in GROUPS}
    leakage = {name: 0.0 for name, _ in GROUPS}
    counts = {name: 0 for name, _ in GROUPS}
    matched = {pattern: [0, 0.0, 0.0] for pattern in arguments.pattern}
    planned = 0.0
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            instance, cell = fields[:2]
            try:
                leak, total = float(fields[4]) * 1e3, float(fields[5]) * 1e3
            except ValueError:
                fail(f"{path}:{number}: power is no number in '{line.strip()}'")
            group = group_of(instance, cell, planning)
            totals[group] += total
            leakage[group] += leak
            counts[group] += 1
            if group == "sram":
                planned += planning[cell]
            for pattern, entry in matched.items():
                if re.search(pattern, instance):
                    entry[0] += 1
                    entry[1] += total
                    entry[2] += leak

    if not counts["sram"]:
        fail(f"{path}: no SRAM rows")
    for pattern, (count, _, _) in matched.items():
        if not count:
            fail(f"no instance matches '{pattern}'")

    cells_total = sum(totals.values())
    print(f"Power by group, mW, from {path}")
    print(f"{'group':<38}{'cells':>8}{'total':>10}{'leakage':>10}")
    print(f"{'SRAM planning figure':<38}{counts['sram']:>8}{planned:>10.3f}{0.0:>10.3f}")
    for name, label in GROUPS:
        print(f"{label:<38}{counts[name]:>8}{totals[name]:>10.3f}{leakage[name]:>10.3f}")
    print(f"{'Workload power':<38}{sum(counts.values()):>8}{cells_total + planned:>10.3f}{sum(leakage.values()):>10.3f}")
    for pattern, (count, total, leak) in matched.items():
        print(f"pattern {pattern}: {count} cells, {total:.4f} mW, {leak:.4f} mW leakage, "
              f"{total / count * 1e3:.2f} uW a cell")


if __name__ == "__main__":
    main()

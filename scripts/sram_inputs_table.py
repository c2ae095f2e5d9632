#!/usr/bin/env python3
# =============================================================================
# sram_inputs_table.py : tables of the slack at the SRAM inputs
# =============================================================================

import sys
from pathlib import Path

SESSIONS = ["func_SS", "func_FF", "shift_SS", "shift_FF"]
GROUPS = ["ce_in", "we_in", "addr_in", "wd_in", "gate_ENA"]


def read(path):
    if not path.is_file():
        sys.exit(f"sram_inputs_table: no report {path}")
    rows = []
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] in ("layout", "parasitics", "mode", "corner", "columns"):
            continue
        if fields[0] == "pin" and len(fields) == 8:
            rows.append({"sram": fields[1].replace(".u_macro", ""), "group": fields[2], "check": fields[3],
                         "slack": float(fields[4]), "start": fields[6]})
        elif fields[0] == "end" and len(fields) == 2:
            end = int(fields[1])
        elif fields[0] == "fail":
            sys.exit(f"sram_inputs_table: {path}: {fields[1]}")
        else:
            sys.exit(f"sram_inputs_table: {path}:{number}: unparsed line")
    if end is None or end != len(rows):
        sys.exit(f"sram_inputs_table: {path}: {len(rows)} rows against an end count of {end}")
    return rows


def main():
    folder = Path(sys.argv[1])
    sessions = {name: read(folder / f"{name}.txt") for name in SESSIONS}
    srams = sorted({row["sram"] for row in sessions["func_SS"]})
    if len(srams) != 9:
        sys.exit(f"sram_inputs_table: {len(srams)} SRAMs in func_SS, not nine")

    print("Worst slack in ps over the nine SRAMs, by input group")
    header = ["group"] + [f"{name} {check}" for name in SESSIONS for check in ("setup", "hold")]
    print("  ".join(f"{text:>14}" for text in header))
    for group in GROUPS:
        cells = [group]
        for name in SESSIONS:
            for check in ("setup", "hold"):
                slacks = [row["slack"] for row in sessions[name] if row["group"] == group and row["check"] == check]
                cells.append(f"{min(slacks):.1f}" if slacks else "-")
        if all(cell == "-" for cell in cells[1:]):
            continue
        print("  ".join(f"{text:>14}" for text in cells))

    print()
    print("ce_in and gate enable by SRAM, setup at SS and hold at FF in func, in ps")
    print(f"{'sram':<14}{'ce_in setup':>13}{'ce_in hold':>12}{'ENA setup':>11}{'ENA hold':>10}  worst ce_in setup start")
    for sram in srams:
        def slack(session, group, check):
            found = [row for row in sessions[session] if row["sram"] == sram and row["group"] == group and row["check"] == check]
            return found[0] if found else None
        ce_setup = slack("func_SS", "ce_in", "setup")
        ce_hold = slack("func_FF", "ce_in", "hold")
        ena_setup = slack("func_SS", "gate_ENA", "setup")
        ena_hold = slack("func_FF", "gate_ENA", "hold")
        text = lambda row: f"{row['slack']:.1f}" if row else "-"
        print(f"{sram:<14}{text(ce_setup):>13}{text(ce_hold):>12}{text(ena_setup):>11}{text(ena_hold):>10}  {ce_setup['start']}")


if __name__ == "__main__":
    main()

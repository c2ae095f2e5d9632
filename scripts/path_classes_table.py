#!/usr/bin/env python3
# =============================================================================
# path_classes_table.py : one table of the path class reports
# =============================================================================

import sys
from pathlib import Path

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
COLUMNS = [("setup", "SS"), ("setup", "FF"), ("hold", "FF"), ("hold", "SS")]
HEADER_KEYS = ["layout", "parasitics", "mode", "corner", "classes"]


class ReportError(Exception):
    pass


def read_report(path, mode, corner):
    if not path.is_file():
        raise ReportError(f"{path}: no report")
    header = {}
    rows = {}
    failing = {}
    failures = []
    ended = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            continue
        if ended is not None:
            raise ReportError(f"{where}: text after the end line")
        fields = line.split("\t")
        key = fields[0]
        if key in HEADER_KEYS and len(fields) == 2:
            if key in header:
                raise ReportError(f"{where}: second '{key}' line")
            header[key] = fields[1]
        elif key == "class" and len(fields) in (5, 6):
            name, check, slack = fields[1:4]
            if check not in ("setup", "hold"):
                raise ReportError(f"{where}: unknown check '{check}'")
            if (name, check) in rows:
                raise ReportError(f"{where}: second {check} row of class {name}")
            if slack == "none":
                if len(fields) != 5 or not fields[4].strip():
                    raise ReportError(f"{where}: a row without a path gives no reason")
                rows[(name, check)] = {"slack": None, "reason": fields[4]}
            else:
                if len(fields) != 6:
                    raise ReportError(f"{where}: a {check} row needs a startpoint and an endpoint")
                try:
                    value = float(slack)
                except ValueError:
                    raise ReportError(f"{where}: slack '{slack}' is no number") from None
                rows[(name, check)] = {"slack": value, "start": fields[4], "end": fields[5]}
        elif key == "failing" and len(fields) == 4 and fields[3].isdigit():
            name, check = fields[1:3]
            if (name, check) in failing:
                raise ReportError(f"{where}: second {check} count of class {name}")
            failing[(name, check)] = int(fields[3])
        elif key == "fail" and len(fields) == 2:
            failures.append(fields[1])
        elif key == "end" and len(fields) == 2 and fields[1].isdigit():
            ended = int(fields[1])
        else:
            raise ReportError(f"{where}: unparsed line '{line}'")

    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} line")
    if ended is None:
        raise ReportError(f"{path}: no end line, the session stopped early")
    if ended != len(rows):
        raise ReportError(f"{path}: the end line counts {ended} rows, the report holds {len(rows)}")
    if failures:
        raise ReportError(f"{path}: the session failed: {'; '.join(failures)}")
    if (header["mode"], header["corner"]) != (mode, corner):
        raise ReportError(f"{path}: holds {header['mode']} {header['corner']}, not {mode} {corner}")

    classes = header["classes"].split()
    for name in classes:
        for check in ("setup", "hold"):
            if (name, check) not in rows:
                raise ReportError(f"{path}: class {name} has no {check} row")
    extra = sorted({name for name, _ in rows} - set(classes))
    if extra:
        raise ReportError(f"{path}: rows of undeclared classes {', '.join(extra)}")

    # Reports of release 1.3 and before carry no counts. A report with counts
    # must give one for every row that has a path.
    if failing:
        for key, row in rows.items():
            if row["slack"] is not None and key not in failing:
                raise ReportError(f"{path}: class {key[0]} has no {key[1]} count")
        if set(failing) - set(rows):
            raise ReportError(f"{path}: a count of a row that is not there")
    for key, row in rows.items():
        row["failing"] = failing.get(key)
    return header, classes, rows


def cell(row):
    return "-" if row["slack"] is None else f"{row['slack']:.1f}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: path_classes_table.py REPORT_DIR TABLE")
    report_dir = Path(sys.argv[1])
    table_path = Path(sys.argv[2])

    reports = {}
    try:
        for mode, corner in SESSIONS:
            reports[(mode, corner)] = read_report(report_dir / f"{mode}_{corner}.txt", mode, corner)
        first = reports[SESSIONS[0]]
        for session, (header, classes, _) in reports.items():
            if classes != first[1]:
                raise ReportError(f"{' '.join(session)}: its classes differ from those of {' '.join(SESSIONS[0])}")
            if header["layout"] != first[0]["layout"]:
                raise ReportError(f"{' '.join(session)}: times {header['layout']}, not {first[0]['layout']}")
    except ReportError as error:
        sys.exit(f"path-classes: {error}")

    header, classes, _ = first
    modes = ["func", "shift"]
    width = max(len(name) for name in classes) + 2
    lines = [
        f"Worst slack by path class, ps, on {header['layout']} (parasitics {header['parasitics']})",
        "",
        " " * width + "".join(f"{mode:^40}" for mode in modes).rstrip(),
        f"{'class':<{width}}" + "".join(f"{check + ' ' + corner:>10}" for _ in modes for check, corner in COLUMNS),
    ]
    notes = {}
    for name in classes:
        cells = []
        for mode in modes:
            for check, corner in COLUMNS:
                row = reports[(mode, corner)][2][(name, check)]
                cells.append(cell(row))
                if row["slack"] is None:
                    notes.setdefault(row["reason"], set()).add(name)
        lines.append(f"{name:<{width}}" + "".join(f"{text:>10}" for text in cells))

    if notes:
        lines.append("")
        for reason, names in notes.items():
            lines.append(f"- {', '.join(n for n in classes if n in names)}: {reason}")

    counted = [(name, mode, check, corner, reports[(mode, corner)][2][(name, check)]["failing"])
               for name in classes for mode in modes for check, corner in COLUMNS]
    if any(count is not None for *_, count in counted):
        lines += ["", "Endpoints with negative slack, by class:"]
        misses = [entry for entry in counted if entry[4]]
        for name, mode, check, corner, count in misses:
            lines.append(f"  {name} {check} {mode} {corner}: {count}")
        if not misses:
            lines.append("  none")

    lines += ["", "Worst path of each class and check over both modes and corners:"]
    for name in classes:
        for check in ("setup", "hold"):
            found = [(rows[(name, check)], mode, corner)
                     for (mode, corner), (_, _, rows) in reports.items()
                     if rows[(name, check)]["slack"] is not None]
            if not found:
                continue
            row, mode, corner = min(found, key=lambda item: item[0]["slack"])
            lines.append(f"  {name} {check} {row['slack']:.1f} ({mode} {corner}): {row['start']} -> {row['end']}")

    lines.append("")
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        rows = reports[("func", corner)][2]
        named = [(rows[(name, check)]["slack"], name) for name in classes
                 if name != "whole_block" and rows[(name, check)]["slack"] is not None]
        slack, name = min(named)
        lines.append(f"Least {check} slack of a class in func at {corner}: {name}, {slack:.1f} ps")

    text = "\n".join(lines) + "\n"
    table_path.parent.mkdir(parents=True, exist_ok=True)
    table_path.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()

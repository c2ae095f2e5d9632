#!/usr/bin/env python3
# =============================================================================
# port_budgets.py : port delays of a written SDC against the limits
# =============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks \{(\w+)\}\]\s+-(min|max)\b.*"
                   r"\[get_ports \{([^}]+)\}\]\s*$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s")


def fail(message):
    sys.exit(f"port-budgets: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="functional SDC written by the timer, in ps")
    parser.add_argument("limits", help="locked limits file")
    parser.add_argument("--ports", nargs="+", required=True, help="port patterns whose entries are judged")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as file:
        entries = tomllib.load(file).get("timing", {}).get("port", [])

    periods = {}
    delays = {}
    with open(arguments.sdc) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if match := CLOCK.match(line):
                periods[match.group(1)] = float(match.group(2))
            elif line.startswith(("set_input_delay", "set_output_delay")):
                match = DELAY.match(line)
                if not match:
                    fail(f"{arguments.sdc}:{number}: cannot parse '{line}'")
                direction, value, clock, bound, port = match.groups()
                delays.setdefault((direction, port), []).append((bound, float(value), clock))

    failures = []
    judged = 0
    for pattern in arguments.ports:
        entry = next((one for one in entries if pattern in one.get("name", [])
                      and arguments.mode in one.get("modes", [arguments.mode])), None)
        if entry is None:
            fail(f"no limits entry names '{pattern}' in mode {arguments.mode}")
        for direction in ("input", "output"):
            budget_ns = entry.get(f"{direction}_ns")
            shares = entry.get(f"{direction}_pct")
            if budget_ns is None and shares is None:
                continue
            ports = [port for (kind, port) in delays if kind == direction and fnmatch.fnmatchcase(port, pattern)]
            if not ports:
                failures.append(f"{direction} {pattern}: no port of the SDC matches")
                continue
            for port in sorted(ports):
                judged += 1
                for bound, value, clock in delays[(direction, port)]:
                    if clock not in periods:
                        fail(f"{port}: clock {clock} has no create_clock line")
                    least, most = (budget_ns or [0.0, 0.0])
                    wanted_max = max(most * 1000.0, (shares[1] * periods[clock] / 100.0) if shares else 0.0)
                    wanted_min = min(least * 1000.0, (shares[0] * periods[clock] / 100.0) if shares else least * 1000.0)
                    if bound == "max" and value < wanted_max - 0.5:
                        failures.append(f"{direction} {port}: -max {value:g} ps, under the {wanted_max:g} ps budget")
                    if bound == "min" and value > wanted_min + 0.5:
                        failures.append(f"{direction} {port}: -min {value:g} ps, over {wanted_min:g} ps")
                if {bound for bound, _, _ in delays[(direction, port)]} != {"min", "max"}:
                    failures.append(f"{direction} {port}: needs both -min and -max")

    for text in failures:
        print(f"FAIL {text}")
    print(f"Port budgets: {judged} port directions judged, {len(failures)} failures")
    if failures or not judged:
        sys.exit(1)


if __name__ == "__main__":
    main()

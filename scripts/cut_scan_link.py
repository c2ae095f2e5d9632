#!/usr/bin/env python3
# =============================================================================
# cut_scan_link.py : copy of a netlist with one scan link cut
# =============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


def parse_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances.append((cell, name, pins, match.start(3), match.end(3)))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("case", help="file with the chain and the flop position to cut")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Case: one line "CHAIN POSITION", comments start with #
    fields = []
    with open(arguments.case) as case:
        for line in case:
            fields += line.split("#", 1)[0].split()
    if len(fields) != 2:
        sys.exit(f"cut_scan_link: {arguments.case} must give a chain and a position")
    chain, position = (int(field) for field in fields)

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    instances = parse_instances(text)

    loads = {}
    for index, (cell, name, pins, start, end) in enumerate(instances):
        for pin, net in pins.items():
            loads.setdefault(net, []).append((index, pin))

    # Walk the chain to the flop at the position. Repair may have put buffers
    # and inverter pairs into a link, so the next scan input is the one reached
    # through an even number of inverters.
    net = f"scan_in[{chain}]"
    target = None
    for count in range(1, position + 1):
        found = None
        pending = [(net, 0)]
        seen = set()
        while pending and found is None:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for index, pin in loads.get(current, []):
                cell, name, pins, start, end = instances[index]
                if pin == "SI" and cell.startswith("SDF") and not inverted:
                    found = index
                    break
                if pin == "A" and REPEATER.match(cell) and "Y" in pins:
                    pending.append((pins["Y"], inverted ^ cell.startswith(("INV", "CKINV"))))
        if found is None:
            sys.exit(f"cut_scan_link: chain {chain} ends after {count - 1} flops, before position {position}")
        target = found
        net = instances[found][2].get("QN")

    # Tie the flop's scan input low
    cell, name, pins, start, end = instances[target]
    body = text[start:end]
    cut_body, replaced = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SI(1'b0)", body)
    if replaced != 1:
        sys.exit(f"cut_scan_link: no single SI connection on {name}")
    with open(arguments.output, "w") as output:
        output.write(text[:start] + cut_body + text[end:])
    print(f"cut_scan_link: chain {chain}, flop {position} ({name.strip()}) has its SI tied low")


if __name__ == "__main__":
    main()

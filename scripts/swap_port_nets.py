#!/usr/bin/env python3
# =============================================================================
# swap_port_nets.py : netlist copy with two output ports swapped
# =============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_port_nets.py IN.v SWAP.txt OUT.v")
    source, swap_file, target = sys.argv[1:]

    pairs = [line.split() for line in open(swap_file)
             if line.strip() and not line.startswith("#")]
    if len(pairs) != 1 or len(pairs[0]) != 2:
        sys.exit(f"swap_port_nets: {swap_file} must hold one line of two port nets")
    first, second = pairs[0]

    text = open(source).read()

    # Each port net must be driven by exactly one pin connection
    for net in (first, second):
        count = len(re.findall(r"\(%s\)" % re.escape(net), text))
        if count != 1:
            sys.exit(f"swap_port_nets: {net} appears in {count} connections, not one")

    marker = "\0swap\0"
    text = text.replace(f"({first})", marker)
    text = text.replace(f"({second})", f"({first})")
    text = text.replace(marker, f"({second})")
    open(target, "w").write(text)
    print(f"swap_port_nets: {first} and {second} swapped in {target}")


if __name__ == "__main__":
    main()

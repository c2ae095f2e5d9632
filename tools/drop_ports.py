#!/usr/bin/env python3
# =============================================================================
# drop_ports.py : output ports taken off a netlist copy for equivalence
# =============================================================================

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py IN.v OUT.v TOP PORT...")
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Each dropped output stays as a wire, so that its drivers keep a net
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if not count:
            sys.exit(f"drop_ports: {port} is not an output of {top}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()

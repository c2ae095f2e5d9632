#!/usr/bin/env python3
# =============================================================================
# sram_activity.py : SRAM enable shares and the predicted workload power
# =============================================================================

import argparse
import re
import sys

LINE = re.compile(r"^sram_activity \S*\.(u_\w+)\.u_sram_activity cycles (\d+) enabled (\d+) unknown (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    # Release 1.2 workload power at SS (run 19): the whole block, and the
    # internal power of one SRAM clock pin toggling in every cycle.
    parser.add_argument("--power-mw", type=float, default=73.971)
    parser.add_argument("--clock-pin-mw", type=float, default=2.6906)
    arguments = parser.parse_args()

    counts = {}
    with open(arguments.log) as log:
        for line in log:
            match = LINE.match(line.strip())
            if match:
                name, cycles, enabled, unknown = match.group(1), *map(int, match.group(2, 3, 4))
                counts[name] = (cycles, enabled, unknown)
    if "BENCH PASS" not in open(arguments.log).read():
        sys.exit(f"sram_activity: the run in {arguments.log} did not pass")
    if len(counts) != 9:
        sys.exit(f"sram_activity: {len(counts)} SRAMs counted in {arguments.log}, not nine")

    # Cycles with an unknown enable (before reset) count as enabled.
    print(f"{'sram':<14}{'cycles':>9}{'enabled':>9}{'unknown':>9}{'share %':>9}{'pin mW':>9}")
    gated = 0.0
    shares = []
    for name in sorted(counts):
        cycles, enabled, unknown = counts[name]
        share = (enabled + unknown) / cycles
        shares.append(share)
        gated += arguments.clock_pin_mw * share
        print(f"{name:<14}{cycles:>9}{enabled:>9}{unknown:>9}{100 * share:>9.2f}{arguments.clock_pin_mw * share:>9.3f}")

    ungated = 9 * arguments.clock_pin_mw
    saving = ungated - gated
    print()
    print(f"mean enabled share         {100 * sum(shares) / 9:.2f} %")
    print(f"SRAM clock pins, ungated   {ungated:.2f} mW")
    print(f"SRAM clock pins, gated     {gated:.2f} mW")
    print(f"saving                     {saving:.2f} mW")
    print(f"predicted workload power   {arguments.power_mw - saving:.2f} mW")
    print(f"goal with 2% for noise     {1.02 * (arguments.power_mw - saving):.2f} mW")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# make_race_cases.py : LIMIT race cases at a 12:1 clock ratio
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import make_cases

# The race runs of the case generator sweep the point's start from 44 to 70
# clk cycles after a ring edge, which straddles the LIMIT write's arrival at
# 49 to 50 ns when clk runs at 1.0 GHz. The write arrives at the same time in
# ns at 1.2 GHz, 59 to 60 clk cycles after the edge, so the same sweep
# scaled by 1.2 runs from 52 to 86. Everything else of the two runs is kept,
# seeds included.
RACE_DELAYS_1200 = list(range(52, 86, 2))
SUFFIX = "_1200"


class RatioScript(make_cases.Script):
    def __init__(self, name, seed):
        super().__init__(name + SUFFIX, seed)


def main():
    make_cases.RACE_DELAYS = RACE_DELAYS_1200
    make_cases.Script = RatioScript
    make_cases.GENERATOR = "tests/race/make_race_cases.py"
    for run in (make_cases.run_limits, make_cases.run_infinity):
        script = run()
        ops, records = script.end()
        print("%-14s %5d operations %5d records" % (script.name, ops, records))


if __name__ == "__main__":
    main()

..
   =============================================================================
   28_release_1_4_signoff_1200.rst : first whole sign-off of the 1.2 GHz grade
   =============================================================================

======================================================
Run 28: first whole sign-off of the 1.2 GHz grade, 1.4
======================================================

The 1.2 GHz layout of run 26 was signed off against
signoff/bucket_engine_1200.toml, which includes the grade's locked limits
unchanged, with its own goals (abstract equal to release 1.1's, mean clk
arrival 240.9 to 260.9 ps, drop 0.75%, power 62.3 mW) and the thirteen
faults. The run was made on commit 2750596 after GRADE=1200 make handoff:

::

   signoff run signoff/bucket_engine_1200.toml --record -j 8 --out build/signoff/bucket_engine_1200

It ended SIGNOFF FAIL after 62 minutes. Every timing, electrical, layout,
power and drop check passed:

::

   OPEN  bench        14 of 16 items passed, 224 s
   ERROR coverage     1 of 2 items passed, 227 s
   ERROR mutants      0 of 1 items passed, 881 s
   PASS  slack        36 of 36 items passed, 1088 s
   ERROR sdc          17 of 21 items passed, 1798 s
   PASS  clocks       16 of 16 items passed, 1798 s
   PASS  power        4 of 4 items passed, 1802 s
   PASS  ir           2 of 2 items passed, 2540 s
   PASS  drc          3 of 3 items passed, 2620 s
   OPEN  gatesim      20 of 24 items passed, 2963 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail clock_latency_ns/max: 0.26621 (at most 0.2609)
   FAIL  faults       7 of 13 items passed, 241 s
   SIGNOFF FAIL bucket_engine_1200 (not signed off): 23 passed; failed: coverage, mutants, sdc, goals, faults; open: bench, gatesim

The figures were setup +27.5 ps at SS and hold +5.7 ps at FF, power 60.69
mW (predicted 61.06), leakage 2.18 mW, drop 0.73% on VSS, 86,805 placed
cells, 57.4% utilization, 21.8 ps of skew and 4.3 ps at the port registers,
and 38.6 ps of clock slew. The misses fall in four groups.

1 Locked runs at 12:1
=====================

The locked runs limits and infinity fail at 0.833 ns on their own sweep
summary alone, on the RTL and on both netlists (bench and gatesim, already
pending rows), and the release 1.3 RTL fails them the same way. The
coverage and mutant draws need every run to pass with nothing changed, so
both stopped on the run limits ("with no mutant on, run test=limits ...
does not pass"). Both are now pending rows, and the 1.0 GHz level draws
coverage and mutants on the same RTL and bench (run 27).

The six faults of the infinity flag must fail bench:run/test=infinity,
which fails without them at this clock, so the faults check could credit
none of them. The 1.2 GHz configuration now has them fail the infinity run
with the sweep scaled to 12:1 (make test-race-1200 RACE_1200_RUNS=
infinity_1200), which infinity_stuck_at_1 was seen to fail in a scratch
copy before the change.

2 Port budgets
==============

The sdc check stopped on the locked limits of the grade, which give the
point and bucket budgets both in ns and as shares of the period:

::

   error input_delay/func: timing.port.input_pct takes two numbers, [min, max], in place of input_ns

The command takes a share only in place of the ns bound, and stops when
both stand in one entry, so it judged no port budget of the level. The
limits are locked, so the four items are pending rows, and make port-budgets
holds every pt_* and bk_* delay of the written SDC to 417 and 375 ps in
their place (132 port directions, and a copy cut to 300 ps fails). The
same rows, under early/, serve the early run of CI. The rows were added
after this run had read the list, so it reported the items as errors.

3 Mean clk arrival
==================

The mean clk arrival at SS was 266.2 ps, 5.3 ps over the band, against
254.9 ps in the 1.0 GHz grade. The clock path of a register of the 1.2 GHz
layout shows the cause, an extra buffer between the port and the clock
root:

::

   1.0 GHz: clk (in) 5.5, clkbuf_0_clk 25.7, clock_root12434 51.5, ...
   1.2 GHz: clk (in) 9.2, clkbuf_0_clk 28.3, clkbuf_leaf_0_clk 53.0, clock_root14396 59.0, ...

The tree builder, allowed to copy clock gates, also copied the root buffer
that the clock tree script places at the core centre, into a north copy at
y = 114 um and a south copy at y = 318 um, drove both from a BUFx12f, and
balanced every branch to the copies at 12 ps of skew where the 1.0 GHz tree
kept 22 ps (CTS-0901 latency 273.1 to 285.2 ps against 253.7 to 276.0 ps).
A dont_touch mark on the root buffer did not stop the copy. Built without
gate copies, the same placement gave a tree of 254.3 to 282.4 ps at the
clock tree stage, and after routing a mean arrival of 253.8 ps by the same
procedure as the sign-off's (which read 266.3 ps on this run's layout),
with +16.5 ps of setup and +6.3 ps of hold in the flow. The 1.2 GHz grade
therefore builds its tree without gate copies (flow/settings.tcl), and
the 1.0 GHz grade keeps them, which its layout needs (run 18) and which
rebuilds it unchanged. The new layout and its whole sign-off are run 29.

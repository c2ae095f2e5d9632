..
   =============================================================================
   23_release_1_3_signoff.rst : whole sign-off of release 1.3
   =============================================================================

=====================================
Run 23: whole sign-off of release 1.3
=====================================

The layout of run 22 was signed off against signoff/bucket_engine.toml,
which includes the locked limits unchanged. Against release 1.2 the
configuration holds the workload power at 51.1 mW (the prediction of run 21
with 2%) in place of 76.1 mW, and adds three faults of the SRAM clock gates,
each caught by the gate's unit bench. The goals on the static drop (0.90%)
and the mean clk arrival (240.9 to 260.9 ps) and the rebuilt check of the
abstract against release 1.1 stay. The run was made on commit 342ba65, whose
layout inputs are those of 86b1df1, after make handoff had written the
abstract:

::

   signoff run signoff/bucket_engine.toml --record -j 8 --out build/signoff-rec13

It passed every check in 48 minutes:

::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  slack        36 of 36 items passed, 469 s
   PASS  power        4 of 4 items passed, 1715 s
   PASS  routing      6 of 6 items passed, 2110 s
   PASS  ir           2 of 2 items passed, 2355 s
   PASS  drc          3 of 3 items passed, 2448 s
   PASS  gatesim      24 of 24 items passed, 2532 s
   PASS  mutants      2 of 2 items passed, 2607 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 200 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bucket_engine: 30 passed; not applicable: frozen, antenna, levels, record

The goals read as follows:

::

   goals  batch_latencies        208.04 (at most 270)
   goals  die_area_um2           46112 (at most 46112)
   goals  ir_drop_pct            0.81746 (at most 0.9)
   goals  power_mw               50.33 (at most 51.1)
   goals  clock_latency_ns/min   0.24507 (at least 0.2409)
   goals  clock_latency_ns/max   0.24507 (at most 0.2609)

The three faults of the SRAM gates (an ungated macro, the gate's test enable
tied low, the gate always open) each made the gate's unit bench print BENCH
FAIL, and the six faults of the infinity flag each failed the infinity run.
The mutants were drawn again on the 1.3 RTL. The draw is that of release 1.2
but for the line numbers of the wrapper, and the same five mutants survive.

1 Figures against release 1.2
=============================

The main figures are compared with the whole sign-off of release 1.2 (run
19) in the following table. Run 22 traces the moves by path class and group,
against a second build of the same netlist.

========================= ================== ================== ==========================================
Figure                    Run 19 (1.2)       Run 23 (1.3)       Cause of the move
========================= ================== ================== ==========================================
Setup, SS                 +42.3 ps           +32.2 ps           new synthesis mapping of a sequencer
                                                                compare path (run 22)
Hold, FF                  +7.1 ps            +5.7 ps            within a rebuild's spread (second build
                                                                +6.6 ps)
Hold, SS                  +19.4 ps           +21.1 ps           within a rebuild's spread
Setup, shift, SS          +1,346.7 ps        +1,460.1 ps        bk_valid's path from the reset
                                                                synchronizer (class bk_out), higher in
                                                                both builds of run 22, not traced
Clock skew                22.6 ps            22.7 ps
Port skew                 5.9 ps             6.1 ps
Mean clk arrival, SS, FF  244.3, 154.9 ps    245.1, 152.2 ps
Mean ring_clk arrival, SS 113 ps             130 ps             leaf buffers of the ring tree (run 22)
IR drop                   0.86% (5.4 mV)     0.82% (5.2 mV)     lower power
Power, SS, workload       73.97 mW           50.33 mW           SRAM clock gates, 24.21 to 0.35 mW at the
                                                                SRAM clock pins
Internal power            38.43 mW           14.76 mW           SRAM clock pins
Leakage, SS               1.79 mW            1.89 mW            SLVT share 6.3% to 7.2%
Clock power               6.15 mW            6.17 mW
Placed cells              84,117             84,216             hold buffers, +135
Synthesized cells         73,514             73,101             new mapping of the unchanged logic
Wire length               742,729 um         732,358 um         within a rebuild's spread, -1.4%
Timed endpoints           55,584             55,496             565 gate copies against 617, each with
                                                                ENA and SE, and nine SRAM gates
DRC                       0 (50,149 stock)   0 (48,940 stock)
LVS                       7 of 7             7 of 7
Bench runs                12                 12
Mutants, all and control  27/30, 18/20       27/30, 18/20       same five survivors
Coverage, lines/branches  99.75%, 99.62%     99.75%, 99.62%
Faults                    6 of 6             9 of 9             three faults of the SRAM gates added
batch_latencies           208.0              208.0
========================= ================== ================== ==========================================

The workload energy fell from 31,903 to 21,707 nJ over the same 431,289 ns.

2 Own checks
============

The project's own checks on the same layout gave the following results:

=================== ===========================================================
Check               Result
=================== ===========================================================
make handoff        every view written, abstract equal to views/bucket_engine_1.1.lef
handoff-check       Liberty at SS and FF within 3 ps of flat timing, LEF, SDC
                    and the two-step netlist proof pass
make scan-sim       eight chains, 0 mismatches
make measure        SLVT 7.2%, utilization 56.4%, insertion 209.7 to 281.3 ps
make path-classes   run 22, section 2
make sram-inputs    ce_in +215.6 ps setup at SS, gate enables +130.3 ps
make sram-gates     9 SRAMs behind 9 gates, both failing cases fail
make xcheck         RTL and netlist pass
checks-bad          every failing case fails as expected
=================== ===========================================================

The failing case of the netlist proof needed a change to its expected
message (run 22, section 6).

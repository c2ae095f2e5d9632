..
   =============================================================================
   27_release_1_4_signoff_1000.rst : whole sign-off of the 1.0 GHz grade
   =============================================================================

===================================================
Run 27: whole sign-off of the 1.0 GHz grade, 1.4
===================================================

The 1.0 GHz layout of run 26 was signed off against signoff/bucket_engine.toml,
which includes the locked limits unchanged. Against release 1.3 the
configuration adds four faults of the release 1.4 logic, each caught by its
unit bench, and keeps the goals on the abstract (equal to release 1.1's), the
mean clk arrival (240.9 to 260.9 ps), the drop (0.90%) and the power (51.1
mW, above the 1.4 prediction of 50.43 mW). The run was made on commit
d45e371 after make handoff had written the abstract:

::

   signoff run signoff/bucket_engine.toml --record -j 8 --out build/signoff/bucket_engine

A first start on commit 3322a74 was stopped after its bench check, whose
twelve runs took 145 s against 31 s in release 1.3: the inverter's column
selects were built by a loop with a division for each of 384 bits, which
the simulator of the sign-off's bench evaluated in every cycle. Commit
15e0c35 builds them by replication, the same netlist came out of synthesis,
and the twelve runs took 40 s. The run then passed every check in 63
minutes, with a CI run beside it:

::

   PASS  bench        16 of 16 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  slack        36 of 36 items passed, 606 s
   PASS  power        4 of 4 items passed, 1560 s
   PASS  ir           2 of 2 items passed, 1826 s
   PASS  drc          3 of 3 items passed, 3241 s
   PASS  gatesim      24 of 24 items passed, 3268 s
   PASS  mutants      2 of 2 items passed, 3331 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 345 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bucket_engine: 30 passed; not applicable: frozen, antenna, levels, record

1 Figures
=========

The main figures are set against release 1.3 (run 23) in the following
table.

========================== ================== ================== ============================
Figure                     Release 1.3        1.4, 1.0 GHz       Note
========================== ================== ================== ============================
Setup at SS                +32.2 ps           +33.7 ps           inverter step, minus_x2
Hold at FF                 +5.7 ps            +7.4 ps            pt_valid to beat_valid_q
Mean clk arrival at SS     245.1 ps           254.9 ps           band 240.9 to 260.9 ps
Skew at port registers     22.7 ps            6.6 ps             SS, clk
Clock slew, TT             --                 37.9 ps            limit 60 ps
Workload power             50.33 mW           49.49 mW           predicted 50.43, goal 51.1
Leakage                    1.89 mW            1.60 mW            SLVT 7.2% to 3.6%
Static drop, VDD / VSS     0.79% / 0.82%      0.69% / 0.62%      goal 0.90%
Synthesized cells          73,101             71,339
Placed cells               84,216             82,176
Cell area                  12,101.6 um2       11,911.8 um2
Wire length                732,358 um         716,296 um
Coverage, lines / branches 99.75% / 99.62%    99.76% / 99.25%
Mutants, all / control     27 of 30, 18 of 20 27 of 30, 18 of 20 the same five survivors
Faults                     9 of 9             13 of 13
DRC / LVS                  0 / 7 of 7         0 / 7 of 7         95 of 473 windows
========================== ================== ================== ============================

The power by group (make power-groups) is given in the following table.

================================== ========== ========== =========
Group                              1.3        1.4        Leakage
================================== ========== ========== =========
SRAM planning figure, 3 mW each    27.00 mW   27.00 mW   --
SRAMs, Liberty view                1.51 mW    1.52 mW    1.16 mW
Clock gates                        3.67 mW    3.51 mW    0.07 mW
Clock tree buffers and gate copies 2.47 mW    2.47 mW    0.01 mW
Registers                          11.31 mW   10.95 mW   0.06 mW
Logic and repair buffers           4.36 mW    4.05 mW    0.30 mW
Total                              50.33 mW   49.49 mW   1.60 mW
================================== ========== ========== =========

The registers that release 1.4 adds take what the prediction gave them (the
76 decision registers 0.073 mW, the nine beat and bank write registers
0.002 mW, data_q 0.059 mW), but the layout has 2,040 cells fewer and half
the SLVT share, so the total fell by 0.84 mW. Coverage misses four branches
of 536: two in the sequencer, as in release 1.3, and two arms of the bucket
port's new next-state form that the engine never takes. One pushes into a
full tail while bk_ready is high, which the sequencer never does since it
holds at two beats; the bucket port's unit bench reaches it. The other moves
the tail into an empty head, a state that the buffer never enters. The
five surviving mutants are those of release 1.3 (sync_cell, the snapshot
crossing's return, the sequencer's tick, the inverter's step count and the
ring node's renewal count), each caught by a check outside the draw (run
06).

The own checks of make signoff ran on the same layout apart from this run:
make sram-gates, path-classes, measure and hold-buffers (run 26), and
port-budgets, handoff-check, sram-inputs, scan-sim, xcheck and the failing
cases, whose results follow.

::

   Liberty check at SS: PASS               (make handoff-check)
   Liberty check at FF: PASS
   LEF check: PASS
   SCAN PASS                               (netlist proof in two steps and scan shift of the hand-off netlist)
   SDC check at SS, mode func: PASS        (and FF, and both corners in mode shift)
   SCAN PASS                               (make scan-sim, eight chains of 1,823 and 61 flops)
   XCHECK PASS                             (make xcheck, RTL and final netlist)
   Port budgets: 132 port directions judged, 0 failures
   handoff-check-bad: every bad case failed as expected
   measure-bad, scan-sim-bad, xcheck-bad, path-classes-bad, sram-gates-bad and
   port-budgets-bad: each failed as expected

..
   =============================================================================
   36_grid_and_tree_1200.rst : denser M5 straps and gate copies, 1.2 GHz grade
   =============================================================================

=====================================================================
Run 36: denser M5 straps and clock gate copies in the 1.2 GHz grade
=====================================================================

Run 31 left the 1.2 GHz grade within its goals on drop and mean clk arrival,
but with more run-to-run noise than the goals' 2%: two builds of one commit,
at placement densities of 0.60 and 0.605, read 0.672% and 0.740% of drop
against 0.75%, and 253.6 and 260.7 ps of arrival against 240.9 to 260.9 ps.
Run 35 found both worst spots at clock leaf buffers on rail segments between
two M5 straps, and named denser M5 straps as the stronger lever that was
left. This run built the grade with M5 straps twice as dense, read a new
cause of the arrival's noise, and built it again with gate copies. The
sign-off's constraints check was also tried again on the grade's port
limits.

1 Denser M5 straps
==================

Two fresh clones of commit 3261bcc had the grade's M5 strap pitch set to
2.7 um in place of 5.4 um (the same width and offset, so the new straps
lie between the old ones and the abstract and M9 pins stay), one at the
placement density of 0.60 and one at 0.605. GRADE=1200 make final gds built
each, and

::

   signoff run signoff/bucket_engine_1200.toml --only power,ir,clocks,slack -j 4 --out build/signoff-pir

judged them. Both routed with no detailed-routing violation; the global
route ended with 7 and 0 edges over their adjusted capacity, each with free
tracks.

============================== ========== ========== ========== ==========
Figure                         Run 31     Dense M5   Run 31     Dense M5
                               0.60       0.60       0.605      0.605
============================== ========== ========== ========== ==========
Drop, worse rail               0.672%     0.549%     0.740%     0.492%
Mean clk arrival at SS         253.6 ps   267.5 ps   260.7 ps   288.3 ps
Setup slack                    +22.4 ps   +17.5 ps   (+26.8)    +24.4 ps
Hold slack                     +6.4 ps    +7.1 ps    +5.0 ps    +7.1 ps
Workload power                 61.23 mW   61.38 mW   61.39 mW   61.91 mW
============================== ========== ========== ========== ==========

(The second build's slacks in run 31 are the flow's figures.) The drop fell
by a fifth and its noise with it, but the arrival of both builds left the
band.

2 Cause of the arrival's noise
==============================

make clock-tree-report on the two layouts showed registers at 6 to 8 and
7 to 8 levels from the port, against 6 to 7 in run 31: the tree's depth
changes with the placement, and each level is about 20 ps. The tree
builder reported at every build that clk reached a clock gate 116 to 124
ps before its last register (CTS-0927): a gate whose registers are spread
over the channel needs a deep tree below it, and every other branch is
delayed to match. The grade had been built without gate copies since run
28, where the builder had also copied the root buffer.

The clock tree stage alone was then run on the saved placements of the
three layouts (run 31 and the two above), with the flow's options and one
change at a time, and the builder's own estimate read (latency, path depth
in levels, clock wire):

=========================== ====================== ====================== ======================
Builder option              Run 31 placement       Dense M5, 0.60         Dense M5, 0.605
=========================== ====================== ====================== ======================
as built                    256.9-276.2 ps, 6-7    259.3-288.6 ps, 6-8    296.8-312.8 ps, 7-8
skew limit 60 ps            the same               the same               the same
non-default rule on all     the same               the same               the same
60 um between buffers       324.3-348.7, 10-13     332.0-354.9, 11-13     350.6-365.1, 11-13
120 um between buffers      268.6-286.6, 7-8       267.2-292.2, 6-8       294.8-310.1, 8-9
20 sinks a cluster          266.5-285.3, 6-7       267.9-301.3, 6-8       258.3-278.8, 6-8
clusters 40 um across       261.8-277.4, 6-7       261.6-285.6, 6-7       275.7-291.7, 6-7
gate copies                 260.5-274.1, 6-7       252.4-269.4, 6          253.6-272.0, 6-7
=========================== ====================== ====================== ======================

Only gate copies took the cause away: the spread of the earliest latency
over the three placements fell from 40 ps to 8 ps, and the clock wire from
about 27,000 um to 23,000 um. The builder still copies the root buffer
north and south (clock_root and clone_1_clock_root at y = 129 and 303 um),
as in run 28, but the tree below it is one or two levels shallower, since
962 gates (303 before) now sit beside their registers at the last level.

3 Both measures
===============

The same two clones, with gate copies on for the grade as well, were built
again and judged by the same sign-off slice:

============================== ========== ==========
Figure                         0.60       0.605
============================== ========== ==========
Drop, worse rail               0.527%     0.511%
Mean clk arrival at SS         246.8 ps   251.1 ps
Clock skew                     26.2 ps    28.2 ps
Skew at port registers, SS     8.8 ps     10.2 ps
Setup slack                    +33.6 ps   +16.7 ps
Hold slack                     +5.9 ps    +6.1 ps
Workload power                 60.84 mW   61.36 mW
Clock power                    7.45 mW    7.80 mW
Leakage                        2.24 mW    2.24 mW
Placed cells                   87,363     88,204
SLVT share (flow)              12.5%      11.9%
============================== ========== ==========

The noise between the builds is now 0.016% of drop and 4.3 ps of arrival,
and both builds lie well inside the goals (0.75% and 240.9 to 260.9 ps),
so a rebuild no longer reaches their edges. Commit 854eefd adopts both
measures for the 1.2 GHz grade (flow/settings.tcl). The 1.0 GHz grade,
which had gate copies already, was built again in the main build and gave
the same DEF (sha256 b388c78f), and the 1.2 GHz grade gave the DEF of the
0.60 clone (ed4cab24).

4 Sign-off
==========

The main build was then made at commit 854eefd with GRADE=1200 make final
gds and make handoff, and the whole sign-off ran on it in 61 minutes:

::

   signoff run signoff/bucket_engine_1200.toml --record -j 8 --out build/signoff/bucket_engine_1200

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   OPEN  coverage     1 of 2 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 319 s
   OPEN  bench        14 of 16 items passed, 490 s
   PASS  lvs          7 of 7 items passed, 503 s
   PASS  slack        36 of 36 items passed, 678 s
   OPEN  mutants      0 of 1 items passed, 740 s
   OPEN  sdc          17 of 21 items passed, 1862 s
   PASS  clocks       16 of 16 items passed, 1862 s
   PASS  power        4 of 4 items passed, 2430 s
   PASS  routing      6 of 6 items passed, 2468 s
   PASS  ir           2 of 2 items passed, 2868 s
   PASS  drc          3 of 3 items passed, 3083 s
   OPEN  gatesim      20 of 24 items passed, 3573 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 24 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bucket_engine_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, sdc; not applicable: frozen, antenna, levels, record

Every check that the project controls passed, the goals among them, and
what stays open are the pending rows of the locked limits and the locked
bench, as in run 31. The figures of the whole sign-off equal those of the
0.60 clone's slice in section 3. The drop is 0.527% on VDD, at a clock
branch buffer (BUFx12f at (63.3, 342.6) um), and 0.457% on VSS, at a clock
leaf buffer at (81.9, 101.5) um. The figures against the 1.0 GHz grade
(run 27) and run 31 are given in the following table (hold buffers, SLVT
share and utilization by make hold-buffers and make measure).

========================== ============ ============ ============
Figure                     1.0 GHz      Run 31       Run 36
========================== ============ ============ ============
Setup at SS                +33.7 ps     +22.4 ps     +33.6 ps
Hold at FF                 +7.4 ps      +6.4 ps      +5.9 ps
Workload power             49.49 mW     61.23 mW     60.84 mW
Clock tree and gates       5.98 mW      7.98 mW      7.45 mW
Leakage                    1.60 mW      2.11 mW      2.24 mW
Static drop, worse rail    0.69%        0.672%       0.527%
Mean clk arrival at SS     254.9 ps     253.6 ps     246.8 ps
Clock skew                              27.8 ps      26.2 ps
Skew at port registers, SS 6.6 ps       12.5 ps      8.8 ps
SLVT share                 3.6%         11.2%        12.5%
Hold buffers               1,887        1,438        1,759
Placed cells               82,176       86,264       87,363
Utilization                56.3%        56.9%        57.1%
Cell area                  11,911.8 um2 12,170.1 um2 12,366.8 um2
DRC / LVS                  0 / 7 of 7   0 / 7 of 7   0 / 7 of 7
========================== ============ ============ ============

The worst classes by make path-classes on extracted wires (setup at SS,
hold at FF, mode func, in ps) are: stall gates +161.0 / +112.0, stall
staging +165.8 / +116.7, broadcasts +78.2 / +45.4 and +86.3 / +57.9,
quotient copies +94.6 / +72.2 and +113.3 / +51.7, SRAM inputs +46.0 /
+16.1, SRAM gate enables +123.3 / +90.4, inverter decision +90.2 / +49.9,
point input +28.5 / +17.8, bucket input +61.8 / +25.5. No class has a
failing endpoint, and no exception covers the stall or the broadcasts. The
global route ended with 4 edges one track over their adjusted capacity,
each with free tracks (tightest area 105%), and detailed routing with no
violation; the ECO stage found nothing to repair.

Own checks on the main build, at four threads: GRADE=1200 make measure
path-classes sram-inputs sram-gates hold-buffers clock-tree-report, then
scan-sim xcheck port-budgets port-budgets-bad test-race-1200, then
handoff-check passed, the Liberty views at SS and FF (pt_ready's late
clock-to-output within 0.71 and 0.37 ps of flat timing), the LEF, the
netlist proof in two steps, the scan shift of the hand-off netlist and its
SDC among them. The scaled race runs passed (limits_1200: 5 points closed
their batch, 12 left it open; infinity_1200: 5 held, 12 taken).


5 Constraints check tried again
===============================

The sign-off's constraints check alone was run again on the grade with
signoff 1.6d, the version of run 33:

::

   signoff run signoff/bucket_engine_1200.toml --only sdc -j 4 --out build/signoff-sdc-retry

   OPEN  sdc          17 of 21 items passed, 1275 s
           error input_delay/func: timing.port.input_pct takes two numbers, [min, max], in place of input_ns

It refused the locked port limits as before, so the four rows stay
pending with reasons that start with 'tool:', and make port-budgets stands
in (132 port directions, none over 417 or 375 ps, on the new layout's SDC).

6 Fresh clones and CI
=====================

A fresh clone of commit 6a28812 beside the locked limits, with an empty
build folder, ran

::

   make signoff GRADES=1200 SIGNOFF_JOBS=8

It rebuilt the 1.2 GHz grade to the same DEF (sha256 ed4cab24), and its
whole sign-off ended as in section 4, now with the record compared:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN bucket_engine_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, sdc; not applicable: frozen, antenna, levels

Every own check of the level passed: handoff-check (Liberty at SS and FF,
LEF, netlist proof in two steps, scan shift, SDC), measure, path-classes,
sram-inputs, sram-gates, scan-sim, xcheck, the failing cases of
checks-bad and handoff-check-bad, port-budgets and its bad case, and
test-race-1200. make signoff then stopped with "signoff-level:
bucket_engine_1200 failed: sign-off", since it passes a grade only on
SIGNOFF PASS. A second fresh clone of the same commit built the 1.0 GHz
grade (make final gds) to the DEF of release 1.4 (sha256 b388c78f), so its
sign-off of runs 27 and 34 stands for this commit.

CI (.ci/run with an empty HOME, in a fresh clone of commit 6e5e252) passed
in 28 minutes, beside the sign-off run above.

..
   =============================================================================
   31_release_1_4_grid_1200.rst : 1.2 GHz grade with denser M6 straps
   =============================================================================

=================================================================
Run 31: the 1.2 GHz grade with denser M6 straps, and its sign-off
=================================================================

Run 29 left the 1.2 GHz grade over its drop goal of 0.75% (0.776% on VDD
at a clock leaf buffer, 0.759% on VSS at the clock root), with its mean clk
arrival 3.3 ps inside the band. This run traces the drop to the grid,
changes the grid of that grade alone, builds it twice and signs it off
again on the same RTL.

1 Cause
=======

make drop-sensitivity (new) solves the grid of the run 29 layout again with
the workload power of its sign-off's power check, each SRAM at its planning
figure, and the resistance of some layers halved. Its absolute figures
differ from the sign-off's (it reads the kit's resistances from the
database, and VSS higher), so only its ratios are used:

=========================================== ======= =======
Variant (layers at half their resistance)   VDD     VSS
=========================================== ======= =======
As built                                    0.771%  0.844%
Denser M5: M1, M2, V1 to V4                 0.614%  0.660%
Denser M6: M5, V5, M6                       0.645%  0.752%
Both                                        0.467%  0.543%
=========================================== ======= =======

Along the rail through the worst VDD spot the drop rose from 0.55% beside
an M9 strap to 0.72% midway between two, with a local rise of about 0.13%
at the leaf buffer between two M5 straps, so both the lateral path on M6
and the rails with their via stacks count. Denser M5 is the stronger lever,
but it takes vertical tracks from the middle channel, whose tightest
global-route edges were on M3 and M5 (107% of what detailed routing can
fill at (52.4, 93.5) um in run 29), while M6 was used to 22%. Commit
8257dc4 therefore sets the M6 strap pitch of the 1.2 GHz grade to 2.7 um in
place of 5.4 um (flow/settings.tcl), over the whole core. The new straps
lie between the old ones, so the abstract and the M9 pins are unchanged.
The 1.0 GHz grade keeps its grid.

2 Layouts
=========

Both grades were built again at 8 threads (make final gds, GRADE=1200 make
final gds). The 1.0 GHz grade gave the same DEF, netlist and GDS as in run
26 (sha256 b388c78f of the DEF). A second build of the 1.2 GHz grade, at a
global placement density of 0.605 in place of 0.60 in a worktree of the
same commit, gives the run-to-run noise. Figures are from the flow, make
measure, make clock-tree-report, make hold-buffers and the sign-off.

================================= ============ ============ ============
Figure                            Run 29       Run 31       Second build
================================= ============ ============ ============
M6 tracks for global routing      721,737      599,017      599,017
M6 used by global routing         21.8%        21.8%        21.8%
Congested edges, final report    3            0            3
Tightest edge of the global route 107%         106%         104%
Placed cells                      86,542       86,264       86,770
SLVT share                        11.5%        11.2%        11.7%
Hold buffers                      1,428        1,438        --
clk insertion median (own report) 276.0 ps     273.0 ps     --
Setup at SS, flow                 +16.5 ps     +12.9 ps     +26.8 ps
Hold at FF, flow                  +6.3 ps      +6.4 ps      +5.0 ps
================================= ============ ============ ============

Detailed routing ended with no violation in both builds, and the ECO stage
found nothing to repair. The global router's final report names its
congested edges, at or one track over capacity, all vertical in the middle
channel. Its list is written only when there is one, so build/flow_1200
kept the list of run 29 beside the report of run 31, which has none.
Commit dfb20b5 has the global-route and ECO stages remove the lists of an
earlier build first; both grades rebuilt with it to the same DEFs.

3 Sign-off
==========

The power, ir and clocks checks were first run alone on both builds at four
jobs (about 25 minutes each):

::

   signoff run signoff/bucket_engine_1200.toml --only power,ir,clocks -j 4 --out ...

==================================== ============ ============ ============
Figure                               Run 29       Run 31       Second build
==================================== ============ ============ ============
Workload power                       61.07 mW     61.23 mW     61.39 mW
Leakage                              2.13 mW      2.11 mW      2.17 mW
Static drop, worst rail              0.776% VDD   0.672% VSS   0.740% VDD
Mean clk arrival at SS               257.6 ps     253.6 ps     260.7 ps
Clock skew                           41.1 ps      27.8 ps      32.9 ps
Skew at port registers, SS           15.9 ps      12.5 ps      11.1 ps
==================================== ============ ============ ============

The drop of the layout is 0.624% on VDD (at a logic cell at (55.3, 212.0)
um) and 0.672% on VSS (at a clock leaf buffer at (87.3, 227.3) um). The
second build's worst spot is a clock leaf buffer that abuts a clock gate of
the multiplier at (59.7, 323.7) um, 0.740%. Both builds meet the goals of
0.75% and 240.9 to 260.9 ps, but the noise between them (0.07% of drop, 7
ps of arrival) is more than the 2% that the goals allow, so a rebuild can
still reach either edge.

The whole sign-off then ran on commit 8257dc4 after GRADE=1200 make
handoff, in 45 minutes:

::

   signoff run signoff/bucket_engine_1200.toml --record -j 8 --out build/signoff/bucket_engine_1200

   OPEN  coverage     1 of 2 items passed, 155 s
   OPEN  bench        14 of 16 items passed, 163 s
   PASS  slack        36 of 36 items passed, 799 s
   OPEN  mutants      0 of 1 items passed, 1164 s
   PASS  power        4 of 4 items passed, 1456 s
   OPEN  sdc          17 of 21 items passed, 1545 s
   PASS  clocks       16 of 16 items passed, 1545 s
   PASS  ir           2 of 2 items passed, 1997 s
   OPEN  gatesim      20 of 24 items passed, 2590 s
   PASS  drc          3 of 3 items passed, 2691 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 21 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bucket_engine_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, sdc; not applicable: frozen, antenna, levels, record

Every check that the project controls passed, the goals among them. What
stays open are the pending rows of the locked limits and the locked bench
(section 5). The figures against the 1.0 GHz grade (run 27) and run 29 are
given in the following table.

========================== ============ ============ ============
Figure                     1.0 GHz      Run 29       Run 31
========================== ============ ============ ============
Setup at SS                +33.7 ps     +21.2 ps     +22.4 ps
Hold at FF                 +7.4 ps      +5.8 ps      +6.4 ps
Workload power             49.49 mW     61.07 mW     61.23 mW
Clock tree and gates       5.98 mW      7.88 mW      7.98 mW
Utilization                56.3%        57.0%        56.9%
Cell area                  11,911.8 um2 12,198.0 um2 12,170.1 um2
DRC / LVS                  0 / 7 of 7   0 / 7 of 7   0 / 7 of 7
========================== ============ ============ ============

The worst classes by make path-classes on extracted wires (setup at SS,
hold at FF, mode func, in ps) are: stall gates +148.4 / +103.8, stall
staging +150.5 / +112.8, broadcasts +40.8 / +56.5 and +88.2 / +50.7,
quotient copies +89.7 / +84.2 and +96.1 / +67.8, SRAM inputs +48.5 / +21.8,
inverter decision +60.5 / +51.6, point input +41.4 / +25.2, bucket input
+63.7 / +31.9. No class has a failing endpoint, and no exception covers the
stall or the broadcasts.

4 Own checks
============

GRADE=1200 make handoff-check measure path-classes sram-inputs sram-gates
scan-sim xcheck checks-bad handoff-check-bad port-budgets port-budgets-bad
test-race-1200 hold-buffers ran on the new layout at four threads. All
passed but one: the Liberty view at FF.

::

   FAIL: pt_ready clock-to-output late rise: model 285.48 ps, flat 281.05 ps, off by 4.42 ps
   Liberty check at FF: FAIL, 1 misses

The layout tool's timing model kept the load points 1.92, 5.76, 46.08 and
92.16 fF for the late arcs of pt_ready at FF, and the rise delay of that
output is not linear between 5.76 and 46.08 fF, so at the SDC's 5 fF load
(6.92 fF with the pin) the model's interpolation is 4.2 ps, and 4.4 ps with
the derate, later than flat timing. Its fall arc, on the same points, is
off by 0.4 ps, and the early arcs by 0.1 ps. The check's tolerance of 3 ps
stays, and the miss is listed in the README and the integration notes. The
view at SS passed, and so did the views of run 29. On the second build,
GRADE=1200 make handoff and handoff-check-liberty at two threads passed at
FF, with pt_ready's late rise within 0.45 ps, so the miss follows the
layout, through the load points that the writer keeps.

(Run 33 found another cause: the check compared the model with the arrival
of the worst-slack path, which here was not the latest arrival. The
explanation by load points above does not hold.)

5 Items left open, tried again
==============================

The sdc check was run alone on the run 29 layout at the start of this
session, with signoff 1.6d, and still stops on the locked limits of the
level:

::

   error input_delay/func: timing.port.input_pct takes two numbers, [min, max], in place of input_ns

The locked bench runs limits and infinity fail their sweep summary at 12:1
as before, so the bench, gatesim, coverage and mutant rows stay pending. The
drop row left signoff/pending with commit 8257dc4.

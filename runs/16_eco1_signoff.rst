..
   =============================================================================
   16_eco1_signoff.rst : whole sign-off of the release 1.1 ECO
   =============================================================================

==========================================
Run 16: whole sign-off of release 1.1
==========================================

The ECO layout of run 15 was signed off against its own configuration,
signoff/bucket_engine_eco1.toml (level bucket_engine_eco1). It includes the
locked limits unchanged and names the ECO's DEF and GDS, the patched RTL and
testbench with the cases of tests/cases/eco1, and the synthesis of the
patched RTL as the reference of the equivalence check. Its frozen table
compares the layout with the routed 1.0 database that the ECO starts from.
The run was made on commit d71cb9b with --record:

::

   signoff run signoff/bucket_engine_eco1.toml -j 8 --record --out build/signoff/bucket_engine_eco1

It passed every check, in 37 minutes:

::

   PASS  bench        16 of 16 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  frozen       7 of 7 items passed, 284 s
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          6 of 6 items passed, 321 s
   PASS  slack        36 of 36 items passed, 445 s
   PASS  routing      6 of 6 items passed, 1648 s
   PASS  ir           2 of 2 items passed, 1923 s
   PASS  gatesim      24 of 24 items passed, 1963 s
   PASS  drc          3 of 3 items passed, 2067 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS bucket_engine_eco1: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record, which
added the rows of bucket_engine_eco1 to runs/signoff.csv.

1 Frozen figures
================

The frozen check and the goals of the configuration gave the following
figures. The seven added cells are those of run 15, and fill is not counted.
The router's count of rerouted nets includes the five new nets and one more
than the eleven that the ECO script lists.

============== ====== ===== ====================================================
Figure         Value  Bound Reason of the bound
============== ====== ===== ====================================================
cells_added    7      12    the seven cells, with room for a few repair buffers
cells_removed  2      2     the two replaced gates
cells_resized  0      --    not bounded, every 1.0 cell is do-not-touch
cells_moved    0      0     no 1.0 cell may move
nets_rerouted  17     20    eleven changed and five new nets, and neighbours
============== ====== ===== ====================================================

Ports, pins, pin order, outline, placement and the clock tree had no change
other than the three that frozen.except names.

2 Figures against release 1.0
=============================

The main figures are compared with the whole sign-off of release 1.0 (run
13) in the following table.

========================= ================== ==================
Figure                    Run 13 (1.0)       Run 16 (1.1)
========================= ================== ==================
Setup, SS                 +37.8 ps           +37.8 ps
Hold, FF                  +5.9 ps            +5.9 ps
Hold, SS                  +21.4 ps           +21.4 ps
Setup, shift, SS          +1,396.6 ps        +1,395.7 ps
Clock skew                29.2 ps            29.2 ps
Port skew                 9.7 ps             9.7 ps
Mean clk arrival, SS      251 ps             251 ps
IR drop                   0.88% (5.5 mV)     0.88% (5.5 mV)
Power, SS, workload       74.6 mW            74.6 mW
Leakage, SS               2.18 mW            2.18 mW
Placed cells              84,544             84,549
Cell area                 12,032 um2         12,033 um2
Wire length               721,396 um         721,454 um
Timed endpoints           54,346             54,350
DRC                       0 (48,672 stock)   0 (48,677 stock)
LVS                       7 of 7             7 of 7
Bench runs                11                 12
Mutants, all and control  27/30, 18/20       27/30, 18/20
Coverage, lines/branches  99.75%, 99.62%     99.75%, 99.62%
batch_latencies           208.0              208.0
========================= ================== ==================

No drawn mutant fell in the new logic. The six hand-made mutants of the flag
(stuck at 0 and at 1, loaded from bit 6, the drop output and the DROPS
enable without the flag, and the enable with the flag inverted) each fail
the patched testbench, most at the first record at infinity of the infinity
run. The five survivors of the draw are those of release 1.0 (run 06).

3 Own checks
============

The project's checks of the ECO layout (make eco1-checks) were run on the
same layout, and each passed, as the following table shows.

==================== ======================================================
Target               Result
==================== ======================================================
eco1-handoff         every view written from the ECO database
eco1-handoff-check   Liberty at SS and FF within 3 ps of flat timing, LEF,
                     netlist proof against the patched RTL (equivalent)
                     with scan shift, SDC at both corners and modes
eco1-lef-equal       the ECO's LEF equals release 1.0's
eco1-scan-sim        8 chains, chain 0 at 1,815 flops, 0 mismatches
eco1-scan-sim-bad    chain 0 fails on the 1.0 chain summary, the others pass
eco1-check-floorplan floorplan and scan checks passed on the ECO layout
eco1-report          every class has a path before and after, table in run 15
eco1-measure         SLVT 9.6% (8,141 cells), clk insertion 193.7 to
                     284.1 ps at SS
eco1-xcheck          no unknown control output after reset, patched RTL and
                     ECO netlist
eco1-bench           twelve runs pass on the patched RTL in the simulator
eco1-bench-on-1.0    the infinity run fails on the 1.0 RTL, first at the
                     DROPS count after its first record at infinity
==================== ======================================================

After this run the plain targets were pointed at release 1.1: handoff,
handoff-check, scan-sim, path-classes, measure and xcheck now run on the ECO
layout, and make signoff runs them on release 1.0 with the RELEASE_1_0
settings of the Makefile. The eco1-handoff, eco1-handoff-check,
eco1-scan-sim, eco1-measure and eco1-xcheck targets of this table are those
plain targets today. The first netlist proof of eco1-handoff-check took the stages of the 1.0
synthesis as hints and had not ended after 25 minutes. It was stopped, and
with the stages of the patched synthesis it ended in four minutes.

4 Not checked
=============

The limits of run 13 hold here too. The ASAP7 DRC of the sign-off command
samples windows of the layout, its LVS traces metal to the cells' pins
without extracting devices, and paths through the SRAMs rest on their
typical-only view. infinity_q, like the other registers of the record, has
no reset, and the four-state check finds no unknown control output after
reset with it. Records at infinity were not sent under output back-pressure, with
gaps at the source, in a LIMIT race or during a ring reset.

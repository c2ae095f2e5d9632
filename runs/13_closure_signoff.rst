..
   =============================================================================
   13_closure_signoff.rst : whole sign-off of the closed layout
   =============================================================================

=====================================
Run 13: whole sign-off after closure
=====================================

The layout of commit 590d350 has the clock root at the core centre, scan
chains stitched by clock gate, hold repair at a 5 ps margin, the ECO stage,
the density band beside the inner bank column and the south ring and scan
ports aligned under their north partners (runs 09, 11 and 12). The locked
limits now hold the frozen outline as a goal on die_area_um2 (at most
46,112 um2). The whole sign-off run was made on commit b437dfd, whose
layout inputs equal those of 590d350, with --record:

::

   signoff run signoff/bucket_engine.toml -j 12 --record --out build/signoff/bucket_engine

It passed every check:

::

   PASS  crossings    8 of 8 items passed, 131 s
   PASS  slack        36 of 36 items passed, 493 s
   PASS  clocks       16 of 16 items passed, 1221 s
   PASS  power        4 of 4 items passed, 1231 s
   PASS  gatesim      22 of 22 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  ir           2 of 2 items passed, 1475 s
   PASS  mutants      2 of 2 items passed, 1490 s
   PASS  routing      6 of 6 items passed, 1524 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS bucket_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The
main figures are compared with the first whole run (run 05, commit 39c5c3f)
in the following table.

========================= ================== ==================
Figure                    Run 05             Run 13
========================= ================== ==================
Setup, SS                 +34.0 ps           +37.8 ps
Hold, FF                  +12.0 ps           +5.9 ps
Hold, SS                  --                 +21.4 ps
Setup, shift, SS          --                 +1,396.6 ps
Clock skew                28.8 ps            29.2 ps
Port skew                 --                 9.7 ps
Clock slew                38.3 ps            39.3 ps
Mean clk arrival, SS      247 ps             251 ps
IR drop                   0.95% (6.0 mV)     0.88% (5.5 mV)
Power, SS, workload       73.9 mW            74.6 mW
Leakage, SS               --                 2.18 mW
Die area                  46,112 um2         46,112 um2 (goal at most 46,112)
Placed cells              85,379             84,544
Cell area                 12,100 um2         12,032 um2
Utilization               56.8%              56.6%
Wire length               667,221 um         721,396 um
DRC                       0 (45,450 stock)   0 (48,672 stock)
Mutants, all and control  27/30, 17/20       27/30, 18/20
Coverage, lines/branches  99.75%, 99.61%     99.75%, 99.62%
batch_latencies           208.0              208.0
========================= ================== ==================

The project's own checks (make handoff, handoff-check, measure,
path-classes, scan-sim, xcheck, checks-bad and handoff-check-bad) were run
on the same layout after the sign-off run. Their results are in the
section below.

1 Own checks
============

Each target was run on its own after the sign-off run, in the order that
make signoff uses, and each passed, as the following table shows.

================== ======================================================
Target             Result
================== ======================================================
handoff            every view written from the final database
handoff-check      Liberty at SS and FF within 3 ps of flat timing, LEF,
                   netlist proof (equivalent) with scan shift, SDC at both
                   corners and modes
measure            SLVT 9.6% (8,142 cells); clk insertion 193.7 to
                   284.1 ps at SS with derates, early and late
path-classes       every class has a path, table in run 10
scan-sim           8 chains, 0 mismatches
xcheck             no unknown control output after reset, RTL and netlist
checks-bad         every bad case fails as intended
handoff-check-bad  every bad view fails as intended
================== ======================================================

2 Not checked
=============

The ASAP7 DRC of the sign-off command samples windows of the layout, and
its LVS traces metal to the cells' pins without extracting devices. Paths
through the SRAMs rest on their typical-only view. Global routing ends with
six gcell edges over the layer reserve, which detailed routing clears (run
12).

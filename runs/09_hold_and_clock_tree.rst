..
   =============================================================================
   09_hold_and_clock_tree.rst : hold buffers by class and the clock tree as built
   =============================================================================

=============================================
Run 09: hold buffers and clock tree as built
=============================================

The routed layout of commit 6b91f85 (the final layout of run 05) was
analysed by ``make hold-buffers`` and ``make clock-tree-report``. No stage
of the flow was run again. The hold buffers are the cells named holdN by
the repair that the detailed placement (8_place) does not contain. The
repair logs count 2,828 inserted at the clock tree stage and 650 at global
routing, and 3,488 stand in the final layout. Each chain of them was followed to the register,
SRAM or port that it serves. Hold paths are timed at FF with the functional
constraints, scan_en left free as in the flow, and extracted wires. The
clock tree is timed at SS on extracted wires.

1 Hold buffers by class
=======================

The buffers are broken down by the class of the endpoint that their chain
serves in the following table. Leakage is taken from the power report at
SS. A chain that serves two classes (80 of 3,112) counts in the first of
SRAM, port, scan and functional.

=================================== ======= ======== ========== ============
Class                               Buffers Chains   Area (um2) Leakage (nW)
=================================== ======= ======== ========== ============
Scan-in (SI) between scan flops     2,895   2,707    222.7      3,062
SRAM inputs                         202     172      15.6       261
Ports, crossings and synchronizers  261     103      22.0       370
Register D of ordinary paths        130     130      9.6        138
Other                               0       0        0          0
Total                               3,488   3,112    270.0      3,831
=================================== ======= ======== ========== ============

The median figures of the repaired paths at FF are given in the following
table, in ps. Skew is the capture clock minus the launch clock with the
5% derates, and net skew is what remains after the reconvergence credit
(CRPR). For a port path, launch is the mean clock arrival to which the
port budget refers. The last column is the slack without the delay of the hold buffers
on the path, which is an estimate, since removing a buffer also changes
the load and the wire.

=================================== ====== ======= ===== ===== ==== ===== =============
Class                               Launch Capture Skew  Net   Hold Data  Slack without
=================================== ====== ======= ===== ===== ==== ===== =============
Scan-in (SI)                        137.3  161.4   24.2  11.9  9.5  39.3  9.5
SRAM inputs                         139.0  160.9   22.7  12.8  50.0 89.6  16.6
Ports and crossings                 135.6  162.6   26.9  26.9  7.3  58.0  14.9
Register D                          136.8  162.2   24.2  16.0  8.1  52.9  18.2
=================================== ====== ======= ===== ===== ==== ===== =============

2 Largest class and its cause
=============================

The scan-in paths hold 83% of the buffers. Each is a bare wire from QN of
one scan flop to SI of its neighbour in the chain, with 39 ps from clock to
pin at FF. Against it stand the net skew, the 10 ps hold uncertainty, about
9.5 ps of hold time and the repair's 15 ps margin. The chains are stitched
by place before the tree is built, so most neighbours hang on different
branches of it, as the following table shows.

================================= ====== ===== ===== ======== ==============
Where the two clock branches meet Paths  Skew  CRPR  Net skew Slack without
================================= ====== ===== ===== ======== ==============
Same leaf driver                  129    23.2  22.8  0.3      13.4
Leaf drivers share a parent       221    24.3  19.3  5.1      12.2
Two levels up                     230    24.5  16.9  7.7      11.2
Three or more levels up           2,127  24.3  10.7  13.5     8.3
================================= ====== ===== ===== ======== ==============

Even a hop under one leaf driver keeps only 13.4 ps without a buffer,
which is below the 15 ps margin, so nearly every hop is buffered. The
79% of hops whose branches meet three or more levels up lose another
13 ps to derates on the part of the tree that they do not share. On
extracted wires the chains' paths would hold at FF without their buffers
as follows:

============================== ===== ====== ======= ======== ===========
Worst slack without (ps)       < 0   0 to 5 5 to 10 10 to 15 15 and more
============================== ===== ====== ======= ======== ===========
Scan-in buffers                265   471    971     1,023    165
SRAM input buffers             14    13     47      44       84
Port and crossing buffers      249   0      5       5        2
Register D buffers             0     0      9       26       95
============================== ===== ====== ======= ======== ===========

Only 265 scan-in buffers serve chains that would miss hold at sign-off
without them. The others are there for the margin. The port buffers, in
contrast, are nearly all needed, because the port budgets give 0 ps of
minimum delay at the mean clock arrival.

3 Estimated against extracted hold slack
========================================

The repairs work on wires estimated from placement (clock tree stage) and
from the global routes (global route stage). The following table sets
the hold slack at FF of every repaired path on those estimates against
the extracted one, in ps (difference is extracted minus estimated).

=================== ================ ===== ========= ========= ===============
Class               Estimate         Paths Estimated Extracted Difference,
                                           (median)  (median)  median and min
=================== ================ ===== ========= ========= ===============
Scan-in (SI)        placement        2,707 26.1      26.3      +0.3, -8.6
Scan-in (SI)        global routes    2,707 26.0      26.3      +0.3, -8.5
SRAM inputs         placement        202   37.4      42.3      +4.0, -22.2
SRAM inputs         global routes    202   42.6      42.3      -0.3, -11.9
Ports and crossings placement        172   43.4      35.7      -5.4, -22.3
Ports and crossings global routes    172   34.5      35.7      +0.5, -7.5
Register D          placement        129   31.4      32.0      +0.2, -12.8
Register D          global routes    129   28.7      32.0      +1.6, -5.3
=================== ================ ===== ========= ========= ===============

On the scan-in paths the estimates agree with extraction to within 0.3 ps
at the median and 8.6 ps at worst, which is well inside the 15 ps margin.
The wider gaps are on placement estimates of SRAM and port paths, which
global routing then repairs again. Four repaired paths end below 15 ps on
extracted wires.

4 Clock tree as built
=====================

clk reaches 12,706 flops and nine SRAMs at six or seven levels from the
port, through 704 buffers and 293 clock gates: a BUFx16f root and a second
BUFx16f, BUFx12f branches, gates at levels 5 to 7, and 692 cells at level
7, of which 413 are BUFx4f.
The gates drive 5 to 128 registers (median 48) and 11,567 registers in all.
Each SRAM clock pin has a BUFx12f of its own (sram_clock_*) at level 6 or 7.
ring_clk reaches 69 flops through 18 buffers at four levels, 133.3 to
134.6 ps.

The insertion delay of clk at SS, as the late rising arrival with
derates, is given by group in the following table, in ps.

======================== ====== ===== ====== =====
Group                    Sinks  Min   Median Max
======================== ====== ===== ====== =====
All                      12,715 234.6 266.4  285.9
Gated flops              11,567 252.2 266.6  276.0
Ungated flops            1,139  254.5 264.2  285.9
SRAMs                    9      234.6 244.2  267.2
y 0 to 52 um (south)     574    252.2 265.9  272.9
y 52 to 105 um           1,429  258.0 269.4  275.7
y 105 to 157 um          2,452  239.9 266.4  276.0
y 157 to 210 um          1,503  254.7 267.5  283.2
y 210 to 262 um          1,418  234.6 267.4  285.9
y 262 to 314 um          2,345  254.5 265.7  273.3
y 314 to 367 um          1,599  253.5 265.5  273.2
y 367 to 419 um (north)  1,395  256.9 265.4  273.4
West third               1,486  244.0 264.7  273.5
Middle third             7,525  239.9 266.8  276.0
East third               3,704  234.6 266.2  285.9
======================== ====== ===== ====== =====

The medians of every y band lie between 265 and 270 ps, so the tree is
balanced along the block. The range of 203 to 294 ps that make measure
gives has three parts. The 5% derates take the same pins from 234.6 ps
late down to 203.0 ps early. The SRAM clock pins arrive about 22 ps ahead
of the flops (median 244.2 against 266.4). The latest sinks are ungated
flops of the bucket port at the east edge near mid-height (u_bucket_port
tail_q, 285.9 ps), about 10 ps behind the latest gated flop. The report
takes the rising edge, and its latest arrival (285.9 ps) stays below the
293.9 ps of make measure. That difference was not traced.

5 Fix of the scan-in class
==========================

Two changes attack the cause, and both were judged at the clock tree and
global routing stages before the layout was routed.

* The chains are stitched by clock gate (flow/scan_stitch.tcl). The flops
  behind one gate are taken together, north to south, and the gates are
  shared out among the seven compute chains in vertical bands of equal flop
  count, so that each chain still runs from the north edge to the south
  edge. A hop inside a gate's group stays on one branch of the tree.
* The hold margin of the repairs is cut from 15 to 5 ps (hold_margin in
  flow/settings.tcl), the size of the gap between estimated and extracted
  wires on these paths (section 3). The ECO stage (run 11) repairs any
  path that still misses on extracted wires, with a margin of 2 ps.

The margin alone was not enough, as the trials in the following table
show. With the placement stitch, the global routing stage found many scan
hops between 0 and 5 ps after the clock tree stage had repaired them to
5 ps, and buffered them again.

================================================ ========== ========== ======= ===========
Trial (each with the density band of run 12)     Hold buf.  Hold buf.  Total   Setup SS at
                                                 tree stage global rt.         global rt.
================================================ ========== ========== ======= ===========
Margin 15 ps, placement stitch (run 04 flow)     2,828      650        3,478   7.9
Margin 15 ps, placement stitch, band             3,080      --         --      --
Margin 5 ps, placement stitch                    1,327      1,797      3,124   23.1
Margin 5 ps, stitch by clock gate                1,069      661        1,730   0.7
Margin 5 ps, stitch by gate, root at the centre  697        389        1,086   -0.6
================================================ ========== ========== ======= ===========

6 Clock tree at the centre
==========================

The clock pin sits on the west edge at y = 280.7 um, 69 um above
mid-height. The tree builder's own topology starts its first branch near
the pin. The structure chosen for the 4:1 outline puts a root buffer
(BUFx16f, clock_root) on the clock net at the core centre ahead of the tree
builder, which then builds two halves north and south below it
(flow/cts.tcl). After legalization and repair the root stands at (58.6,
249.2) um. It was judged at the clock tree stage against the same flow
without it, and it was kept. The hold buffers, the spread over all sinks
and the setup slack improved, and the spread over the flops alone widened
by 1.9 ps, as the following table shows (layout tool's own reports on the final stage,
extracted wires, in ps).

============================================ ============ =============
Figure                                       Tree builder Root at the
                                             topology     centre
============================================ ============ =============
Tree latency at the tree stage               271.0-288.9  282.7-298.3
Tree skew at the tree stage                  17.9         15.6
Hold buffers, tree and global routing stages 1,730        1,086
Insertion at SS, late, all sinks             250.5-316.5  262.0-305.6
Insertion at SS, late, flops                 267.3-292.8  278.2-305.6
Setup at SS after routing                    15.7         24.0
Hold at FF after routing                     6.9          7.4
============================================ ============ =============

The final layout (commit 590d350) adds the aligned south pins of run 12.
Its tree is recorded in the following table, from make clock-tree-report.

============================================== =============================
Figure                                         Final layout
============================================== =============================
Levels from the port to the registers          6 to 7
Clock buffers and gates by level               1, 1, 3, 12, 69, 185, 754
Clock gates                                    293, at levels 5 to 7
Insertion at SS, late, all sinks               224.0 to 277.9 ps (median 266.7)
Insertion at SS, late, flops                   253.0 to 277.9 ps
Insertion at SS, late, SRAMs                   224.0 to 273.7 ps (median 249.9)
Insertion at SS, early, all sinks              193.7 to 237.4 ps
ring_clk                                       69 flops, 3 levels, 111.4 to 117.9 ps
============================================== =============================

The spread at the flops fell from 33.7 ps (252.2 to 285.9) to 24.9 ps. The
SRAMs still arrive about 17 ps ahead of the flops at the median, because
each hangs on a buffer of its own one level above the flop leaves.

7 Result
========

The hold buffers of the final layout are broken down in the following
table (make hold-buffers on the final layout of commit 590d350).

=================================== ======= ======== ========== ============
Class                               Buffers Chains   Area (um2) Leakage (nW)
=================================== ======= ======== ========== ============
Scan-in (SI) between scan flops     82      76       6.21       83.7
SRAM inputs                         295     185      23.55      366.2
Ports, crossings and synchronizers  160     78       13.38      227.2
Register D of ordinary paths        259     254      19.64      284.3
Total                               796     593      62.78      961.4
=================================== ======= ======== ========== ============

The figures before and after are compared in the following table. Hold
is met at FF in both modes, since the functional constraints with scan_en
left free time the shift hops too, and the sign-off slack check times the
shift mode on its own (run 13).

=========================================== ============== ==============
Figure                                      6b91f85        590d350
=========================================== ============== ==============
Hold buffers                                3,488          796
Scan-in hold buffers                        2,895          82
Hold buffer area (um2)                      270.0          62.8
Hold buffer leakage at SS (nW)              3,831          961
Workload power at SS (sign-off power)       73.90 mW       74.63 mW
Leakage at SS, whole block (sign-off power) --             2.18 mW
Wire length (sign-off routing)              667,221 um     721,396 um
Hold slack at FF (sign-off slack)           12.0 ps        5.9 ps
Setup slack at SS (sign-off slack)          34.0 ps        37.8 ps
=========================================== ============== ==============

The sign-off figures of 590d350 come from the whole sign-off run of run 13.
The workload power rose by 1%, although the hold buffers lost three
quarters of their area and leakage. The wire length rose by 8%, mostly in
the scan hops, which now follow the clock gates rather than the shortest
walk, and each scan hop loads the QN output of a flop that switches with
its data. The hold buffers' leakage (about 1 uW) is too small a share of
the block's 2.18 mW to show in the total. Hold at FF keeps 5.9 ps against
the 10 ps hold uncertainty of the constraints, since the repairs now aim
at 5 ps and the ECO stage at 2 ps on extracted wires.

8 Not checked
=============

Hold at SS and in the shift constraints was not analysed by these scripts
(the sign-off slack check times both), and no buffer was removed to confirm
the slack without buffers. The reports are
build/checks/hold_buffers.txt and build/checks/clock_tree.txt.

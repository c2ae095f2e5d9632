..
   =============================================================================
   35_clock_cell_padding_trial.rst : trials on the clock cells, 1.2 GHz grade
   =============================================================================

=====================================================================
Run 35: two trials on the clock cells for the drop's noise
=====================================================================

Run 31 left the 1.2 GHz grade's drop and mean clk arrival within their goals
but with more run-to-run noise than the goals' 2% (0.672% and 0.740%, 253.6
and 260.7 ps between builds at placement densities of 0.60 and 0.605), and
each build's worst spot at a clock leaf buffer, in the second build beside
a clock gate. This run tried one site of placement padding on either side
of every clock buffer and clock gate, as a trial that changes no committed
file.

1 Trial
=======

Two fresh clones of commit 9c67f7f got the same change in their flow
scripts: a procedure in the flow settings that calls set_placement_padding
-masters with the clock buffers, the root buffer and every ICG master, left
and right 1, called before each detailed_placement of the clock tree, global
route and ECO stages. One clone kept the density of 0.60 (8 threads), the
other used 0.605 (7 threads), as the second build of run 31 did. GRADE=1200
make final gds built each, and then:

::

   signoff run signoff/bucket_engine_1200.toml --only power,ir,clocks,slack -j 4 --out build/signoff-pir

2 Results
=========

Figures of the sign-off runs (power, ir and clocks at SS), beside run 31:

============================== ========== ========== ========== ==========
Figure                         Run 31     Padded     Run 31     Padded
                               0.60       0.60       0.605      0.605
============================== ========== ========== ========== ==========
Drop, worse rail               0.672%     0.651%     0.740%     0.738%
Mean clk arrival at SS         253.6 ps   253.9 ps   260.7 ps   260.7 ps
Setup slack                    +22.4 ps   +21.3 ps   (+26.8)    +16.7 ps
Hold slack                     +6.4 ps    +5.5 ps               +6.7 ps
Workload power                 61.23 mW   61.16 mW   61.39 mW   61.11 mW
============================== ========== ========== ========== ==========

(The second build's setup slack of run 31 is the flow's figure.) The spread
between the two densities is 0.087% of drop and 6.8 ps of arrival with the
padding, against 0.068% and 7.1 ps without: the padding does not reduce the
noise.

3 Cause read from the layouts
=============================

The worst spots are the same cells as in run 31. At 0.60 it is VSS at
clkbuf_leaf_108 (BUFx12f, 86.72, 227.34 um), moved one site by the padding.
At 0.605 it is VDD at clkbuf_leaf_65 (BUFx12f, 59.29, 323.46 um), which
drives six clock gates. The multiplier's clock gate that it sits beside
(ICGx4, 58.86, 323.73 um) lies in the next row, sharing the rail between
the two rows, so padding at the sides of a cell cannot part them. The arrival
moves with the placement density through the tree, not with the padding.
Both spots are BUFx12f leaf buffers, which switch every cycle, on a
rail segment between two M5 straps.

4 Second trial: no BUFx12f in the tree
======================================

The same two clones, with the padding taken out again, then built the
grade with the clock tree's buffer list cut to BUFx8 and BUFx4f (the root
buffer stays BUFx16f), so that no leaf buffer is a BUFx12f, and ran the
same sign-off slice:

============================== ========== ==========
Figure                         0.60       0.605
============================== ========== ==========
Drop, worse rail               0.941%     0.655%
Mean clk arrival at SS         254.5 ps   279.1 ps
Clock skew                     41.2 ps    49.4 ps
Setup slack                    +22.1 ps   +27.9 ps
Hold slack                     +5.5 ps    +6.4 ps
Workload power                 61.96 mW   61.84 mW
Clock power                    8.49 mW    8.47 mW
============================== ========== ==========

The drop's spread grew to 0.29%, the second build's arrival left the band of
240.9 to 260.9 ps, and power and skew rose. The worst spot at 0.60 is
again a leaf buffer, clkbuf_leaf_29 (BUFx8, 86.35, 248.40 um), so smaller
leaf buffers did not remove the hot spots; the tree only became deeper.

5 Outcome
=========

Neither trial is adopted, and the released layouts are unchanged. The
measures left that follow from the cause are keeping a clock gate out of
the rows above and below a leaf buffer, and denser M5 straps, which run 31
found the stronger lever but which take vertical tracks from the middle
channel. Each needs a new layout and a new sign-off of the grade.

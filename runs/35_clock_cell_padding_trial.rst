..
   =============================================================================
   35_clock_cell_padding_trial.rst : padding around clock cells, 1.2 GHz grade
   =============================================================================

=====================================================================
Run 35: a trial of padding around clock cells for the drop's noise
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

4 Outcome
=========

The trial is not adopted, and the released layouts are unchanged. The next
measures that follow from the cause are a smaller leaf buffer (BUFx8 or
BUFx4f at the leaves, more of them), keeping a clock gate out of the row
above and below a leaf buffer, and denser M5 straps, which run 31 found the
stronger lever but which take vertical tracks from the middle channel.
Each needs a new layout and a new sign-off of the grade.

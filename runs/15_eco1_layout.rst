..
   =============================================================================
   15_eco1_layout.rst : release 1.1 ECO on the routed 1.0 layout
   =============================================================================

=============================================
Run 15: release 1.1 ECO on the routed layout
=============================================

``make eco1`` synthesized the patched RTL as the reference of the proof and
ran flow/eco1.tcl on the routed 1.0 database before fill (stage 11_eco of the
layout of commit 590d350, unchanged since). The ECO's inputs are those of
commit d71cb9b. The stage finds the point port's nets from its registers,
places the new cells into the nearest free sites, edits the netlist, routes
the touched nets incrementally, checks timing on extracted wires, places the
filler and writes the database, DEF, netlist, chain summary and change
report into build/eco1. Its edits and routing take about 7 s.

1 Changes
=========

The change report lists the following cells. Coordinates are the lower left
corners in um. Every cell sits within 15 um of the point port's range logic.

=================================== ==================== ================ ==========
Cell                                Master               Place            Change
=================================== ==================== ================ ==========
u_point_port.infinity_q$_DFFE_PP_   SDFHx1_ASAP7_75t_R   28.134 293.220   added
eco1_infinity_load                  AOI22x1_ASAP7_75t_R  27.540 292.140   added
eco1_load_enable_invert             INVx1_ASAP7_75t_R    28.512 292.950   added
eco1_infinity_invert                INVx1_ASAP7_75t_R    27.378 293.220   added
eco1_record_decide                  AO31x2_ASAP7_75t_SL  27.648 283.770   added
eco1_drop_event                     NOR3x1_ASAP7_75t_R   27.648 284.040   added
eco1_decision_end                   NAND2x1_ASAP7_75t_R  27.540 279.990   added
_121648_                            AO21x2_ASAP7_75t_SL                   removed
_121650_                            NOR2x1_ASAP7_75t_SL                   removed
remap15869                          AO21x1_ASAP7_75t_L                    pin A1 rewired
=================================== ==================== ================ ==========

No 1.0 cell was resized or moved, and no repair was needed. Eleven nets
whose pins changed were routed again, among them the clock leaf
clknet_leaf_103_clock_root15753 that took the flag, the scan enable and the
old scan input of the flop ahead of which the flag was linked. Five new
nets were routed. The router left no violation and the antenna check found
none. Fill took 444,779 cells against 444,782 in 1.0.

The first version of the script changed only the AO21 that feeds most of the
filter and the NOR2 of the drop event. The sign-off equivalence check with
the patched synthesis then failed on 1,487 registers of the filter (the entry
slots, in-batch flags, deferral counter and batch limit). Synthesis had also
made a restructured copy of the decision, in remap15869 and its fan-out,
which takes the inverted record end beside x_below_q's QN. That copy now
takes the record end inverted, or the flag, from a NAND2, and the check
passed (run 16).

2 Timing
========

The stage's own timing on extracted wires, with the functional constraints
and scan_en free, is given in the following table in ps.

=============== ========== ==========
Check           1.0 layout After ECO
=============== ========== ==========
Setup at SS     30.7       30.7
Setup at FF     213.0      212.6
Hold at SS      21.3       21.3
Hold at FF      6.0        6.0
Slew, cap, fan  0          0
=============== ========== ==========

``make eco1-report`` then timed the routed 1.0 database that the ECO starts
from and the ECO layout in both modes and at both corners, with the
sessions of ``make path-classes``, and wrote build/eco1/eco1.report: the
change report followed by the worst slack of each class before and after.
Its script stops on a missing table or a slack that is not a number, which a
table with the slack 'x' showed once. These lines come from it:

::

   mode func
   class                         setup SS            setup FF             hold FF             hold SS
   whole_block            30.7 / 30.7        251.6 / 251.2         6.0 / 6.0          21.3 / 21.3
   pt_in                  65.3 / 63.8        251.6 / 251.2        10.4 / 10.0         33.6 / 32.1
   mode shift
   whole_block          1400.5 / 1399.0     1669.1 / 1668.7        6.0 / 6.0          21.3 / 21.3

Against the 1.0 layout, the classes inside the block moved by no more
than 0.4 ps. The classes at the ports and the synchronizers moved by 1.5 ps
at SS and 0.4 ps at FF, with one exception: hold at SS into pt_ready fell by
10.3 ps on the same path (ready_q to pt_ready), whose cells and nets the ECO
did not touch. The following table gives the classes of the point port and
the block in ps.

============= ============== ============== ============== ==============
Class         Setup SS       Setup FF       Hold FF        Hold SS
              1.0 / 1.1      1.0 / 1.1      1.0 / 1.1      1.0 / 1.1
============= ============== ============== ============== ==============
whole_block   30.7 / 30.7    251.6 / 251.2  6.0 / 6.0      21.3 / 21.3
pt_in         65.3 / 63.8    251.6 / 251.2  10.4 / 10.0    33.6 / 32.1
pt_out        163.3 / 161.6  306.5 / 308.5  57.1 / 59.2    164.8 / 154.5
scan_in       204.6 / 203.1  342.1 / 341.7  23.9 / 23.6    79.0 / 77.5
============= ============== ============== ============== ==============

In mode shift the block keeps 1,399.0 ps of setup at SS and 6.0 ps of hold
at FF. The port budgets of the constraints are set from the mean clock
arrival, so the port classes follow any change of the clock tree, and the
rerouted leaf with its added sink is the only one here. Neither that shift
nor the drop of the pt_ready hold at SS was traced further. Every class
keeps a positive slack, and the pt_ready hold at SS keeps 154.5 ps.

3 Scan
======

The nearest chained flop of the compute clock to the flag was
u_ring_node.u_snapshot.buffer_zero[98] on chain 0. The flag took its clock
leaf and was linked ahead of it. The following lines come from the checks
of the ECO layout.

::

    Chain 0: 1815 flops on clk                        (make eco1-check-floorplan)
    chain 0: 1815 flops, 1880 bits compared, 0 mismatches    (make eco1-scan-sim)
    chain 0: 1814 flops, 1879 bits compared, 959 mismatches  (with the 1.0 summary)
    Floorplan checks passed on build/eco1/final/bucket_engine.def

With the 1.0 chain summary the scan shift simulation fails on chain 0 alone,
on 959 of 1,879 bits, as the length and parity are off by one
(``make eco1-scan-sim-bad`` requires this). The floorplan check counts fill
cells in its SLVT share on a filled layout (6.3% of 529,330 cells), so that
figure is not the share of logic cells, which run 16 gives.

4 Picture
=========

``make eco1-picture`` draws the close-up of doc/images/eco1.png, with the
new cells and the nets that were routed again or added selected, and the
other wires hidden. The scan enable and the clock leaf are left out.

.. image:: ../doc/images/eco1.png
   :width: 400

5 Not checked
=============

The ECO was run on one 1.0 layout only, and its queries expect the gates that
synthesis made there. On another 1.0 netlist the script stops with an error
when it does not find exactly one decision gate, one drop gate and one copy
of the decision, and the equivalence check of the sign-off run is what shows
that no further copy exists.

..
   =============================================================================
   11_eco_stage.rst : ECO stage on the routed layout, with and without misses
   =============================================================================

==========================================
Run 11: ECO stage on the routed layout
==========================================

The ECO stage (flow/eco.tcl) runs on the routed database between detailed
routing (11_detail_route) and the final stage, so its input has no fillers.
It times the block on extracted wires at SS and FF with the functional
constraints and scan_en left free, which also covers hold on the shift
paths between scan flops. It repairs slew, capacitance and fanout, setup
and hold, each only when a violation is found. Unchanged cells are locked
while new, resized and moved cells are legalized. Every net that gained or
lost a pin, or whose cell moved or took a master of other shapes, loses its
wires, and incremental global routing and detailed routing, with the
layers and settings of the routing stage, wire them again. A flavor swap
keeps its wires, since the flavors of a cell have the same shapes. When no
violation is found, the routing steps are skipped and the routed database
is copied through.

The stage writes the following files.

======================== ====================================================
File                     Contents
======================== ====================================================
11_eco.odb, .def, .v     routed database, DEF and netlist after the ECO
11_eco.changes           slacks before and after, cells added, resized,
                         removed and moved, nets rerouted and new nets
11_eco.drc, .antenna     router violations and antenna report
11_eco.congestion        congestion report of the incremental global route
======================== ====================================================

The stage stops with an error when a step fails, when a slack or count
cannot be read as a number, or when routing leaves a router or antenna
violation. Violations that remain after repair are reported, and the stage
still ends normally.

1 Repairs and margins
=====================

Each repair is run only while its check fails, in the order of the
following table.

============================== =============================== ==============
Check                          Repair runs when                Repair aims at
============================== =============================== ==============
Slew, capacitance, fanout      any violation                   the limits
Setup                          worst slack under 0 at SS or FF 0 ps
Hold                           worst slack under 0 at SS or FF 2 ps
============================== =============================== ==============

The hold margin covers only the new wires, which the repair estimates,
because sign-off times hold on extracted wires as this stage does. In the
violation run the repair estimated 11.2 ps of hold and the extraction after
routing read 11.4 ps. The repair also pads ends that meet the margin
narrowly, so the margin sets how many ends far from the failures get
buffers. The hold repair alone was run on the input of section 3, after
the same setup repair, at the margins of the following table.

=========== ============= ============= ===================
Margin (ps) Hold buffers  Cells resized Hold estimate (ps)
=========== ============= ============= ===================
5           109           21            13.3
4           60            15            13.3
3           33            14            11.6
2           23            7             11.2
1           17            8             11.2
0           11            7             11.2
=========== ============= ============= ===================

At 5 ps the buffers went to about a hundred ends, nearly all scan-in, most
of which had met hold by 12 ps or more. A margin of 2 ps was taken.

2 Run on the routed layout
==========================

The input was the flow's routed database, 11_detail_route (85,379 cells,
as in run 05), copied with its DEF into a build folder of its own. The runs
of this record were made with the script of commit 345e682, which took that
folder from FLOW_DIR. The stage found no violation and copied the
database through in 5 s (10.5 s with loading, 1.6 GB). Its changes report
reads:

::

   ECO of bucket_engine on 11_detail_route: no violations, nothing changed.
   Repairs run: none. Routing was skipped and the database copied through.

   Slack, unchanged, in ps:
     check             slow      fast       tns   failing
     setup             28.9     224.5       0.0         0
     hold              31.7      12.1       0.0         0
     slew                                               0
     capacitance                                        0
     fanout                                             0

The copied database and DEF are byte for byte those of 11_detail_route.

3 Run with violations
=====================

The violation input was made from the same layout by flavor swaps alone,
which keep every wire valid. Six scan flops that launch the worst hold paths
at FF were made SLVT, so that their clock to QN shortened, and four cells on
the worst setup path at SS (pt_valid into u_point_port.data_q) were made
RVT. The swaps are listed in the following table.

==================================================== ============ ==========
Instance                                             Master       New flavor
==================================================== ============ ==========
u_point_port.bucket_q[1]$_DFFE_PP_                   SDFHx1, RVT  SLVT
u_filter.job_bank_request$_SDFF_PP0_                 SDFHx1, RVT  SLVT
u_sequencer.beat_data_q[49]$_DFFE_PP_                SDFHx1, RVT  SLVT
u_ring_node.u_command.strobe$_SDFF_PP0_              SDFHx1, RVT  SLVT
u_inverter.counting_q$_SDFF_PP0_                     SDFHx1, RVT  SLVT
u_operand_stage.g_group[6].addsub_b_bits[42]$_DFF_P_ SDFHx1, RVT  SLVT
_086031_                                             INVx2, SLVT  RVT
_121093_                                             OR3x4, SLVT  RVT
rebuffer5686                                         INVx4, SLVT  RVT
fanout10731                                          BUFx3, SLVT  RVT
==================================================== ============ ==========

The router's own check found no violation on the swapped input. The stage
found 20 setup and 6 hold ends failing. The setup repair resized six cells
(four down, two in flavor). The hold repair resized three older hold
buffers and added 23 buffers on 18 ends: the six failing scan-in ends, a D
input that met hold by 2.9 ps, and eleven other scan-in ends that it
padded. Detailed routing started from 3 violations and ended with none. The figures before
and after are given in the following table, in ps.

=========================== ========= ========
Figure                      Before    After
=========================== ========= ========
Setup, SS                   -82.7     +4.0
Setup TNS                   -740.6    0
Setup ends failing          20        0
Hold, SS                    -7.1      +34.1
Hold, FF                    -2.5      +11.4
Hold TNS                    -17.2     0
Hold ends failing           6         0
Slew, capacitance, fanout   0         0
Router violations           0         0
Antenna violations          0         0
Cells (without taps)        85,379    85,402
=========================== ========= ========

The changes report begins as follows (23 added cells and 34 rerouted nets
are listed in full there):

::

   Cells added: 23
     hold20181 BUFx4_ASAP7_75t_R
     ...
   Cells resized: 9
     _086031_ INVx2_ASAP7_75t_R -> INVx1_ASAP7_75t_L
     _121093_ OR3x4_ASAP7_75t_R -> OR3x2_ASAP7_75t_SL
     fanout10731 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_L (same shapes, wires kept)
     hold16914 BUFx2_ASAP7_75t_R -> BUFx4_ASAP7_75t_R
     hold16929 BUFx2_ASAP7_75t_R -> BUFx4_ASAP7_75t_R
     hold16956 BUFx2_ASAP7_75t_R -> BUFx4_ASAP7_75t_R
     hold19629 BUFx4_ASAP7_75t_R -> BUFx2_ASAP7_75t_R
     hold19630 BUFx4_ASAP7_75t_R -> BUFx2_ASAP7_75t_R
     rebuffer5686 INVx4_ASAP7_75t_R -> INVx4_ASAP7_75t_L (same shapes, wires kept)
   Cells removed: 0
   Cells moved: 0
   Nets rerouted: 34
   New nets routed: 23

   Router violations: 0, antenna violations: 0

The stage took 13 s (15.9 s with loading, 2.4 GB), of which detailed
routing took 1.7 s. The output was then checked in a new session, which
read the same slacks, no router or antenna violation and no unrouted net. With
the shift constraints loaded instead, hold read +11.4 ps at FF, the same as
in the functional mode, and setup +1,442.8 ps. The final stage ran on the
output and placed 559,580 fillers, and its report gave the same setup and
hold. OpenROAD's own DRC check found 663 markers on the DEF of the output,
and the same 663, with the same types and boxes, on the DEF of the input,
so the ECO added none.

4 Fallback and electrical repair
================================

Two branches of the stage do not occur on this layout, and each was run
once on a copy. For the first, the first detailed route was made to fail
on the input of section 3. The stage took every signal wire out and routed
the whole block again in 21 s, with no violation left, and setup and hold
read +1.4 ps and +8.8 ps after. For the second, a slew limit of 150 ps on
the whole design was set at the first extraction, on the layout of
section 2, which made 3,163 pins fail. The electrical repair added 427
buffers and resized 409 cells, the hold repair then added 22 buffers, and
routing ended with no violation. 27 pins stayed over that limit, which the
stage reported. A new session with the real constraints read setup
+28.8 ps, hold +12.7 ps and no electrical violation.

The run times of the four runs are given in the following table. Each run
used three threads, where the flow's settings give eight.

================================ ====== ============ ===========
Run                              Stage  With loading Peak memory
================================ ====== ============ ===========
No violation (section 2)         5 s    10.5 s       1.6 GB
Violations (section 3)           13 s   15.9 s       2.4 GB
Router stopped once (section 4)  38 s   40.6 s       2.9 GB
Slew limit of 150 ps (section 4) 23 s   26.1 s       2.7 GB
================================ ====== ============ ===========

5 In the flow
=============

The stage runs in make between detailed routing and the final stage
(11_eco in tools/flow.mk), with the flow's eight threads. On the final
layout of commit 590d350 it read the slacks of the following excerpt,
found no violation, and copied the routed database through in 3 s, so the
final stage starts from the routed database unchanged.

::

    ECO before repair, slack in ps:
      check             slow      fast       tns   failing
      setup             30.7     213.0       0.0         0
      hold              21.3       6.0       0.0         0
      slew                                               0
      capacitance                                        0
      fanout                                             0
    ECO: no violations, so nothing is changed and the routed database is copied through

6 Not checked
=============

The sign-off command was not run on an ECO output, so sign-off slack, DRC
and LVS of a repaired layout are unchecked; on the final layout the stage
changed nothing. A real stop of the router at a pin without access was not
seen, and the fallback was reached only by a forced failure. The
electrical repair was run only under the tightened limit above.

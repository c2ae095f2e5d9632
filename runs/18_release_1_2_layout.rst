..
   =============================================================================
   18_release_1_2_layout.rst : release 1.2 implemented again from RTL
   =============================================================================

==================================================
Run 18: release 1.2 implemented again from the RTL
==================================================

Release 1.2 folds the infinity flag of release 1.1 into the committed
sources and implements the block again from synthesis, in the frozen outline
and with the floorplan, grid and clock scripts of release 1.0, to which the
changes below were made. The trials
below were made on 15 cores with the flow at 8 threads, each from synthesis
to GDS in about six minutes. The final layout is that of commit f7353ca
(trial V in the table).

1 Sources
=========

The patches of release 1.1 were applied to rtl/, model/ and tb/ (commit
5bc5737). The folded rtl/ and model/engine.py were compared with the patched
copies that release 1.1 built (build/eco1/src):

::

   diff -r rtl build/eco1/src/rtl                     (no output)
   diff model/engine.py build/eco1/src/model/engine.py (no output)

The generator and the testbench differ from the copies only in the folder of
the cases (tests/cases in place of tests/cases/eco1) and in the generator
line of each case file. Regenerated, the cases of the eleven 1.0 runs were
equal to those of release 1.1 line for line, except for that line, and
bench_ring changed only where release 1.1 waits seven ring cycles for the
snapshot in place of five. Synthesis of the folded RTL gave 73,514 cells,
the count of the patched synthesis of release 1.1.

2 Trials
========

Each trial is listed in the following table with the figures of the flow's
own final report (setup at SS and hold at both corners, estimated on
extracted wires) and the mean clk arrival at the registers at SS. The mean
arrival was computed with the sign-off procedure that the constraints use
(mean_clock_arrival, extracted wires, SS libraries alone). On the 1.0 layout
it reads 245.8 ps, where the sign-off run read 250.9 ps, so the sign-off
figure is about 4 ps above it.

===== ========================================== ======= ===== ====== ======= ========
Trial Change against the row above               Setup   Hold  Cells  SLVT    Mean clk
===== ========================================== ======= ===== ====== ======= ========
1.0   release 1.0 (flow of f43ad1c)              +30.7   +6.0  84,544 9.6%    245.8 ps
T     pins placed again by the pin placer        +39.3   +5.9  86,222 6.7%    --
A     pins from the abstract of release 1.1      +13.2   +6.2  85,009 8.2%    263.0 ps
P     scan enable setup paths cut in the flow    +22.5   +8.1  83,568 6.8%    264.7 ps
C     no copies of gates in the tree             +33.4   +7.8  84,424 7.4%    265.8 ps
D     root buffer asked at the 1.0 root's place  +21.8   +7.1  85,086 5.6%    270.1 ps
E     BUFx16f added to the tree's cells (no D)   +37.3   +7.5  83,605 6.1%    265.2 ps
V     clock gates may be copied (no C, D, E)     +37.7   +7.2  84,117 6.3%    239.6 ps
===== ========================================== ======= ===== ====== ======= ========

Trial T placed the ports on other tracks than release 1.0, since the pin
placer follows the netlist, and its abstract differed from 1.1's on most
pins of the west, east, north and south edges.
flow/pins.tcl now places every port from the committed abstract of release
1.1 (views/bucket_engine_1.1.lef, written by make handoff from the 1.1
database), and the pins of stage 4_pins equalled those of release 1.0.

In trial A the repair after the tree stalled at -67.9 ps on the scan enable's
paths into the clock gates' SE pins, which the flow times at 1 GHz because it
leaves scan_en free for hold repair. Sign-off holds scan_en at 0 in mode func
and times these paths only in shift mode at 100 MHz. The flow now cuts their
setup (set_false_path -setup -from scan_en in flow/open.tcl), and hold repair
still sees the shift paths. The repair after the tree then started at +31.2
ps.

The tree's insertion was 15 to 20 ps later than in release 1.0 in trials A
to E. Trial A's tree had copied the root buffer and driven the copies from
one more buffer, which trial C turned off without a gain. The delay was
traced level by level: the inputs of the first three levels below the root
came 13, 19 and 23 ps later than in release 1.0, and the cause was found
below the clock gates. The registers of a gated group were spread further
than in release 1.0 (u_mul0.u_control_clock_gate over 265 um against 217,
u_sequencer.u_action_gate over 227 against 186, the inverter slices over
154 to 172 against 135 to 158), so the tree below such a gate is deeper, and
the builder delays every other branch to match. Moving the root (D) or
adding a stronger buffer (E) did not help. Letting the builder copy clock
gates beside their registers (V) did: it made 617 copies, built 196 clock
buffers in place of 672, and brought the mean arrival to 239.6 ps (about 244
ps at sign-off, inside the band of 240.9 to 260.9 ps). The option is the
layout tool's own, so it stands in the tool setup and flow/cts.tcl appends
it.

3 Trial V against release 1.1
=============================

Global routing of trial V ended with no gcell edge over the adjusted
capacity (1.0: six edges over by one track each), and detailed routing with
no violation. Its own checks (make measure, path-classes, hold-buffers,
clock-tree-report, scan-sim, check-floorplan and xcheck) passed. The worst
slack of each path class in mode func is compared with release 1.1 in the
following table (make path-classes; 1.1 from its ECO layout).

================= ================ ================ ============== ==============
Class             Setup SS         Setup FF         Hold FF        Hold SS
================= ================ ================ ============== ==============
whole_block       30.7 / 37.7      251.2 / 263.0    6.0 / 7.2      21.3 / 19.4
stall_gates       262.6 / 192.5    560.4 / 565.5    98.5 / 140.3   200.4 / 278.5
stall_staging     264.5 / 260.0    560.9 / 587.2    110.1 / 145.6  217.8 / 279.6
broadcast_mul0    140.1 / 131.5    551.2 / 544.7    45.9 / 61.9    119.8 / 150.2
broadcast_mul1    145.1 / 131.2    550.0 / 553.5    55.6 / 54.5    148.1 / 123.5
quotient_mul0     125.7 / 191.1    549.2 / 564.4    71.5 / 82.9    178.5 / 182.0
quotient_mul1     151.8 / 232.9    551.5 / 572.9    73.7 / 72.3    186.2 / 160.1
sram_west         554.5 / 528.2    638.8 / 623.3    163.7 / 173.5  150.2 / 169.2
sram_east         645.7 / 644.9    665.1 / 664.3    145.7 / 163.3  113.6 / 142.4
inverter_decision 133.6 / 110.4    517.0 / 531.3    53.3 / 55.9    128.2 / 131.8
pt_in             63.8 / 83.2      251.2 / 263.0    10.0 / 14.8    32.1 / 48.8
pt_out            161.6 / 170.9    308.5 / 319.2    59.2 / 75.0    154.5 / 178.5
bk_in             133.5 / 107.2    291.3 / 290.0    19.2 / 23.9    38.5 / 59.6
bk_out            145.8 / 86.6     328.8 / 308.7    40.3 / 39.6    107.8 / 96.6
ring_in           4935.1 / 5058.1  5456.8 / 5512.0  41.2 / 47.5    93.6 / 101.8
ring_out          5568.1 / 5520.4  5764.3 / 5753.3  125.7 / 135.2  250.0 / 267.7
scan_in           203.1 / 239.8    341.7 / 357.3    23.6 / 16.3    77.5 / 63.2
scan_out          165.7 / 173.5    322.0 / 322.6    53.5 / 51.8    110.1 / 118.9
sync_first        177.0 / 181.7    311.1 / 309.8    --             --
command_payload   802.5 / 778.6    906.1 / 895.7    --             --
snapshot_payload  309.4 / 468.6    653.2 / 717.4    --             --
================= ================ ================ ============== ==============

Mode shift gives the same hold figures, and setup of 1,351 ps or more. The
run-to-run noise of a class's setup, read from trials A to V, which share the
RTL and differ only in flow settings, is about 25 ps on the worst path of the
block and up to 60 ps on a class far from its limit, so most moves above are
within it. Three have a cause of their own:

* The stall's setup into the clock gates fell by 70 ps (to +192.5 ps),
  because the copies of the gates give compute_enable_q 617 more ENA pins to
  reach. The stall is still the largest margin of the known risks (design
  specification, Global stall), and no exception covers it.
* The snapshot payload gained 159 ps and bk_out lost 59 ps (to +86.6 ps).
  Both paths start at a register beside the port or crossing and end across
  the die, and their length follows the placement of a few registers.
* Hold into scan_in at FF fell by 7.3 ps (to +16.3 ps), within the 5 ps
  repair margin and the noise.

Hold buffers rose from 796 (1.0 and 1.1) to 1,153 (make hold-buffers), and their area from
63 to 92 um2 (leakage 0.96 to 1.42 uW). Scan links gained 304 buffers and
SRAM inputs 165, while ordinary register paths lost 161. The chains are
stitched by clock gate after global placement, before the tree is built, so
the copies made by the tree put neighbouring links of a chain under
different copies of a gate, and their skew grew. SRAM inputs follow the
tree's new shape one or two levels above the leaves.

The clock tree as built (make clock-tree-report and make measure) has
insertion at SS of 211.1 to 296.2 ps (1.0: 193.7 to 284.1) with a setup skew
of 95.2 ps (1.0: 109.8). Cells number 84,117 (1.1: 84,549). Against the 1.0
layout, on which the ECO added no buffer, there are 617 gate copies, 163
buffers on their enables and 357 hold buffers more, and 526 clock buffers,
751 repair buffers and 384 rebuilt cells fewer. SLVT cells are 6.3% (1.1:
9.6%), since the repairs swapped fewer cells to SLVT. Utilization after
routing is 56.4% (1.1: 56.3%).

4 Not done
==========

The trials were judged at the end of the flow, not at global route, because
a whole trial took six minutes. The gated groups were not made more compact
by placement, which would keep the stitch by clock gate intact. The whole
sign-off of trial V is run 19.

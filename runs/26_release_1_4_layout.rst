..
   =============================================================================
   26_release_1_4_layout.rst : both grades of release 1.4 built
   =============================================================================

==============================================
Run 26: layouts of both grades of release 1.4
==============================================

Both grades were built from synthesis of the 1.4 RTL (commit 3322a74, with
the inverter selects of 15e0c35, which synthesize to the same netlist) in the
frozen outline with the pins, floorplan and grid of release 1.3, each at 8
threads in about six minutes:

::

   make final gds                 # 1.0 GHz grade, build/flow
   GRADE=1200 make final gds      # 1.2 GHz grade, build/flow_1200

Both routed at the first build with no overflow and no router violation,
and neither needed a change of the flow. A second build of each, with the
global placement density at 0.605 in place of 0.60 (a change with no
intended effect, as in run 22), gives the run-to-run noise. Moves are taken
as real only where both builds of a grade make them by more than they differ.

1 Synthesis and placement
=========================

The netlists and the placed layouts are compared in the following table.
Figures of the layout come from make measure and make hold-buffers.

=============================== ============ ============ ============ ============
Figure                          1.0 GHz      second       1.2 GHz      second
=============================== ============ ============ ============ ============
Synthesized cells               71,339       71,339       74,947       74,947
SLVT share of the netlist       6.8%         6.8%         11.2%        11.2%
Placed cells                    82,176       82,171       86,805       87,938
SLVT share of the placed cells  3.6%         3.9%         11.2%        11.8%
Utilization of the core         56.0%        55.9%        57.0%        57.2%
Hold buffers                    1,887        1,770        1,499        2,019
- at SRAM inputs                1,038        --           770          --
- on scan links                 483          --           434          --
clk insertion at SS (measure)   217-296 ps   225-311 ps   231-300 ps   232-316 ps
ring_clk insertion at SS        127-155 ps   120-152 ps   97-123 ps    117-147 ps
Flow setup at SS / hold         +23.9/+8.1   +29.5/+7.4   +21.4/+5.7   +18.3/+6.8
=============================== ============ ============ ============ ============

Release 1.3 had 73,101 synthesized and 84,216 placed cells, 7.2% SLVT and
1,288 hold buffers (run 22). At 833 ps synthesis no longer reported the
clock out of reach, and mapped with 11.2% SLVT where the unchanged RTL got
4.7% and needed 15.9% after the repairs (run 25). The 1.2 GHz grade places
4,600 cells more than the 1.0 GHz grade, one point of utilization.

Hold buffers at the SRAM inputs rose in the 1.0 GHz grade from 603 to
1,038. The bank write select and field now leave registers in the point
port, so the write data paths into the SRAMs are shorter by the decode that
release 1.3 had in front of them, against the SRAM's 50 ps hold time. The
1.2 GHz grade needs fewer (770), since its repairs upsized those paths for
setup. The extra buffers take 84.5 um2 and 1.5 uW of leakage in all.

2 Path classes
==============

The worst slack of each class on extracted wires, in ps, is given in the
following table for both builds of each grade (setup at SS and hold at FF,
mode func). No class has a failing endpoint in any build.

================= ============= ============= ============= =============
Class             1.0 GHz       second        1.2 GHz       second
                  setup / hold  setup / hold  setup / hold  setup / hold
================= ============= ============= ============= =============
whole_block       23.9 / 6.9    29.5 / 7.4    21.4 / 5.7    18.3 / 6.8
stall_gates       248.5 / 95.6  280.1 / 70.0  129.7 / 136.4 164.0 / 100.5
stall_staging     324.6 / 95.6  280.1 / 109.6 165.0 / 153.9 190.0 / 108.3
broadcast_mul0    165.9 / 55.2  176.6 / 61.8  59.2 / 66.6   68.1 / 49.6
broadcast_mul1    156.6 / 49.2  117.5 / 65.0  101.9 / 56.4  72.0 / 57.4
quotient_mul0     140.1 / 93.6  149.7 / 85.2  92.6 / 77.8   94.2 / 79.6
quotient_mul1     119.8 / 75.9  160.9 / 84.6  136.7 / 56.4  126.3 / 58.0
sram_west         534.8 / 163.7 492.8 / 172.2 358.5 / 173.7 347.3 / 173.1
sram_east         638.5 / 151.6 632.2 / 159.8 481.9 / 162.6 473.1 / 164.0
sram_inputs       74.2 / 16.3   62.5 / 17.8   53.7 / 12.9   34.1 / 12.3
sram_gate_enable  135.6 / 91.4  228.8 / 83.0  74.2 / 82.6   49.4 / 78.2
inverter_decision 161.6 / 39.2  153.3 / 54.5  86.4 / 47.4   82.0 / 52.5
pt_in             122.3 / 6.9   83.5 / 12.3   56.6 / 17.6   50.2 / 25.1
pt_out            129.7 / 74.4  201.0 / 45.9  64.9 / 77.4   78.5 / 89.4
bk_in             143.0 / 7.9   140.3 / 15.6  54.0 / 29.6   59.9 / 34.9
bk_out            100.1 / 44.2  164.3 / 33.3  105.7 / 41.6  54.1 / 36.7
scan_in           242.7 / 11.9  241.6 / 12.7  155.6 / 15.2  84.9 / 25.1
scan_out          176.5 / 40.8  202.5 / 37.9  137.5 / 37.3  155.0 / 41.2
================= ============= ============= ============= =============

The stall and the digit broadcasts meet timing at both corners in both
grades with no exception: the stall keeps +129.7 ps of setup and +95.6 ps
of hold or more, the broadcasts +59.2 ps and +49.2 ps or more.

Against the 1.3 layout timed at 833 ps (run 25), the fixed classes gained
as follows in the 1.2 GHz grade: the window compare from -141.1 ps to over
+21 ps (it no longer limits the block, whose worst path is now a ripple of
the DROPS counter or an inverter step), sram_inputs from -81.9 to +53.7 ps,
the gate enables from -36.7 to +74.2 ps, pt_in from -47.9 to +56.6 ps,
bk_in from -12.9 to +54.0 ps and the inverter decision from -43.8 to +86.4
ps. The broadcasts and the quotient copies, left to the repairs, gained 86
to 150 ps. The two builds of a grade differ by up to 93 ps in a class (the
gate enables of the 1.0 GHz grade), up to 71 ps at the port outputs and
scan inputs, and by under 45 ps in the other classes, which is the spread
that run 22 found between two builds of release 1.3.

3 Clock tree and SRAM gates
===========================

The tree, the SRAM clock gates and their positions were built by the same
script in both grades, and read again at 1.2 GHz. The nine SRAM gates
passed make sram-gates on both final layouts, each beside its column and
driving its clock pin alone. In the 1.2 GHz grade the gate enables keep
+74.2 ps of setup at SS (+49.4 ps in the second build) where the 1.3 layout
at 833 ps had -36.7 ps, and the SRAM inputs +53.7 ps. The clk insertion at
SS spreads over 68 ps in the 1.2 GHz grade and 78 ps in the 1.0 GHz grade
(make measure), against 72 ps in release 1.3. The mean clk arrival and the
skew at the port registers are sign-off figures (runs 27 and 28).

Not done here: the flow's own figures were read, not the sign-off's, which
runs 27 and 28 give.

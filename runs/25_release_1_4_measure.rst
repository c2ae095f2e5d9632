..
   =============================================================================
   25_release_1_4_measure.rst : release 1.3 timed at 1.2 GHz
   =============================================================================

=================================================
Run 25: release 1.3 and its RTL timed at 1.2 GHz
=================================================

Before any change for the 1.2 GHz grade, two layouts were timed with the
grade's constraints (constraints/func_1200.sdc: clk at 833 ps, 417 ps west,
375 ps east, 4 ns on the ring) on commit 8e7979a, where the grade setting
first existed: the final layout of release 1.3 as it stands, and a new
layout of the unchanged release 1.3 RTL built at 1.2 GHz, which shows what
sizing and SLVT alone recover. Both were read by make path-classes, which
now also counts the endpoints with negative slack of each class:

::

   GRADE=1200 make path-classes FINAL_DB=<release 1.3 build>/flow/final/bucket_engine.odb
   GRADE=1200 make final                      # in a work tree of the 1.3 RTL
   GRADE=1200 make path-classes FINAL_DB=build/flow_1200_r13rtl/final/bucket_engine.odb

1 Results
=========

The worst slack of each class in mode func, in ps, and the count of failing
endpoints are given in the following table. Shift mode adds about 9 ns of
setup to the register classes and gives the same hold figures.

================= =================== ========= =================== =========
Class             1.3 layout at 833 ps          1.3 RTL built at 833 ps
----------------- ----------------------------- -----------------------------
                  Setup SS (failing)  Hold FF   Setup SS (failing)  Hold FF
================= =================== ========= =================== =========
whole_block       -141.1 (2,685)      5.8       16.8 (0)            4.2
stall_gates       141.5               135.1     189.6               57.9
stall_staging     142.9               136.2     208.7               60.8
broadcast_mul0    -26.9 (8)           70.7      84.6                60.0
broadcast_mul1    -48.4 (42)          67.2      85.3                52.5
quotient_mul0     0.4                 81.0      91.4                68.4
quotient_mul1     -5.1 (2)            67.0      107.9               95.1
sram_west         340.1               175.0     382.5               151.7
sram_east         471.5               158.8     443.2               162.9
sram_inputs       -81.9 (89)          18.8      25.1                18.2
sram_gate_enable  -36.7 (1)           79.2      95.2                85.3
inverter_decision -43.8 (22)          53.8      100.3               52.6
pt_in             -47.9 (44)          20.2      58.9                4.2
pt_out            86.1                62.7      132.5               62.7
bk_in             -12.9 (25)          25.6      70.3                18.4
bk_out            98.0                44.3      118.0               43.3
scan_in           123.6               24.7      152.8               16.4
scan_out          97.0                36.2      121.0               52.8
================= =================== ========= =================== =========

The release 1.3 layout misses where the plan projected, within a few ps in
every class: the window compare into previous1_q (-141.1 ps, from turn_q
through the lane selects and a chain of AO331 gates), the bank write data
(u_point_port.beat_q to wd_in of u_bank1_ram0, -81.9 ps), the gate enable of
the same SRAM (-36.7 ps), pt_valid to the enables of data_q (-47.9 ps), the
broadcasts, whose worst paths start at the quotient copies (-48.4 ps on
multiplier 1), the inverter decision (apply_x1_odd, -43.8 ps), bk_ready to
the head register (-12.9 ps) and the farthest quotient copy (-5.1 ps).

Built again at 833 ps, the unchanged RTL meets every class. Synthesis
reported the clock out of reach and aimed at what it could reach (a note of
the synthesis tool, see tools/README.rst), and the repairs of placement and
the clock tree then took the SLVT share from 4.7% of the netlist to 15.9% of
the placed cells. The flow's own figures were +23.4 ps after detailed
placement with ideal clocks and +16.8 ps setup and +3.6 ps hold at the end.
The tightest classes were sram_inputs (+25.1 ps) and the whole block, now
ending at the adder-subtractor (+16.8 ps), and hold at pt_in fell to +4.2 ps
at FF.

2 Decision
==========

Sizing and SLVT alone close the grade, but with 15.9% SLVT, under 17 ps of
setup and a synthesis that gives up on the clock. Each class that missed is
therefore fixed at its cause in the RTL, where the fix costs no cycle at a
unit's ports (plan section 16.2): the window searches as trees, the point
data register at the pin gap with the bank write decode registered, the
bucket port's next state formed for both values of bk_ready, and four copies
of each inverter decision register. The SRAM write data and gate enables are
fed from the registered decode and need no registered next-cycle request.
The digit and quotient copies are left as they are, since the rebuilt
layout gives both broadcast classes +84 ps or more, and the quotient source
net is left to the repairs (REL14-5).

3 Power and drop of the unchanged RTL
=====================================

The sign-off's power and IR checks ran on the routed layout of the
unchanged RTL with the grade's configuration and its bench at 833 ps
(a copy of signoff/bucket_engine_1200.toml with open goals, under
build/). make power-groups gave the following figures, which are the base
of the prediction in plan section 16.3.

================================== ========= =========
Group                              Power     Leakage
================================== ========= =========
SRAM planning figure, 3.6 mW each  32.40 mW  --
SRAMs, Liberty view                1.59 mW   1.16 mW
Clock gates                        4.40 mW   0.09 mW
Clock tree buffers and gate copies 2.77 mW   0.01 mW
Registers                          13.81 mW  0.24 mW
Logic and repair buffers           5.97 mW   0.93 mW
Workload power                     60.93 mW  2.42 mW
================================== ========= =========

The static drop of this layout was 0.734% on VSS and 0.698% on VDD, at
clock leaf buffers near (81, 339) um, against 0.817% and 0.786% for release
1.3 at nearly the same spot (run 23), although the standard cells drew 28.5
mW against 23.3 mW.

Not done here: the hold of this layout was not repaired beyond the flow's
margin, and no sign-off check other than power and IR was run on it.

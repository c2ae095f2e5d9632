..
   =============================================================================
   22_release_1_3_layout.rst : release 1.3 with SRAM clock gates
   =============================================================================

================================================
Run 22: release 1.3 layout with SRAM clock gates
================================================

Release 1.3 gates each SRAM's clock with its own enable. The RTL change
(commit fd185c2) places a clock gate in each of the nine SRAM wrappers, and
the clock tree script (commit 86b1df1) moves each gate beside its column,
sizes it to ICGx8DC and hangs it on the register tree where the SRAM clock
buffer used to hang. Every stage ran again from synthesis in the frozen
outline with the pins, floorplan and grid of release 1.2, at 8 threads, in
about eight minutes. The layout was built once and needed no change: the
sign-off slices timing, electrical, clocks, power and IR passed on it at the
first try (build/signoff-L1), and the whole sign-off is run 23.

1 Second build for run-to-run noise
===================================

The layout repeated exactly at 4 threads (the same DEF as at 8), so a
second build was made with the global placement density at
0.605 in place of 0.60, a change with no intended effect. Its figures stand
beside those of the release layout below, and a move against release 1.2 is
taken as real only where both builds make it by more than they differ from
each other.

2 Figures against release 1.2
=============================

The path classes of make path-classes, on extracted wires, are given in the
following table in ps, for release 1.2 (run 20's rebuild of commit 3ab6484),
the release 1.3 layout and the second build. Shift mode adds 9 ns of setup
to the register classes and gives the same hold figures.

================= ======================== ======================== ===================== =====================
Class             Setup SS                 Setup FF                 Hold FF               Hold SS
                  1.2 / 1.3 / second       1.2 / 1.3 / second       1.2 / 1.3 / second    1.2 / 1.3 / second
================= ======================== ======================== ===================== =====================
whole_block       37.7 / 25.9 / 19.5       263.0 / 239.1 / 250.3    7.2 / 5.8 / 6.6       19.4 / 21.2 / 21.2
stall_gates       192.5 / 308.5 / 219.2    565.5 / 623.0 / 599.7    140.3 / 135.1 / 106.8 278.5 / 286.5 / 216.5
stall_staging     260.0 / 309.9 / 410.3    587.2 / 623.7 / 666.4    145.6 / 136.2 / 110.7 279.6 / 289.0 / 226.3
broadcast_mul0    131.5 / 140.1 / 130.8    544.7 / 546.6 / 548.3    61.9 / 70.7 / 58.0    150.2 / 147.4 / 141.4
broadcast_mul1    131.2 / 118.6 / 117.1    553.5 / 542.4 / 532.5    54.5 / 67.2 / 64.7    123.5 / 146.4 / 146.8
quotient_mul0     191.1 / 167.4 / 157.3    564.4 / 540.6 / 553.2    82.9 / 81.0 / 79.8    182.0 / 163.9 / 186.1
quotient_mul1     232.9 / 161.9 / 147.0    572.9 / 556.5 / 560.2    72.3 / 67.0 / 69.5    160.1 / 154.4 / 153.4
sram_west         528.2 / 507.1 / 526.3    623.3 / 619.2 / 626.9    173.5 / 175.0 / 171.7 169.2 / 173.7 / 171.6
sram_east         644.9 / 638.5 / 619.8    664.3 / 661.9 / 642.8    163.3 / 158.8 / 159.8 142.4 / 143.6 / 147.6
sram_inputs       61.9 / 85.1 / 106.6      473.8 / 470.2 / 457.7    15.3 / 18.8 / 19.9    97.1 / 94.5 / 98.3
sram_gate_enable  -- / 130.3 / 183.1       -- / 525.8 / 529.0       -- / 79.2 / 96.1      -- / 155.2 / 196.5
inverter_decision 110.4 / 123.2 / 133.6    531.3 / 525.4 / 517.9    55.9 / 53.8 / 49.7    131.8 / 130.3 / 120.1
pt_in             83.2 / 36.1 / 56.4       263.0 / 239.1 / 250.3    14.8 / 20.2 / 20.9    48.8 / 56.7 / 59.2
pt_out            170.9 / 170.1 / 141.4    319.2 / 328.8 / 307.2    75.0 / 62.7 / 73.7    178.5 / 152.8 / 174.7
bk_in             107.2 / 79.1 / 89.4      290.0 / 286.5 / 283.3    23.9 / 25.6 / 22.6    59.6 / 66.5 / 66.2
bk_out            86.6 / 190.0 / 122.2     308.7 / 352.1 / 310.5    39.6 / 44.3 / 40.9    96.6 / 100.8 / 97.7
ring_in           5058.1 / 5103.1 / 5116.6 5512.0 / 5524.4 / 5541.1 47.5 / 44.2 / 44.1    101.8 / 99.5 / 100.5
ring_out          5520.4 / 5519.3 / 5505.3 5753.3 / 5741.4 / 5733.5 135.2 / 128.9 / 125.8 267.7 / 254.5 / 259.7
scan_in           239.8 / 207.6 / 237.1    357.3 / 341.8 / 351.5    16.3 / 24.7 / 14.0    63.2 / 69.3 / 57.1
scan_out          173.5 / 181.0 / 159.3    322.6 / 329.7 / 320.6    51.8 / 36.2 / 35.9    118.9 / 82.1 / 80.9
================= ======================== ======================== ===================== =====================

The 1.2 figures of sram_inputs come from run 21, which read the same
layout. The three crossing classes, which have setup checks only, moved by
16 ps at most. The two 1.3 builds differ by up to 100 ps on the stall classes, 68
ps on bk_out and 20 ps on pt_in, so most moves against release 1.2 lie
within what a rebuild alone gives. The moves that both builds make are
traced below.

Whole block, setup at SS. Both builds lose 12 to 18 ps. The worst path is
the sequencer's window compare into previous1_q (28 cells, a chain of
AO331 gates), which had +88.8 ps in release 1.2, where a multiplier path
was worst. Synthesis of the 1.3 RTL mapped the unchanged logic to 73,101
cells against 73,514 and estimated the clock missed by 90 ps against 75 ps
before layout. The path holds no SRAM gate or enable, so the loss is taken
to come from the new mapping and its placement. The sign-off slack is +32.2
ps (run 23).

Quotient copies, setup at SS. Both builds lose 24 to 86 ps, and the classes
keep at least +147 ps. The worst path of quotient_mul1 ends at the farthest
copy (slice 28, slice 20 in release 1.2), after the digit's AOI21 drives a
BUFx3 whose output slews at 97 ps, where release 1.2 had two inverters. The
repair left that buffer tree as it was, since its paths keep far more than
the setup margin of 0 ps. The paths run inside the multipliers, away from
the SRAMs.

Scan outputs, hold. Both builds lose 37 ps at SS and 16 ps at FF against
release 1.2 and keep +35.9 ps at FF. The chains were stitched again, and the
flops that now end them sit nearer their scan_out pins. The worst one
(u_inverter.g_slice[4].x1_bits[14] to scan_out[3]) drives 2.5 fF and reaches
the pin 63 ps after its clock, where release 1.2's worst drove 8.4 fF and
took 76 ps, and its clock arrives 4 ps earlier. The output's hold is
measured against the mean clk arrival, which did not move.

SRAM inputs and gate enables. The gate enable keeps +130.3 ps of setup at SS
(second build +183.1), against ce_in's +215.6 ps, so the gate takes about
85 ps of the enable's slack, as the plan expected. Hold at the enables is
+79.2 ps at FF. The tightest SRAM input stays the bank write data.

3 Clock tree, hold buffers and cells
====================================

The following table compares the figures of the tree, the repairs and the
placement. Clock figures are at SS with extracted wires. Hold buffers are
counted by make hold-buffers against the placed layout.

================================== ============ ============ ============
Figure                             Release 1.2  Release 1.3  Second build
================================== ============ ============ ============
Mean clk arrival (sign-off)        244.3 ps     245.1 ps     --
Skew at port registers (sign-off)  22.6 ps      22.7 ps      --
Mean ring_clk arrival (sign-off)   113 ps       130 ps       --
ring_clk insertion (make measure)  97.6-127.2   119.3-148.3  115.0-144.4
SRAM clock pins, late insertion    259.7-288.4  264.2-279.9  284.5-293.8
Register insertion (make measure)  --           209.7-281.3  228.8-298.2
Hold buffers                       1,153        1,288        1,269
- at SRAM inputs                   460          603          578
- on scan links                    386          379          375
Placed cells                       84,117       84,216       84,013
SLVT share                         6.3%         7.2%         8.2%
Utilization (make measure)         56.4%        56.4%        56.3%
================================== ============ ============ ============

The gate sits at the spot of the former SRAM clock buffer and its macro
clock arrives within the register range, as the buffer's did. Its delay at
FF (22 to 28 ps on three SRAMs) is close to the buffer's (19 to 26 ps), and the SRAM clock arrival at
FF averaged 168.7 ps in release 1.2 and 166.9 ps in release 1.3.

The ring_clk tree arrives about 17 ps later in both builds. The tree
builder gave its 69 registers nine leaf buffers (ten in the second build)
where release 1.2 had seven, and drove them from a BUFx12f in place of a
BUFx16f, whose output slews at 59 ps against 39 ps, so each leaf buffer
takes about 63 ps in place of 35 ps. The ring ports have 4 ns of budget.
The placement of the ring registers that led the builder there was not
traced further.

Hold buffers at the SRAM inputs rose by 143 (118 in the second build). The
SRAM input paths whose launch and capture clocks meet three or more levels
up rose from 320 to 702 (608), and their median skew less common path rose
from 17.9 to 22.8 ps (20.7), against the 50 ps hold time of the SRAM's
typical view. The gate is a few ps slower than the buffer at FF, and
the SRAM input paths carry the SRAM's 50 ps hold time, with a median slack
of 13 to 15 ps on the buffered paths were their buffers taken out, so a shift of 2 to 5 ps in the skew moves
hundreds of endpoints under the 5 ps repair margin. The gate hangs from the
leaf net nearest its spot, chosen as for the buffer before, and why its
branch now meets the launch registers' higher up was not traced. The extra
buffers add 11 um2 and 0.16 uW of leakage.

4 Power and drop
================

Power at SS on the workload, from the sign-off's power check on this layout,
is given by group in the following table.

========================== =========== =========== ========================
Group                      Release 1.2 Release 1.3 Note
========================== =========== =========== ========================
Total                      73.97 mW    50.33 mW    predicted 50.10 mW
SRAM clock pins            24.21 mW    0.35 mW     predicted 0.34 mW
SRAM planning figure       27.00 mW    27.00 mW    3 mW each
SRAM leakage               1.16 mW     1.16 mW     typical view
SRAM clock buffers, gates  0.14 mW     0.01 mW     BUFx12f, then ICGx8DC
Clock tree (group clock)   6.15 mW     6.17 mW
Registers (sequential)     11.17 mW    11.30 mW
Logic (combinational)      4.27 mW     4.34 mW
Leakage, total             1.79 mW     1.89 mW     SLVT 6.3% to 7.2%
Static drop, VSS / VDD     0.86 / 0.81 0.82 / 0.79 percent of 0.63 V
========================== =========== =========== ========================

The saving is the predicted one within 0.23 mW. The standard cells take
0.23 mW more than in release 1.2 (21.82 against 21.59 mW), within the
spread of a rebuild, and leakage rose 0.10 mW with the SLVT share. The
drop fell with the power.

5 Structural check
==================

make sram-gates on the final layout found nine SRAMs behind nine gates,
each ICGx8DC_L, with no buffer between gate and macro, each enable and ce_in
from one driver (the three bucket SRAMs share one), every SE traced to
scan_en and every CLK to clk. make sram-gates-bad failed on both edits, a
clock pin moved past its gate ("clock pin traces back to port clk, not to a
clock gate") and two bucket SRAMs on one gate ("gated clock also reaches
u_bucket_ram1.u_macro/clk").

6 Failing case of the netlist proof
===================================

handoff-check-netlist-bad, in which two outputs trade drivers, still failed
the second proof step, but its verdict line no longer named bk_valid, so
the make target reported a missing failure. The checker's diagnosis names
both outputs ("points that differ, with registers paired by name or
behaviour (2): bk_valid, pt_ready") in release 1.2's log and in this one,
so the target now reads the diagnosis. The good proof passed in both steps.

..
   =============================================================================
   integration.rst : notes for integrating the bucket engine macro
   =============================================================================

==============================
bucket_engine integration notes
==============================

1 Views
=======

The macro is handed over as the views listed in the following table. Each is
built by ``make`` from the repository, and none is committed.

================== ============================================ ==========================
View               File                                         Target
================== ============================================ ==========================
Layout             build/handoff/bucket_engine.gds              make handoff
Abstract           build/handoff/bucket_engine.lef              make handoff
Timing, slow       build/handoff/bucket_engine_SS.lib           make handoff
Timing, fast       build/handoff/bucket_engine_FF.lib           make handoff
Netlist            build/handoff/bucket_engine.v                make handoff
Parasitics         build/handoff/bucket_engine_SS.spef,         make handoff
                   bucket_engine_FF.spef
Constraints        build/handoff/bucket_engine_func.sdc,        make handoff
                   bucket_engine_shift.sdc
================== ============================================ ==========================

The netlist holds the scan flops and chains. The kit has one set of RC
rules, so the two parasitic files differ only in their corner, and
bucket_engine.spef is the slow one under its plain name. Each timing view is written in
a session of its own with one corner loaded, from constraints without the
driving cells of the ports, so that the fast view keeps its own
clock-to-output delays.

2 Placement in the column
=========================

The outline is 4:1 north to south. The point port and the clock pin lie on
the west edge near mid-height, facing the point-distribution network. The
bucket port lies on the east edge near mid-height, facing the
bucket-reduction unit. The ring enters on the north edge and leaves on the
south edge, so that the engines of the column chain their rings by abutment.
Scan inputs are on the north edge and scan outputs on the south edge, so the
chains of the column can be joined the same way.

Supply pins are M9 straps that run the full height of the block. The top
level feeds them from its own mesh. The block's own static drop is within
3% of the supply at the workload's power, and the drop of the levels above
adds to it, so the top level must keep its share within the chip's budget.
Signals stay on M1 to M7, and M8 and M9 over the block carry only the grid.

3 Clocks and resets
===================

clk must be 1.0 GHz or slower, and ring_clk at most a quarter of its
frequency. The port budgets count from the mean clock arrival at the block's
registers, as the liberty views state. rst_n and ring_rst_n may be driven
asynchronously. Their minimum lengths are given in the interface
specification (doc/interface.rst, section 8).

4 Test
======

test_mode is static. In shift mode both clocks run at 100 MHz with scan_en
and test_mode at 1. Chains 0 to 6 shift on clk and chain 7 on ring_clk. The
scan flops of ASAP7 have only an inverted output, so the value at scan_out
is inverted at each flop, as the scan shift simulation of the project shows.

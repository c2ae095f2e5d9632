..
   =============================================================================
   02_first_placement.rst : first placement of the full top at d = 2
   =============================================================================

==============================
Run 02: first full placement
==============================

The flow synthesized the full top at d = 2 (72,288 cells, 10,050.65 um2,
SLVT 8.9%), derived the outline from that area at 52% (core 104.49 x
419.04 um), swapped in 12,751 scan flops, stitched eight chains and placed
the block at 55.8%.

After detailed placement the clk group met timing at SS with 14.2 ps to
spare. The worst setup paths were the asynchronous reset to the handshake
outputs:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: pt_ready (output port clocked by clk)
   Path Group: path delay
        504.3 v rst_n (in)
        560.1 v _078112_/Y (AO222x2_ASAP7_75t_SL)
        590.3 v pt_ready (out)
     -90.3   slack (VIOLATED)

In mode func test_mode is 0, so the test bypass of reset_sync should block
rst_n from pt_ready and bk_valid. Synthesis had merged the bypass and the
synchronized term into one AO222 gate, through which case analysis cannot
cut the raw reset. The bypass is now an inverter and an AOI22 cell
instantiated in reset_sync, with test_mode on one input of each pair.

============= =============== ================
Figure        Before the fix  After the fix
============= =============== ================
WNS (SS)      -90.3 ps        see run 03
TNS (SS)      -178.8 ps       see run 03
Hold (ideal)  +0.8 ps         see run 03
============= =============== ================

Grid via DRC, IR drop, the routability of the 4.34 um channel between the
west SRAM columns, shift-mode timing and hold with a real clock tree were
not checked in this run.

..
   =============================================================================
   12_congestion.rst : global-route overflow, its cause and the trials
   =============================================================================

=================================
Run 12: global-route congestion
=================================

Global routing of the layout of run 04 ended with three gcell edges over
the layer reserve of 0.25, and two after the repairs of that stage. Every
edge over the reserve still had free tracks, and detailed routing finished
with no violation. This run traces the edges to their nets, tries a fix in
the floorplan and records what is left.

1 Cause
=======

All edges over the reserve lie on M3 in the middle channel, 6 to 17 um east
of the inner bank column (x = 46 to 57 um), beside the upper part of the
south SRAM row and beside the middle row. The nets through them are long
vertical wires, most with one or two loads, as the following excerpt of
the congestion report and the net trace show.

::

    violation type: Vertical congestion
        comment: capacity:27 usage:28 congestion:1
        bbox = (46.1700, 158.4600) - (46.7400, 159.0300) on Layer -

    net10814  load_slew10822/Y  x=46.1-46.1 y=119.7-221.8  from _096807_ (AND2)
    _050002_  _112504_/Y (AND2) x=45.6-46.8 y=110.8-204.0  to u_bank0_ram0 wd_in[29]

The AND2 gates combine a bit of the point register of the point port with
a bank select. The point port sits beside the west pins, in the gap
between the middle and north SRAM rows (y = 255 to 307 um). A 64-bit beat
is written into every SRAM of a bank, two positions each, so every bit of
the point register fans out to all three rows of both banks. Their
write-data multiplexers (AO221) line up at the inner column's pin edge,
and these wires run north to south in a bundle a few microns wide beside
them. In the final layout 128 nets pass through the edges over the
reserve. Address and job bits of the memory arbiter, which sits
at mid-height, join the bundle near the middle row.

2 Trials
========

Each trial was judged at global routing. The figures are given in the
following table. Overflow counts gcell edges over the reserve before and
after the repairs of the stage. The tightest area is the router's own
estimate of what detailed routing can fill, in the worst window and as
the share of the die above 100%.

=============================================== ======== ======== ======== =========
Layout                                          Overflow Overflow Tightest Die above
                                                first    repaired window   100%
=============================================== ======== ======== ======== =========
Run 04, commit 6b91f85                          3        2        104%     0.1%
Density band 8 um at 40% east of the inner      2        1        107%     0.2%
column
Band, M3 reserve 0.20 instead of 0.25           0        0        109%     0.3%
Band 16 um at 50%                               placement stopped: taps under the band
Band, hold and clock changes of run 09          1        1        108%     0.2%
No band, south ports aligned                    4        1        108%     0.5%
Band, south ports aligned (final, 590d350)      10       6        106%     0.2%
=============================================== ======== ======== ======== =========

The band (flow/settings.tcl, pin_band_width and pin_band_density) moved
the multiplexers off the pin edge, and the bundle moved with them to the
east edge of the band, at x = 50 to 57 um. It keeps the share of the die
above what detailed routing can fill at 0.2%, against 0.5% without it on
the final pins, so it stays. A wider band would cover tap cells, which the
placement check refuses under any blockage. A lower reserve on M3 alone
removes the overflow count, but only by counting more of M3 as free. The
window estimate then rises to 109%, so it was not kept, and the reserve
stays 0.25 on every layer.

3 What is left
==============

The final layout ends global routing with six gcell edges over the
reserve by one track each, all with free tracks, and detailed routing ends
with no violation. The count moves between one and six edges with small
changes elsewhere, always in the same bundle. Removing it at its cause
would need the bank select applied beside each SRAM row rather than at the
point port, so that one wire a bit runs north to south instead of one a bit
and bank. That is an RTL change after the freeze, and was not made. The
nets through the edges are drawn in green in the following picture (make
congestion-picture, final layout of 590d350), over the routed channel
between the inner bank column (left) and the middle of the block.

.. image:: ../doc/images/congestion.png
   :width: 160

4 Not checked
=============

The router's track count per edge is the only congestion figure read. No
detailed-routing run was made with the reserve of 0.20.

..
   =============================================================================
   04_first_route.rst : clock tree, routing and GDS of the full top
   =============================================================================

=============================
Run 04: first routed layout
=============================

The block was taken from detailed placement through the clock tree, global
and detailed routing, filler and the GDS merge, on the netlist of the RTL
with the record-boundary limit (73,021 cells after synthesis). The sign-off
checks slack, electrical, clocks, placement, macros, grid, routing, DRC and
LVS were then run one group at a time on the final layout.

The first tree hung each SRAM clock pin on the nearest ungated register
leaf, up to 159 um away. The SRAM clock arrived at 569 ps against the
registers' 247 ps mean, hold at u_bank1_ram0 wd_in was -225 ps, and repair
added 7,312 hold buffers. Each SRAM now has a clock buffer of its own beside
its column, fed from a tree net one or two levels above the leaves, and the
SRAM clock arrives at 235 to 267 ps. About 2,850 hold buffers remain, which
were not broken down by path.

The first routed GDS failed the electrical check on 72 ports that met logic
with no buffer between. The ports are now buffered after placement, and the
buffers are kept through later repairs.

The figures of the final layout are given in the following table.

============================= ==================== =================
Figure                        Value                Source
============================= ==================== =================
Setup, func, SS               +34.0 ps, TNS 0      sign-off slack
Setup, shift, SS              +1,450 ps            sign-off slack
Hold, func and shift, FF      +12.0 ps             sign-off slack
Clock insertion, SS           247 ps               sign-off clocks
Clock skew                    28.8 ps              sign-off clocks
Clock slew                    38.3 ps (limit 60)   sign-off clocks
Router violations             0                    sign-off routing
DRC                           0 judged             sign-off drc
LVS                           7 of 7 items         sign-off lvs
Utilization                   56.8%                final stage
SLVT share                    8.0%                 final stage
Global-route overflow         3 gcell edges        global route
============================= ==================== =================

Global routing ends with three gcell edges over the layer reserve of 0.25,
in the middle channel just east of the west SRAM columns near mid-height,
where long vertical wires pass. Eight reserve settings were tried. Lower
reserves on M3 and M6 cut the count but filled the tightest area past what
detailed routing can take, and higher ones left 23 to 141 edges over. The
stock reserve stays, and detailed routing finishes with no violation. DRC
sampled 95 of 473 windows. IR drop, power and the equivalence of the routed
netlist were not checked in this run.

..
   =============================================================================
   integration.rst : placing, clocking and testing the bucket engine macro
   =============================================================================

===============================
bucket_engine integration notes
===============================

The bucket engine is one of the 64 engines in the column of the multi-scalar
multiplication unit, between the point-distribution network on the west and
the bucket-reduction unit on the east. It is one flat ASAP7 macro with nine
fakeram_256x128 SRAMs, closed at SS (0.63 V, 100 C, 5% OCV) in two speed
grades of one RTL, pins and outline: 1.0 GHz and 1.2 GHz. These notes
describe release 1.5. Sections 1 to 9 give the 1.0 GHz grade and section 13
what differs in the 1.2 GHz grade. Both layouts were built at commit
27c14d7 and signed off by run 37. Sections 10 to 12 and 14 list what
changed for integration in each release. The tables printed by the
generator described under Generated tables carry a comment saying so in the
source of this document.

1 Outline and placement
=======================

In both grades the block is 108.918 um wide and
423.36 um tall, with its core 2.16 um inside each edge (104.598 x 419.04 um).
It is placed in orientation N in all 64 engines. The point port then faces
west, the bucket port faces east, and the ring enters on the north edge and
leaves on the south edge. A mirrored engine would turn a port away from its
neighbour.

The abstract blocks all layers from M1 to M9 over the whole block, so the
chip routes no wire across it and reaches it only at its pins. Inside the
block signals use M1 to M7, and M8 and M9 carry the grid.

The engines of the column must not abut. Each south ring and scan pin
stands at the x of the north pin that it feeds in the engine below (see
Pins), so those joins are straight wires, but ring_clk, ring_rst_n,
test_mode and scan_en enter on the north edge and have no partner on the
south edge. A routing channel must be left between each engine and the
next, in which the chip joins the ports listed under Pins and brings those
four inputs to the north edge of the engine below. The block sets no height
for this channel.

2 Pins
======

.. Printed by scripts/integration_tables.py (pins)

The signal pins of the layout of the 1.0 GHz grade of release 1.5 (commit
27c14d7, run 37) are listed by edge in the following table. Positions are pin
centres along the edge, in um from the south-west corner of the block.

===== =================== ====== ===== ========= ======= ====
Edge  Ports               Dir    Layer From (um) To (um) Pins
===== =================== ====== ===== ========= ======= ====
west  pt_data[63:0]       input  M4    272.076   281.964 64
west  clk                 input  M4    280.668   280.668 1
west  pt_valid            input  M4    283.308   283.308 1
west  pt_ready            output M4    285.612   285.612 1
west  rst_n               input  M4    306.252   306.252 1
east  bk_data[63:0]       output M4    254.700   260.748 64
east  bk_ready            input  M4    260.844   260.844 1
east  bk_valid            output M4    287.724   287.724 1
north scan_in[7]          input  M5    0.780     0.780   1
north ring_in_data[31:0]  input  M5    13.452    20.652  32
north ring_clk            input  M5    16.620    16.620  1
north test_mode           input  M5    16.716    16.716  1
north ring_in_valid       input  M5    17.292    17.292  1
north ring_rst_n          input  M5    17.676    17.676  1
north scan_en             input  M5    60.396    60.396  1
north scan_in[6:0]        input  M5    106.860   108.108 7
south scan_out[7]         output M5    0.780     0.780   1
south ring_out_data[31:0] output M5    13.452    20.652  32
south ring_out_valid      output M5    17.292    17.292  1
south scan_out[6:0]       output M5    106.860   108.108 7
===== =================== ====== ===== ========= ======= ====

Each signal pin is a shape of 0.024 x 0.084 um at the die edge, on M4 on the
west and east edges and on M5 on the north and south edges. The block was
timed with a BUFx4_ASAP7_75t_R driving each input and 5 fF on each output.
A weaker driver or a larger load is outside what was timed.

Counting from the north end of the column, the south ports of each engine
feed the north ports of the next: ring_out_valid and ring_out_data[i] feed
ring_in_valid and ring_in_data[i], and scan_out[k] feeds scan_in[k] for each
chain k. The north ports of the first engine and the south ports of the last
are the ends of the ring and of the chains at the chip.

.. Printed by scripts/integration_tables.py (joins)

The ports that meet between an engine and the engine south of it are given in
the following table, with x ranges from the layout of the 1.0 GHz grade of
release 1.5 (commit 27c14d7, run 37).

======================== ================== ======================== ================== ===================
South port, engine above x (um)             North port, engine below x (um)             Largest offset (um)
======================== ================== ======================== ================== ===================
ring_out_valid           17.292 to 17.292   ring_in_valid            17.292 to 17.292   0.000
ring_out_data[31:0]      13.452 to 20.652   ring_in_data[31:0]       13.452 to 20.652   0.000
scan_out[6:0]            106.860 to 108.108 scan_in[6:0]             106.860 to 108.108 0.000
scan_out[7]              0.780 to 0.780     scan_in[7]               0.780 to 0.780     0.000
======================== ================== ======================== ================== ===================

In the layout of the 1.0 GHz grade of release 1.5 (commit 27c14d7, run 37), no
south pin shares its x position with a north pin of another signal.

3 Clocks
========

The two clocks are listed in the following table. They are asynchronous in
both modes, and all crossings between them are synchronized inside the block
(design specification, Clocks). The chip therefore needs no phase relation
between them. In operation ring_clk must run at no more than a quarter of
the frequency of clk (interface specification, Ports).

========= =================== ============ ============= ==================================
Clock     Pin                 Mode func    Mode shift    Logic
========= =================== ============ ============= ==================================
clk       west, M4, y 280.668 1.0 ns       10.0 ns       compute, pt_*, bk_*, chains 0 to 6
ring_clk  north, M5, x 16.620 10.0 ns      10.0 ns       ring node, ring_*, chain 7
========= =================== ============ ============= ==================================

The block was closed with 30 ps of setup and 10 ps of hold uncertainty on
both clocks, with 5% derates on cells and wires and 10% on the SRAMs. Clock
jitter and skew at the chip beyond that uncertainty must be covered by the
chip.

The port budgets of the constraints are given in the following table. A
budget is the part of the period left outside the block. An input must arrive
at most this long after the clock edge, and an output must be captured outside
in this much time before the next edge. Both count from the mean arrival of
the clock at the registers of the block, not from the clock pin, as the
design specification (Timing budgets) sets out. The minimum delays are 0 on
all ports, so hold was closed for an input that changes no earlier than the
edge at the registers.

================ =============================== ============================= ========= ========= ==========
Interface        Inputs                          Outputs                       Clock     func      shift
================ =============================== ============================= ========= ========= ==========
Point port       pt_valid, pt_data               pt_ready                      clk       500 ps    4 ns
Bucket port      bk_ready                        bk_valid, bk_data             clk       450 ps    4 ns
Register ring    ring_in_valid, ring_in_data     ring_out_valid, ring_out_data ring_clk  4 ns      4 ns
Compute reset    rst_n                                                         clk       500 ps    4 ns
Ring reset       ring_rst_n                                                    ring_clk  500 ps    4 ns
Scan, compute    scan_in[6:0]                    scan_out[6:0]                 clk       500 ps    4 ns
Scan, ring       scan_in[7]                      scan_out[7]                   ring_clk  500 ps    4 ns
================ =============================== ============================= ========= ========= ==========

test_mode is held by case analysis in both modes (see Scan and test) and is
not timed as data. scan_en is held at 0 in mode func and timed in mode shift
as an input of both clocks, with 4 ns of the period outside the block. The
figures of column func are those of the 1.0 GHz grade; section 13.2 gives
the 1.2 GHz grade's. In operation the reset pins may change at any time.
Each then reaches only the synchronizer of its clock, over a wire bounded to
one compute period. In mode shift they reach the registers of their clock
through the bypass and are timed for setup and hold like the other
inputs.

The Liberty views hold the arcs from the clock pins with the clock insertion
delay of the block included, so chip timing uses them directly. The ring
joins and the scan joins listed under Pins are register-to-register paths
between two engines. Their hold depends on the clock skew between the two
engines, and must be checked at the chip with the Liberty views.

.. Printed by scripts/integration_tables.py (clock arrival)

The mean arrival of each clock at the registers, counted from its clock pin,
is given in the following table from the whole sign-off run of the 1.0 GHz
grade of release 1.5 (run 37).

======== ====== ======
Clock    SS     FF
======== ====== ======
clk      242 ps 150 ps
ring_clk 107 ps 62 ps
======== ====== ======

4 Resets
========

Each engine has two active-low resets, rst_n for the compute logic and
ring_rst_n for the ring node. Each passes a two-flop synchronizer in its clock
domain, which is bypassed while test_mode is 1, and then resets the flops of
that domain synchronously (design specification, Resets). What each reset does
at the ports is given in the interface specification (Resets).

At power-up the resets are applied in the following order.

1. test_mode and scan_en are held at 0, and clk and ring_clk are started.
2. rst_n and ring_rst_n are pulled low, in either order.
3. Both stay low at least for the minimum lengths below, with both clocks
   running.
4. They are released in either order. Each reset ends two to three cycles of
   its clock after its pin rises.
5. pt_ready and bk_valid stay 0 while the compute reset is in effect, so the
   point source needs no other signal. Once STATUS bit 0 reads 0 over the
   ring, all registers hold their reset values.

The minimum lengths are given in the following table. Each reset takes effect
two or three cycles of its clock after its pin falls, and ends two or three
cycles after it rises, because its synchronizer can resolve a pin edge one
clock edge late.

============ =============================== ====================
Reset        Minimum low time                At 1.0 GHz / 100 MHz
============ =============================== ====================
rst_n        8 clk and 5 ring_clk cycles     50 ns
ring_rst_n   4 ring_clk cycles               40 ns
============ =============================== ====================

A reset of one domain alone has the effects given in the following table.
Both resets together, overlapping in any order, leave the block as after
power-up.

============ ======================================== ================================ ========================================
Reset alone  Inside the block                         At the ports                     Other domain
============ ======================================== ================================ ========================================
rst_n        Every bucket and both banks are emptied, pt_ready and bk_valid are 0      The ring keeps passing words. From at
             LIMIT returns to 64 and the counters are                                  most three ring cycles after the reset
             cleared. A flush and a ring command                                       takes effect until at most three ring
             still crossing are cancelled, and a                                       cycles after it ends, the node refuses
             point record in progress and the bucket                                   the compute registers (status 1) and
             beats not yet taken are dropped.                                          STATUS bit 0 reads 1. The counter
                                                                                       holding register is cleared.
ring_rst_n   The ring node and the counter holding    ring_out_valid is 0, and words   The compute logic runs on. A command
             register are reset.                      arriving on ring_in are lost,    whose response had already left is
                                                      at the ring_clk edges that the   carried out once.
                                                      interface specification gives
============ ======================================== ================================ ========================================

Because a ring node in reset drops the words that reach it, a ring reset
of one engine stops the ring of the whole column while it lasts. A compute
reset of one engine does not disturb the others.

5 Power
=======

The block has one supply, VDD at 0.63 V at SS, with VSS as its ground. Both
are pins on M9 straps.

.. Printed by scripts/integration_tables.py (supply pins)

The supply pins of the layout of the 1.0 GHz grade of release 1.5 (commit
27c14d7, run 37) are given in the following table, with strap centres in um
from the west edge.

=== ===== ====== ======= ====== ================================ ===========
Net Layer Width  Pitch   Straps Centres (um)                     Length
=== ===== ====== ======= ====== ================================ ===========
VDD M9    1.6 um 21.6 um 5      8.06, 29.66, 51.26, 72.86, 94.46 full height
VSS M9    1.6 um 21.6 um 5      4.86, 26.46, 48.06, 69.66, 91.26 full height
=== ===== ====== ======= ====== ================================ ===========

The straps reach the north and south edges at the same x in every engine, so
a chip strap on M9 at the same centres continues them across the channels.
The static drop of the block was computed with each M9 strap held at the
supply over its whole length, so the grid of the chip must feed the straps
along their length and not only at the ends of the column.

.. Printed by scripts/integration_tables.py (power)

The power figures of the whole sign-off run of the 1.0 GHz grade of release
1.5 (run 37) are given in the following table, at SS in mode func with the
activity of the workload run of the testbench.

============================== =============== ==================================
Figure                         Value           Note
============================== =============== ==================================
Workload power, total          49.5 mW         3.17 W for 64 copies
Workload power, standard cells 21.0 mW
Workload power, SRAMs          28.5 mW         9 SRAMs, the four rows below
SRAMs, planning figure         27.0 mW         3 mW each
SRAMs, clock pins              0.35 mW         typical view, internal power
SRAMs, output nets             0.01 mW         switching power of the read data
SRAMs, leakage                 1.16 mW         typical view
Leakage, total                 1.62 mW         included in the workload power
Static IR drop, VDD            0.57% (3.58 mV) 19% of 3%, leaving 2.43% (15.3 mV)
Static IR drop, VSS            0.60% (3.78 mV) 20% of 3%, leaving 2.40% (15.1 mV)
============================== =============== ==================================

The budget of the chip is taken to be the limit per rail of the design
specification (Power), since no separate chip figure is given. Static drops
add from level to level, so the mesh, bumps and package of the chip must keep
their drop at the M9 pins of the block within the share that the table
leaves. The SRAM figures rest on the typical SRAM view and on the planning
figure per SRAM, so the power and the drop are estimates. The
activity comes from a simulation without cell delays, which leaves out glitch
power. SLVT cells are 3.8% of the cells (limit 25%), as measured by make
measure on the layout of the 1.0 GHz grade, and 9.6% in the 1.2 GHz grade.

The sign-off holds the block to the static drop that release 1.1 gave the
chip, with 2% for the spread between layouts, at most 0.90% on each rail, so
the chip may count on 2.10% of the 3% for its own drop. Since release 1.3
it holds the workload power at 51.1 mW a copy (section 12.1). The 1.2 GHz
grade is held to 0.75% and 62.3 mW (section 13).

6 Scan and test
===============

Scan is full. All flops except the 16 of the reset and crossing
synchronizers are SDFH scan flops on eight chains. The chains run
from the north edge to the south edge, chains 0 to 6 on clk and chain 7 on
ring_clk, and are stitched by place after global placement.

.. Printed by scripts/integration_tables.py (scan chains)

The scan chains of the layout of the 1.0 GHz grade of release 1.5 (commit
27c14d7, run 37) are given in the following table, traced from scan_in to
scan_out through the routed nets.

===== ======== ===== ========== =========== ================== =================
Chain Clock    Flops Input      Output      Inverters in links Parity, in to out
===== ======== ===== ========== =========== ================== =================
0     clk      1,823 scan_in[0] scan_out[0] 0                  inverting
1     clk      1,823 scan_in[1] scan_out[1] 0                  inverting
2     clk      1,823 scan_in[2] scan_out[2] 0                  inverting
3     clk      1,823 scan_in[3] scan_out[3] 0                  inverting
4     clk      1,823 scan_in[4] scan_out[4] 0                  inverting
5     clk      1,823 scan_in[5] scan_out[5] 0                  inverting
6     clk      1,823 scan_in[6] scan_out[6] 0                  inverting
7     ring_clk 61    scan_in[7] scan_out[7] 0                  inverting
===== ======== ===== ========== =========== ================== =================

The ASAP7 scan flop SDFH has only the QN output, and the stitch connects each
QN straight to the SI of the next flop with nothing to restore the polarity,
so a chain inverts once at each flop. A chain of even length is therefore
non-inverting from scan_in to scan_out and a chain of odd length inverts. The
table gives the parity after tracing the routed nets, repair buffers included.
The scan shift simulation (make scan-sim) checks the same rule on the final
netlist, and it passed on the final netlists of both grades (run 37). A chain joined through n engines inverts when it
inverts in one engine and n is odd.

The test controls are used as the following table shows. test_mode is
static, and in shift both clocks run at 100 MHz.

========== =========== ===== =====================================================
Signal     Operation   Shift Effect at 1
========== =========== ===== =====================================================
test_mode  0           1     bypasses both reset synchronizers, so that rst_n and
                             ring_rst_n reach the registers of their clocks
                             directly, and rst_n gates pt_ready and bk_valid
                             between clock edges
scan_en    0           1     selects SI at all scan flops and holds all clock
                             gates open
========== =========== ===== =====================================================

The specification and the constraints define no capture mode of its own.
Mode shift leaves scan_en free, so it times the scan enable's paths to the
scan flops and to the clock gates' test enables, the shift paths and the
functional paths at 100 MHz with test_mode at 1, and with them the reset
bypass for setup and hold. A capture at up to 100 MHz is therefore covered by
mode shift. A capture at the functional clock is not timed.

7 Hand-off views
================

make handoff writes the views of the following table into build/handoff from
the final layout of the 1.0 GHz grade, and GRADE=1200 make handoff into
build/handoff_1200 from that of the 1.2 GHz grade. None of them is committed. Each timing view is written in a
session with the libraries of one corner alone, from copies of the
constraints without the driving cells of the ports.

================= ======================= ====== ===== ==========================================
View              File                    Corner Mode  Note
================= ======================= ====== ===== ==========================================
Layout            bucket_engine.gds       any    any   copy of the final GDS, SRAMs as abstracts
Abstract          bucket_engine.lef       any    any   written in the SS func session
Netlist           bucket_engine.v         any    any   scan-inserted, with clock tree and repair
Timing, slow      bucket_engine_SS.lib    SS     func
Timing, fast      bucket_engine_FF.lib    FF     func
Parasitics, slow  bucket_engine_SS.spef   SS     any   also under the name bucket_engine.spef
Parasitics, fast  bucket_engine_FF.spef   FF     any
Constraints       bucket_engine_func.sdc  SS     func  budgets against a register pin
Constraints       bucket_engine_shift.sdc SS     shift budgets against a register pin
================= ======================= ====== ===== ==========================================

The written constraints place each port budget against the clock pin of the
register whose arrival is nearest the mean (-reference_pin), which is how the
mean arrival given under Clocks appears in them. No timing view is written in
mode shift. The func views carry setup, hold and clock-to-output arcs on
scan_in and scan_out as well.

The views are checked against the final layout by make handoff-check, as
run 08 describes. Since release 1.2 the netlist is proved against the RTL
through the stitched netlist of the flow, in two steps (run 19), because
the tree builder copies clock gates. The following points matter when they
are used at the top level.

* The reset inputs are bounded by set_max_delay -ignore_clock_latency in
  the written SDC. A Liberty setup arc cannot leave out the latency, so the
  arcs of rst_n and ring_rst_n include the synchronizer's clock insertion
  (216 ps and 93 ps at SS). The top keeps the bound of the written SDC for
  these two pins.
* The clock-to-output and clock-tree arcs carry no OCV derate, while the
  setup and hold constraints carry the block's 5% derates. A top with other
  derates sees different figures.
* The obstructions cover M8 and M9 over the whole outline, so the top's
  mesh joins the block only on the M9 supply pins.
* The netlist holds the filler and tap cells, which have no timing view. A
  timer reading it warns once for each such cell type.

8 Known limits
==============

The following limits apply to the figures and views above.

* The SRAM has a typical view only, which serves both the SS and the FF
  corner with a 10% derate. SRAM timing, power and IR drop are estimates.
  The kit has no SRAM layout, so the GDS holds the SRAMs as abstracts, and
  DRC and LVS take them as their LEF pins.
* The DRC of the whole sign-off run of the 1.0 GHz grade (run 37) ran 258
  rules of the ASAP7 deck on 95 of the 473 windows of the die, so the other
  windows are unchecked. Its 50,766 markers lie in 15 rules that stock
  blocks break too and were not judged. The run of the 1.2 GHz grade ran
  the same windows and left 74,750 such markers.
* The kit has no LVS deck. The same run traced the metal and vias of the GDS
  to the pins of the cells (no short, no open net of 87,944, all 222 ports
  labelled) and extracted no device.
* The kit has one set of RC rules, so the two parasitic files differ only in
  their corner.
* No test patterns were generated, and fault coverage is not known.
* The block has 82,463 placed cells in the 1.0 GHz grade and 87,619 in the
  1.2 GHz grade, at the smallest allowed digit width, against about 50,000
  in the requirements. The first estimate of 50,000 cells was below every
  unit's synthesized size, and the plan now gives about 84,000.
* Seven mutants survive the sign-off draw of mutants of the 1.0 GHz grade.
  Each fails a check outside that draw: five a unit bench or the four-state
  runs (run 06), and two in the LIMIT release term the LIMIT hold bench,
  as faults of the sign-off (run 37).
* Hold at FF keeps 6.9 ps in the 1.0 GHz grade and 5.1 ps in the
  1.2 GHz grade on extracted wires, since the repairs aim at a 5 ps margin
  and the ECO stage at 2 ps (run 09).
* The mean clk arrival of the 1.0 GHz grade, 241.6 ps at SS, lies 0.7 ps
  inside the band of 10 ps around release 1.1's 250.9 ps that the chip's
  tree allows (section 13.2).
* The SRAM power rests on the typical view's energy per clock edge and on
  the enable shares of the workload run. Another workload gives another
  figure (section 12.1).

9 Generated tables
==================

The pin, join, supply pin, power, clock arrival and scan chain tables are
printed by scripts/integration_tables.py. It reads the final DEF, the chain
summary of the scan stitch, the report of the sign-off run with its
per-instance power table, and the locked limits. It stops on a missing file
or on a line that it cannot parse, and warns when the DEF is not the one
that the sign-off report checked. After the layout or the sign-off run
changes, the tables are printed again into build/integration_tables.txt and
pasted in place, with the run names set to the new runs:

::

   make integration-tables INTEGRATION_REPORT=build/signoff/bucket_engine \
       LAYOUT_RUN="the layout of the 1.0 GHz grade of release 1.5 (commit 27c14d7, run 37)" \
       SIGNOFF_RUN="the whole sign-off run of the 1.0 GHz grade of release 1.5 (run 37)"

With GRADE=1200 the same target reads the 1.2 GHz grade's layout and
sign-off run, whose tables stand in section 13.

The scan chain table of section 10.2 was printed at commit 61ba4dd from the
ECO layout of release 1.1.

10 Changes in release 1.1
=========================

Release 1.1 is an ECO on the routed layout of release 1.0. Bit 7 of beat 0
of a point record now flags the point at infinity, which the block takes at
the usual rate and discards without a count (interface specification,
section 3.2). Release 1.0 adds such a record into its bucket as a point.
Sources of points that can hold the identity must set the flag with release
1.1 and must not send such records to release 1.0.

10.1 Unchanged
--------------

Ports, pins, outline, power grid, clocks and budgets are those of release
1.0. The abstract written from the ECO layout equals the 1.0 abstract line
for line. The pin, join, supply pin, power and clock
arrival tables of sections 2 to 5, printed again from the ECO layout and the
whole sign-off run of release 1.1 (run 16), are the same as for release 1.0.
The ECO adds seven cells and removes two, beside the point port logic at
about (28, 285) um, and moves no other cell.

10.2 Scan chains
----------------

The flag register is a scan flop on chain 0, which is one flop longer and
now inverts from scan_in[0] to scan_out[0]. Test patterns and a chain joined
through several engines must take the 1.1 parity of chain 0.

.. Printed by scripts/integration_tables.py (scan chains)

The scan chains of the release 1.1 ECO layout of commit d71cb9b are given in
the following table, traced from scan_in to scan_out through the routed nets.

===== ======== ===== ========== =========== ================== =================
Chain Clock    Flops Input      Output      Inverters in links Parity, in to out
===== ======== ===== ========== =========== ================== =================
0     clk      1,815 scan_in[0] scan_out[0] 0                  inverting
1     clk      1,814 scan_in[1] scan_out[1] 0                  non-inverting
2     clk      1,814 scan_in[2] scan_out[2] 0                  non-inverting
3     clk      1,814 scan_in[3] scan_out[3] 0                  non-inverting
4     clk      1,814 scan_in[4] scan_out[4] 0                  non-inverting
5     clk      1,814 scan_in[5] scan_out[5] 0                  non-inverting
6     clk      1,814 scan_in[6] scan_out[6] 0                  non-inverting
7     ring_clk 61    scan_in[7] scan_out[7] 0                  inverting
===== ======== ===== ========== =========== ================== =================

The scan shift simulation passed on all eight chains of the 1.1 netlist with
the ECO's chain summary, and failed on chain 0 alone with the 1.0 summary
(run 15).

10.3 Views
----------

The views of release 1.1 were written from the ECO layout with the file
names and sessions of section 7, and checked as section 7 describes, with
the netlist proved against the patched RTL. They are rebuilt at commit
61ba4dd.

11 Changes in release 1.2
=========================

Release 1.2 has the function of release 1.1, now held in the RTL, and was
implemented again from synthesis in the frozen outline. Integration takes it
as a new release of every view.

11.1 Unchanged
--------------

Function, ports and pins are those of release 1.1. The abstract of release
1.2 equals the committed abstract of release 1.1 byte for byte, which the
sign-off's rebuilt check compares (run 19), and the pin, join and supply pin
tables of sections 2 and 5 are the same. The outline, the power grid, the
clocks and the port budgets are unchanged.

11.2 Changed
------------

The GDS, the netlist, the SPEF and the Liberty views at SS and FF are new,
and must replace those of release 1.1. The changes that matter at the chip
are given in the following table, against the whole sign-off runs of
releases 1.1 (run 16) and 1.2 (run 19).

=================================== ======================= =======================
Figure                              Release 1.1             Release 1.2
=================================== ======================= =======================
Mean clk arrival, SS and FF         251 ps, 154 ps          244 ps, 155 ps
Mean ring_clk arrival, SS and FF    104 ps, 66 ps           113 ps, 74 ps
Workload power                      74.6 mW                 74.0 mW
Leakage                             2.18 mW                 1.79 mW
Static drop, VDD and VSS            0.88%, 0.87%            0.81%, 0.86%
Flops in chains 0 to 6              1,815 in 0, 1,814 else  1,809 in 6, 1,815 else
Inverting chains among 0 to 6       chain 0                 all seven
=================================== ======================= =======================

The mean clk arrival is held within 10 ps of release 1.1's by a goal of the
sign-off configuration, because the chip's tree is balanced against it and
the port budgets count from it. The ring_clk arrival has no such bound. It
moved 9 ps later, against a budget of 4 ns at each ring port.

The chains were stitched again by location, so the flops of each chain, their
order, the chain lengths and the parity all change (section 6). Test patterns
of release 1.1 do not apply to release 1.2 and must be generated again from
the 1.2 netlist. A chain joined through several engines inverts when it
inverts in an odd number of them.


12 Changes in release 1.3
=========================

Release 1.3 gates the clock of each SRAM with its own enable, so that an
SRAM's clock pin toggles only in the cycles that read or write it. Function,
ports, pins, outline, power grid and port budgets are those of release 1.2,
and the abstract equals that of release 1.1 byte for byte (run 23). The GDS,
the netlist, the SPEF, the Liberty views and the scan chains are new and
must replace those of release 1.2.

12.1 Power
----------

The workload power of each of the 64 copies falls from 74.0 mW to 50.3 mW,
3.22 W for the 64 copies, at SS with the activity of the workload run. Its
SRAM part is split in the following table, from the whole sign-off runs of
releases 1.2 (run 19) and 1.3 (run 23).

======================== =========== =========== ===================================
SRAM part, nine SRAMs    Release 1.2 Release 1.3 Basis
======================== =========== =========== ===================================
Planning figure          27.00 mW    27.00 mW    3 mW a SRAM, the specification's
Clock pins               24.21 mW    0.35 mW     typical view, 1.345 pJ an edge
Leakage                  1.16 mW     1.16 mW     typical view
Read data nets           0.01 mW     0.01 mW     switching power
Total                    52.38 mW    28.51 mW
======================== =========== =========== ===================================

Each SRAM is enabled in 1.1% (bucket memory) to 1.7% (bank 0) of the
workload's cycles (run 21), and its clock pin toggles only then. A workload
that accesses the SRAMs more often draws more, up to the release 1.2 figure
when every SRAM is accessed in every cycle. The static drop at this power is
0.82% on VSS and 0.79% on VDD, within the 0.90% that the chip was given.
The sign-off holds the workload power at 51.1 mW (the predicted 50.10 mW
with 2%) and the drop at 0.90% a rail.

12.2 Scan and test
------------------

With scan_en high the SRAM clock gates are open, so in shift each SRAM is
clocked in every cycle and writes wherever its enable and write inputs,
driven by the shifting flops, select a write, as in release 1.2. The SRAM
contents are therefore not kept across a shift. In capture, with scan_en
low, each gate follows the functional enable, so an SRAM is clocked only in
a capture cycle whose state enables it, and test patterns that read or
write an SRAM in capture must set up that enable. The nine gates are scan
capable clock gates like every other gate of the block.

The chains were stitched again by location. Their lengths and parity are
those of release 1.2, but the flops at their ends, and so their order,
changed (chain 0, for example, now starts at u_filter.g_slot[22] and ends at
u_inverter.g_slice[1]). Test patterns of release 1.2 do not apply to release
1.3 and must be generated again from the 1.3 netlist. The chain table of the
1.3 layout is that of section 6.

12.3 Clocks and timing views
----------------------------

The mean clk arrival at SS is 245.1 ps against 244.3 ps in release 1.2,
within the 10 ps band around release 1.1 that the sign-off holds, and the
port budgets count from it as before. The mean ring_clk arrival moved from
113 to 130 ps at SS (74 to 89 ps at FF), against a budget of 4 ns at each
ring port, because the tree builder gave the ring registers more leaf
buffers behind a smaller driver (run 22). Each SRAM's clock now passes a clock
gate in place of a buffer at the same level of the tree, with the same
arrival range. The timing views carry no new pins or arcs.

13 Changes in release 1.4 and the 1.2 GHz grade
===============================================

Release 1.4 adds a 1.2 GHz grade of the engine for the chip variant that
pairs with 9.6 Gb/s HBM3E, beside the 1.0 GHz grade. Both grades have the
function, ports, pins, outline, M9 power pins and SRAMs of release 1.3, and
the abstract of each equals that of release 1.1 byte for byte (runs 27,
36 and 37), so one column slot serves both variants. The GDS, the netlist, the SPEF,
the Liberty views and the scan chains of both grades are new and must
replace those of release 1.3. Test patterns of release 1.3 do not apply.

13.1 Power
----------

The workload power and leakage of each grade, for one copy and for the 64
copies of the column, are given in the following table, at SS with the
activity of the workload run at the grade's clock.

======== ============== ================= ============ ===================
Grade    Power, 1 copy  Power, 64 copies  Leakage, 1   Leakage, 64 copies
======== ============== ================= ============ ===================
1.0 GHz  49.5 mW        3.17 W            1.62 mW      104 mW
1.2 GHz  60.5 mW        3.88 W            2.06 mW      132 mW
======== ============== ================= ============ ===================

Each figure holds the SRAM planning figure, 3 mW a SRAM at 1.0 GHz and 3.6
mW at 1.2 GHz, so the SRAM part is an estimate. The 1.2 GHz grade has two
and a half times the SLVT share of the 1.0 GHz grade (9.6% against 3.8% of
the cells), which sets most of its extra leakage. The figures come from the
layouts of commit 27c14d7 (run 37). The sign-off holds the 1.2 GHz grade
to 62.3 mW a copy, its predicted 61.06 mW with 2%.

13.2 Clocks and port budgets
----------------------------

In the 1.2 GHz grade clk runs at 0.833 ns in mode func, and ring_clk and
both clocks in mode shift stay at 10 ns. The port budgets keep the 1.0 GHz
grade's shares of the period, as the following table shows.

================ ============ ========= ==========
Interface        Clock        func      shift
================ ============ ========= ==========
Point port       clk          417 ps    4 ns
Bucket port      clk          375 ps    4 ns
Register ring    ring_clk     4 ns      4 ns
Compute reset    clk          417 ps    4 ns
Ring reset       ring_clk     417 ps    4 ns
Scan, compute    clk          417 ps    4 ns
Scan, ring       ring_clk     417 ps    4 ns
================ ============ ========= ==========

The sign-off's check of the constraints holds every input and output delay
of the grade's constraints to its limits, in both modes: the point and
bucket ports to 417 ps and 375 ps, and the ring, reset and scan ports to
the budgets of the table. The mean arrival of clk at SS is 241.6 ps in the
1.0 GHz grade and 260.0 ps in the 1.2 GHz grade (run 37), both within 10 ps
of release 1.1's 250.9 ps, so the chip's tree serves both. Both grades copy
clock gates beside their registers. The two arrivals lie 18.4 ps apart and
0.7 ps and 0.9 ps inside the band's edges, and a rebuild of the 1.2 GHz
grade at another placement density moved its arrival by about 4 ps (run
36).

.. Printed by scripts/integration_tables.py (clock arrival)

The mean arrival of each clock at the registers, counted from its clock pin,
is given in the following table from the whole sign-off run of the 1.2 GHz
grade of release 1.5 (run 37).

======== ====== ======
Clock    SS     FF
======== ====== ======
clk      260 ps 162 ps
ring_clk 118 ps 73 ps
======== ====== ======

13.3 Static drop
----------------

The static drop of the 1.2 GHz grade is 0.48% on VDD and 0.45% on VSS at
its workload power (run 37).
The grade was planned to hold 0.75% a rail, the drop predicted from its
first trial with 2%, and holds it with M5 and M6 straps twice as dense as
the 1.0 GHz grade's (2.7 um in place of 5.4 um), inside the same abstract
and with the same M9 pins and strap centres of section 5. The chip may
count on 0.75% a rail for the 1.2 GHz variant, which leaves it 2.25% of
the 3%, against 2.10% under the 1.0 GHz variant (0.90% held). Two builds
of release 1.4 dropped 0.53% and 0.51% (run 36), so the share keeps its
margin for a rebuild. The power figures of this grade's sign-off run are
given in the following table.

.. Printed by scripts/integration_tables.py (power)

The power figures of the whole sign-off run of the 1.2 GHz grade of release
1.5 (run 37) are given in the following table, at SS in mode func with the
activity of the workload run of the testbench.

============================== =============== ==================================
Figure                         Value           Note
============================== =============== ==================================
Workload power, total          60.5 mW         3.88 W for 64 copies
Workload power, standard cells 26.6 mW
Workload power, SRAMs          34.0 mW         9 SRAMs, the four rows below
SRAMs, planning figure         32.4 mW         3.6 mW each
SRAMs, clock pins              0.42 mW         typical view, internal power
SRAMs, output nets             0.01 mW         switching power of the read data
SRAMs, leakage                 1.16 mW         typical view
Leakage, total                 2.06 mW         included in the workload power
Static IR drop, VDD            0.48% (3.05 mV) 16% of 3%, leaving 2.52% (15.8 mV)
Static IR drop, VSS            0.45% (2.82 mV) 15% of 3%, leaving 2.55% (16.1 mV)
============================== =============== ==================================

13.4 Scan chains
----------------

The chains of the 1.2 GHz grade have the lengths of the 1.0 GHz grade's,
but were stitched by location in its own layout, so the flops at their ends
and their order differ (chain 0, for example, starts at an entry register
of the filter's slot 2). Patterns must be
generated for each grade's netlist.

.. Printed by scripts/integration_tables.py (scan chains)

The scan chains of the layout of the 1.2 GHz grade of release 1.5 (commit
27c14d7, run 37) are given in the following table, traced from scan_in to
scan_out through the routed nets.

===== ======== ===== ========== =========== ================== =================
Chain Clock    Flops Input      Output      Inverters in links Parity, in to out
===== ======== ===== ========== =========== ================== =================
0     clk      1,823 scan_in[0] scan_out[0] 0                  inverting
1     clk      1,823 scan_in[1] scan_out[1] 0                  inverting
2     clk      1,823 scan_in[2] scan_out[2] 0                  inverting
3     clk      1,823 scan_in[3] scan_out[3] 0                  inverting
4     clk      1,823 scan_in[4] scan_out[4] 0                  inverting
5     clk      1,823 scan_in[5] scan_out[5] 0                  inverting
6     clk      1,823 scan_in[6] scan_out[6] 0                  inverting
7     ring_clk 61    scan_in[7] scan_out[7] 0                  inverting
===== ======== ===== ========== =========== ================== =================

13.5 Views and limits
---------------------

GRADE=1200 make handoff writes the views of section 7 for the 1.2 GHz grade
into build/handoff_1200. make handoff-check passed on the LEF, the netlist,
the SDC and the Liberty views at SS and FF of the layout of commit 27c14d7
(run 37). At FF the late clock-to-output of pt_ready is 287.7 ps in the
model and 287.4 ps in flat timing, with the derate. The check compares each
arc of the model with the latest arrival in flat timing, not with the path
of least slack, since the port budgets stand against a register's clock
pin and reconvergence credit differs between launches (run 33). The model
gives the latest arrival, as a top needs.

The 1.2 GHz grade is signed off. Its level ends SIGNOFF PASS with 30
checks (run 37), and the faults check with the two faults added after
that run passes 16 of 16.

14 Changes in release 1.5
=========================

Release 1.5 changes one rule of the point port and the timing of the test
controls, and both grades are laid out again. Ports, pins, outline, M9
power pins, SRAMs and grid are those of release 1.4, and the abstract of
each grade equals that of release 1.1 byte for byte (run 37). The GDS, the
netlist, the SPEF, the Liberty views, the SDC and the scan chains of both
grades are new and must replace those of release 1.4. Test patterns of
release 1.4 do not apply.

14.1 Function
-------------

A LIMIT write that reaches the compute logic in mid-record now takes effect
there at once, also while the record's last beat is held, and a held last
beat is decided again from the new limit (interface specification, section
5.2). In release 1.4 such a LIMIT waited until the record had been decided,
so a last beat held at the old limit waited for the computing batch, and
the point then formed a batch of the old limit. A source that writes LIMIT
only between windows sees no change. Cycle counts at the ports are
otherwise those of release 1.4.

14.2 Test-mode timing
---------------------

Mode shift now times scan_en as an input of both clocks and checks the hold
of rst_n and ring_rst_n, which reach the registers through the bypass in
test mode. The SDC of mode shift in the hand-off views gives scan_en an input
delay of 0 to 4 ns on each clock, so the tester's scan enable must reach the
block within 4 ns of the clock edge, as the scan inputs must. The worst
slacks of these paths in the whole sign-off runs are given in the following
table, over the endpoints whose worst path starts at the pin, from the
sign-off's timing of mode shift (run 37). The worst hold of each reset pin
lies at the first flop of its own synchronizer.

=========== ======== ============== ============== ============== ==============
From        Grade    Setup at SS    Hold at SS     Setup at FF    Hold at FF
=========== ======== ============== ============== ============== ==============
scan_en     1.0 GHz  +4170.6 ps     +84.2 ps       +5077.7 ps     +35.0 ps
scan_en     1.2 GHz  +3742.7 ps     +110.9 ps      +4893.9 ps     +44.6 ps
rst_n       1.0 GHz  +1646.9 ps     +50.3 ps       +1810.0 ps     +20.7 ps
rst_n       1.2 GHz  +1735.7 ps     +24.9 ps       +1847.4 ps     +5.1 ps
ring_rst_n  1.0 GHz  +5163.8 ps     +58.5 ps       +5580.8 ps     +18.7 ps
ring_rst_n  1.2 GHz  +5524.0 ps     +51.4 ps       +5747.7 ps     +9.2 ps
=========== ======== ============== ============== ============== ==============

14.3 Figures against release 1.4
--------------------------------

The main figures of both grades are compared with those of release 1.4 in
the following table, from the whole sign-off runs (runs 27 and 36 for
release 1.4, run 37 for release 1.5).

========================== ========== ========== ========== ==========
Figure                     1.0 GHz    1.0 GHz    1.2 GHz    1.2 GHz
                           1.4        1.5        1.4        1.5
========================== ========== ========== ========== ==========
Setup at SS                +33.7 ps   +25.8 ps   +33.6 ps   +15.8 ps
Hold at FF                 +7.4 ps    +6.9 ps    +5.9 ps    +5.1 ps
Workload power             49.49 mW   49.54 mW   60.84 mW   60.55 mW
Leakage                    1.60 mW    1.62 mW    2.24 mW    2.06 mW
Static drop, worse rail    0.69%      0.60%      0.53%      0.48%
Mean clk arrival at SS     254.9 ps   241.6 ps   246.8 ps   260.0 ps
Placed cells               82,176     82,463     87,363     87,619
SLVT share                 3.6%       3.8%       12.5%      9.6%
Hold buffers               1,887      2,154      1,759      2,115
========================== ========== ========== ========== ==========

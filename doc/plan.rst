..
   =============================================================================
   plan.rst : bucket engine specification and implementation plan
   =============================================================================

=====================================
bucket_engine design specification
=====================================

1 Function
==========

The bucket engine accumulates points of the BLS12-377 G1 curve into 128
buckets with affine additions. It is one of 64 engines in the column of the
multi-scalar multiplication unit, between the point-distribution network on
the west and the bucket-reduction unit on the east. Each engine owns 128 of
the 8,192 buckets of a 13-bit window.

Affine addition needs one field inversion for each pair. The engine gathers up
to 64 independent pairs into a batch and shares one inversion between them
(Montgomery's simultaneous inversion). A forward pass forms prefix products of
the x-differences, the inverse of the last product is taken once, and a
backward pass recovers the inverse of every difference. Lambda, x3 and y3
follow for each pair. The behaviour at the ports, the batch rules and the
registers are given in the interface specification (doc/interface.rst). This
document gives the implementation that meets them.

All arithmetic is over the 377-bit base field p in Montgomery form with
R = 2^384. Every unit result is fully reduced and bit-exact to the reference
model (model/engine.py). p = 1 mod 2^46, so the Montgomery quotient digit is
the negated low digit of the accumulator and needs no multiplication. The
reduction is the word-level Montgomery method of "Hardware Design of K'RED
Modular Multiplication Algorithm Used in Number Theoretic Transform for Post
Quantum Cryptography and Homomorphic Encryption", Section 5.1.2
(Algorithm 15), applied digit-serially.

2 Block diagram
===============

The units and their instances are listed in the following table.

=================== ============================ ===============================================
Unit                Instances                    Function
=================== ============================ ===============================================
mont_mul            u_mul0, u_mul1               digit-serial Montgomery product
mod_addsub          u_addsub                     a + b or a - b mod p, three stages
gcd_inverter        u_inverter                   binary extended Euclidean inverse
collision_filter    u_filter                     stored and in-batch flags, entry tables
batch_sequencer     u_sequencer                  batch schedule, memory access, global stall
point_port          u_point_port                 point assembly, range check, pt_ready
bucket_port         u_bucket_port                two-beat skid buffer on the east port
ring_node           u_ring_node                  register ring node and clock crossings
reset_sync          u_reset_sync,                reset synchronizers of clk and ring_clk
                    u_ring_reset_sync
sram_256x128        u_bucket_ram0..2,            nine 256 x 128 SRAMs (fakeram_256x128)
                    u_bank0_ram0..2,
                    u_bank1_ram0..2
=================== ============================ ===============================================

3 Arithmetic units
==================

3.1 Montgomery multiplier
-------------------------

The multiplier is digit-serial with a digit of d bits (DIGIT_BITS in
rtl/engine_params.vh). It takes 384/d digit cycles. Each cycle adds one
digit of A times B and the quotient terms to a carry-save accumulator of 386
columns and shifts it right by d. Because p = 1 + 2^46 p_h, the quotient term
q p is split into q at the low digit, which clears it in the same cycle, and
q p_h, which is added one cycle later at column 46 - d. The split is exact for
d up to 23 and keeps the quotient loop inside the low digit. The operand and
quotient digits are registered in one copy for each quarter of the columns.

The product latency counts one cycle of SRAM read, one of operand load, one
of digit copy, 384/d digit cycles, one for the last delayed term and three
for the carry resolve in two halves and the conditional subtraction of p. The
following table gives it for the allowed digit widths.

====== ============== ========================
d      Digit cycles   Latency L (cycles)
====== ============== ========================
2      192            199
3      128            135
4      96             103
6      64             71
====== ============== ========================

The specification's bound is 384/d + 8 cycles, one more than the table.

3.2 Adder-subtractor
--------------------

mod_addsub forms a + b or a - b together with the result corrected by p and
selects the reduced one. It has three stages, the low half, the high half and
the select, which is registered at mid-height, and takes one operation a
cycle. Its operands come from registers in the staging logic, so a result
follows four cycles after its operands are selected.

3.3 Inverter
------------

gcd_inverter runs the binary extended Euclidean algorithm on u = P and
v = p with coefficients x1 = 1 and x2 = 0. A step halves an even operand, or
subtracts the smaller from the larger and halves the even difference, with
the matching coefficient update ((x1 - x2) / 2 mod p). Every step halves u v
at least once, so 754 steps bound a run. Random operands take 490 to 575. A
step takes three cycles, because the decision (sign and parity) is registered
at mid-height before it is applied to all 1,536 bits of u, v, x1 and x2 over
the full height. A run past 754 steps ends with an error. The result
P^-1 R^-1 is brought into Montgomery form by one product with R^3 mod p.

4 Memories
==========

Every memory holds 384-bit words striped over three SRAMs, where SRAM k
holds bits 128k + 127 to 128k, so a coordinate is read or written in one
cycle. The following table lists them.

================ ====================== ===================== ==========================================
Memory           Instances              Address               Contents
================ ====================== ===================== ==========================================
Bucket memory    u_bucket_ram0..2       bucket, coordinate    x and y of each stored sum
Bank 0           u_bank0_ram0..2        entry, field          x2, y2, dx (later the inverse), prefix
Bank 1           u_bank1_ram0..2        entry, field          as bank 0
================ ====================== ===================== ==========================================

Each memory has one port. The SRAM's clock is gated by its own enable (since
release 1.3), so that its clock pin toggles only in the cycles that access it.
The fill path, the first-point store and the
deferral copy take priority over the compute, which then stalls. Read data is
captured by requester, in one register for the compute, one for the store
and copy jobs and one for the bucket memory. The capture registers run on
their own read flags, not on the stall, so data that returns during a stall
is kept.

5 Batch schedule
================

The pairs of a batch are split into two prefix chains, the even pairs on
u_mul0 and the odd pairs on u_mul1. The schedule of a full batch at d = 4 is
given in the following table, in product latencies L.

========== ===================================================== ======
Phase      Work                                                  L
========== ===================================================== ======
Forward    dx = x2 - x1 for each pair, two chains of 31 products 31
Join       product of the two chain ends                         1
Inversion  at most 754 steps of three cycles, then the R^3       23
           product
Split      inverse of each chain end                             1
Backward   two products a pair, each chain on its own multiplier 62
Final      lambda, lambda squared and lambda (x1 - x3), three    96
           products a pair, 32 pairs a multiplier
Total      against the limit of 270                              214
========== ===================================================== ======

A closed batch starts its copy and its computation only after the fill path
has written its closing point, at most four cycles after the last beat, so
that the copy never reads an entry before it is written. The adder-subtractor
forms dx, dy, x3 and y3 between products and overlaps them with the
multipliers. The sequencer follows this fixed schedule with
entry counters and has no dynamic scheduling.

The throughput figure batch_cycles is the largest, over the batches of a run
that close on a point, of the cycles from the last beat of the batch's last
point to its completion. Completion is taken at the first ring response whose
BATCHES counter includes the batch, so the figure is never shorter than the
true value. The goal holds batch_cycles / (384/d + 8) to at most 270.

6 Global stall
==============

The stall is one register in the sequencer. It is set when the compute's
next access finds its memory port taken, or when the east port's two-beat
skid buffer has one slot left. It drives only the enables of the clock gates
of every multiplier, adder, inverter, staging register and schedule register,
so that all of them freeze in the next cycle. The skid buffer runs on the
ungated clock and is emptied by bk_ready alone, so the beat that the stall's
one-cycle lag lets through is never lost or sent twice. The register sits at
mid-height near the east port and drives a buffer tree to about 250 clock-gate
enables, at most 210 um each way. No timing exception covers it.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are listed in the following table.

========== ========== ================ ==========================================
Clock      Period     Source           Domain
========== ========== ================ ==========================================
clk        1.0 ns     port, west       compute, ports pt_* and bk_*, scan 0 to 6
ring_clk   10.0 ns    port, north      ring node, ports ring_*, scan chain 7
========== ========== ================ ==========================================

The clocks are asynchronous. LIMIT and FLUSH writes cross into clk by a
four-phase request and acknowledge handshake with a held payload and two-flop
synchronizers. The counters, the next limit and the flush state cross back
as a snapshot that a free-running handshake renews and holds while the ring
side samples it. The clock enters on the west edge above mid-height and
runs to a root buffer near the core centre, below which the tree has two
balanced halves, north and south. Each SRAM clock pin has a clock gate of
its own beside its column (a buffer before release 1.3), fed from a tree net
one or two levels above the register leaves, so that the SRAMs arrive close
to the flops (224 to 274 ps against flops at 253 to 278 ps at SS, run 09). Since release 1.2 the
tree builder may copy a clock gate beside a distant group of its registers,
which keeps the mean clk arrival within 10 ps of release 1.1's (run 18).

7.2 Resets
----------

Each reset is asserted and released synchronously through a two-flop
synchronizer of its own domain, built from non-scan flops without an
asynchronous clear, and bypassed in test mode. All other flops use a
synchronous reset from it, because the ASAP7 scan flops have no asynchronous
reset. Assertion is synchronized too, so that pt_ready, bk_valid and the ring
outputs, which the synchronized reset gates directly, change only at clock
edges and never reach a running neighbour inside its setup window. In test
mode rst_n reaches the gating of pt_ready and bk_valid directly, between
clock edges, while ring_out_valid stays registered.

The minimum reset lengths follow from what each reset must clear, as the
following table shows. A synchronizer can resolve either pin edge one cycle
late, so the synchronized reset can last one cycle less than the pin is held
low, when the fall resolves late and the rise does not. Each minimum keeps at
least that cycle in hand, which the late-resolution runs of the reset
testbench exercise at the minimum lengths (run 07).

============ ====================== =================================================
Reset        Minimum length         Derivation
============ ====================== =================================================
rst_n        8 clk and 5 ring_clk   2 synchronizer cycles, 1 cycle of synchronous
                                    reset, margin for the release; 3 ring_clk cycles
                                    for the ring side to see the reset and cancel a
                                    crossing command, 2 for the cancel to settle
ring_rst_n   4 ring_clk             2 synchronizer cycles, 1 cycle of reset, 1 for
                                    the command request to fall and be seen by clk
============ ====================== =================================================

7.3 Modes
---------

In mode func both clocks run at their periods and test_mode and scan_en are
0. In mode shift both clocks run at 100 MHz, test_mode is 1 and the reset
synchronizers are bypassed. scan_en is an input timed on both clocks there,
which the tester holds at 1 to shift, so that the clock gates pass the
clock, and lowers for a capture. The
SRAM clock gates are open in shift too, so each SRAM is clocked in every
shift cycle and writes wherever its shifting inputs select a write. In
capture they follow the functional enables. Scan is
full, with eight chains running north to south, chains 0 to 6 on clk and
chain 7 on ring_clk, stitched by location after the first global placement.
No chain ends on a synchronizer's first stage.

8 Floorplan
===========

The outline is 4:1 north to south. Its area is the standard-cell area of the
first full synthesis plus the area of the nine SRAMs (9 x 16.72 x 84 um =
12,640 um2), at a starting utilization of 52%. The planned 9,300 um2 of cells
gives 42,200 um2, about 104 by 416 um. The synthesis at RTL freeze (d = 2)
measured 10,112 um2 of cells, which gives a core of 104.598 by 419.04 um
(43,831 um2) inside a die 4.32 um wider and taller. This outline is frozen
in flow/settings.tcl.

The datapath is bit-sliced along the north-south axis with bit 0 at the
south. A 384-bit register runs the full height at about 1.05 um a bit, so
SRAM k of every memory sits beside bits 128k to 128k + 127 and its read data
crosses only the narrow width. Bank 0 and bank 1 line the west edge as two
columns of three SRAMs, mirrored so that their pins face east, with a pin
channel between the columns. The bucket memory lines the east edge as one
column of three SRAMs with its pins facing west. The multipliers, the
adder-subtractor and the inverter fill the middle channel, with the quotient
logic at the south end. The sequencer, the stall register and the collision
filter sit at mid-height.

The pins by interface are listed in the following table.

==================================== ======= ====================================
Ports                                Edge    Place
==================================== ======= ====================================
clk, rst_n, pt_*                     west    gap between SRAMs nearest mid-height
bk_*                                 east    gap between SRAMs nearest mid-height
ring_clk, ring_rst_n, ring_in_*,     north   spread along the edge
test_mode, scan_en, scan_in
ring_out_*, scan_out                 south   spread along the edge
==================================== ======= ====================================

The grid uses rails on M1 and M2, straps on M5 and M6 and a mesh on M8 and
M9, with supply pins on M9 straps that run the full height. M7 carries
straps of 0.544 um at the mesh pitch of 21.6 um as well, because M6 and M8
run in the same direction and the mesh could not otherwise reach the lower
straps. Every SRAM's M4 supply pins are crossed by M5 straps. Signals route
on M1 to M7. The 1.2 GHz grade of release 1.4 has its M5 and M6 straps at
half the pitch, 2.7 um (section 16.3); the abstract and the M9 pins are the
same.

9 Timing budgets
================

The critical paths and their planned budgets at SS are given in the following
table.

=============== =========================================================== =========
Path            Structure                                                   Plan
=============== =========================================================== =========
Quotient        low digit of the accumulator, d-bit add, negate             300 ps
Digit broadcast digit copy register to 96 columns, partial products,        500 ps
                compressor, accumulator
Digit copy      digit source to the farthest copy, about 300 um             250 ps
Stall           stall register, buffer tree, clock-gate enable              600 ps
SRAM read       clock to rd_out (240 ps with the 10% derate), 60 um,        400 ps
                skid or capture register
Inverter step   192-bit subtraction and compare, then the registered        600 ps
                decision across the full height
=============== =========================================================== =========

Port budgets count from the mean clock arrival at the registers: 500 ps each
way on the west, 450 ps on the east and 4 ns on the ring, with a BUFx4 driver
and 5 fF load at every port. Uncertainty is 30 ps for setup and 10 ps for
hold, with 5% derates on cells and nets and 10% on the SRAM, whose view is
typical only.

10 Size
=======

The planned size is about 84,000 cells at d = 2. The first estimate, about
50,000 cells at d = 4, was below the synthesized size of every unit. The
first synthesis of the full top (run 01) put the inverter and the
adder-subtractor at 1.9 and 1.7 times their estimates, the multipliers at
1.3 times and the control, staging and ports at 3.6 times. The plan is
therefore taken from that synthesis unit by unit, as the following table
shows. At d = 2 each multiplier takes its trial size of 12,056 cells
(run 01), and the other units keep their counts.

=========================== =========== ================= =========
Unit                        Estimate    First synthesis   Plan
                            d = 4       d = 4             d = 2
=========================== =========== ================= =========
Multipliers (two)           21,000      27,264            24,112
Inverter                    9,500       18,004            18,004
Adder-subtractor            3,800       6,588             6,588
Control, staging and ports  6,000       21,486            21,486
Flops                       11,000      --                --
Rest of the top             --          13,936            13,936
Total                       51,300      87,278            84,126
=========================== =========== ================= =========

DIGIT_BITS is set to the allowed value nearest 50,000 cells, which is d = 2,
the smallest allowed width. No allowed width brings the block near the first
estimate. The locked cell limit of 100,000 is a ceiling against a runaway
netlist.

The measured sizes are given in the following table (runs 01, 02 and 04).
The plan counts synthesized cells. The flow synthesis, which also uses LVT
and SLVT cells, is within it, and the routed block adds buffers, the clock
tree and taps.

======================= ============= ==================================
Netlist                 Cells         Note
======================= ============= ==================================
First synthesis, d = 4  87,278        single unit-level synthesis run
Flow synthesis, d = 2   73,021        72,288 before the last RTL fix
Routed, d = 2           85,379        with buffers, clock tree and taps
======================= ============= ==================================

11 Protocol model check
=======================

The bucket and batch protocol is model-checked in Murphi (make model), as
one model of the messages and one of the sequencer pipeline cycle by cycle.
Their sizes, findings and what they leave out are given in
model/murphi/README.rst. Five counterexamples against an earlier wording of
the interface led to the rules now in it: the close conditions are checked
in every cycle, pt_ready is low at a last beat while no batch is open, the
hold of a last beat uses the limit that the entry will count against, a copy
starts only after the closing point is written, and STATUS bit 1 covers a
FLUSH that is still crossing. Each is a sequence in
tests/cases/murphi_counterexamples.rst for the testbench.

12 Power
========

Static IR drop must stay within 3% of the supply on each rail at the
workload's power, with 3 mW assumed for each SRAM. SLVT cells are at most
25% of the cells, to keep 64 copies inside the chip's leakage budget.

13 Test plan
============

The tests and their make targets are listed in the following table. The
sign-off command runs the top-level testbench on the RTL and on the
netlists, and draws its mutants from it.

========================================= ======================== ===========================================================
Test                                      Target                   Covers
========================================= ======================== ===========================================================
Top-level runs workload, batches,         make test-bench          records, batches, exceptions, flush, ring commands,
exceptions, flush, ring, backpressure,                             back-pressure, limits and dropped points against the
limits, drops                                                      reference model; batch_cycles and the activity for power
                                                                   (workload)
Counterexample replays                    make test-bench          runs batches, flush and limits replay the five Murphi
                                                                   counterexamples
Bank read count                           make test-bench          each batch's compute bank reads against the model: 2 for
                                                                   a store, 4 for an exception, 8 for an addition and 3 more
                                                                   for each addition after the first of its chain
Top-level runs reset_compute,             make test-bench          each reset alone and both in mid-traffic, the compute reset
reset_ring, reset_both                                             in each clk cycle of a LIMIT crossing, the ring reset in
                                                                   each ring cycle of a crossing
Reset testbench first_access              make test-resets         a record and a ring access in the first cycle after each
                                                                   reset ends, each reset at its minimum length
Reset testbench mid_compute, mid_ring     make test-resets         each reset alone at its minimum in a record, a batch and a
                                                                   flush under back-pressure
Reset testbench both                      make test-resets         both resets together, released together and overlapping
Reset testbench command_crossing,         make test-resets         each reset and both in each cycle of the ring command and
snapshot_crossing                                                  snapshot crossings, at two ring phases
Reset testbench late runs                 make test-resets         the same with synchronizers that resolve one edge late
Reset testbench random_start              make test-resets         the resets at their minimum, alone and together, from a
                                                                   random start state
Reset failing cases                       make test-resets-bad     a compute reset under 5 ring_clk cycles, and reset windows
                                                                   shifted by one cycle either way, must fail
Unit benches                              make test-units          multiplier, adder-subtractor, inverter, ring node (with
                                                                   synchronizers that resolve late and 400 FLUSH writes)
Scan shift through every chain            make scan-sim            eight chains of the final netlist, and a cut chain that
                                                                   must fail
Four-state outputs after reset            make xcheck              no unknown control output after reset, RTL and netlist
Top-level run infinity                    make test-bench          records at infinity mid-traffic, between two points of a
                                                                   bucket, as the record that would close a batch, back to
                                                                   back, out of range, at a flush, in a compute reset, under
                                                                   output back-pressure, with gaps at the source, in a LIMIT
                                                                   race (the flag in a field of its own, passed to both model
                                                                   copies) and during ring resets
Counter snapshot age                      make test-bench,         six ring cycles: a timed DROPS read in runs drops and
                                          make test-units          infinity, and every counter read of the ring unit bench
Faults of the infinity flag               signoff faults           six hand-made faults (stuck at 0 as in release 1.0, stuck at
                                                                   1, loaded from bit 8, inverted, drop output and DROPS
                                                                   enable without the flag) must each fail the infinity run
SRAM clock gate unit bench                make test-units          the macro clock of one wrapper rises exactly in the cycles
                                                                   with enable or test_enable high and never off a clk edge,
                                                                   and reads match an ungated macro, at enable shares of 1.5%,
                                                                   50% and 100% and in shift
Faults of the SRAM clock gates            signoff faults           an ungated macro, a gate with test_enable tied low and one
                                                                   always open must each fail the SRAM clock gate unit bench
SRAM clock gate structure                 make sram-gates,         one gate per SRAM on the placed (CI) and final layouts,
                                          make sram-gates-bad      driving that clock pin alone, its enable and ce_in from one
                                                                   driver; a pin hung past its gate and two SRAMs on one gate
                                                                   must fail
SRAM input slack                          make sram-inputs,        setup and hold at every SRAM input pin and gate enable, both
                                          make path-classes        modes, SS and FF
Protocol models                           make model               both Murphi models
Window search unit bench                  make test-units          both searches of window_search.vh against plain loops over
                                                                   every bound, for empty, full, single-entry, paired, sparse
                                                                   and dense masks
Point port unit bench                     make test-units          bank write pairs, SRAM selects and fields, records, range
                                                                   and drop count, pt_ready around resets and fill blocks
Bucket port unit bench                    make test-units          order, single delivery and held data under random
                                                                   back-pressure and delivery rates
Inverter decision copies unit bench       make test-units          the four copies of each decision register equal in every
                                                                   cycle, results against an own inverse, with stalls
Faults of the release 1.4 logic           signoff faults           a search tie rule, a frozen hold word, a head register that
                                                                   ignores bk_ready and one stuck decision copy must each fail
                                                                   their unit bench
========================================= ======================== ===========================================================

14 Point at infinity and release 1.2
====================================

Release 1.1 added the infinity flag of the interface specification (section
3.2) as a functional ECO on the routed database of release 1.0. Release 1.2
holds the same function in the RTL, the model, the case generator and the
testbench, and implements the block again from synthesis in the frozen
outline.

14.1 Logic
----------

The point port registers bit 7 of beat 0 in infinity_q, on the same enable as
the bucket index, and holds it to the record's end. The record's drop output
to the filter becomes (not in range) or infinity, and DROPS counts a record
that is not in range and not at infinity. No other unit changes. In the
case format the LIMIT race carries the flag in a field of its own, since bit
7 of its bucket field marked the race hold before.

14.2 Release 1.1 as an ECO
--------------------------

In the 1.0 netlist the change touched three gates: the filter's decision
(AO21 to AO31), the drop event (NOR2 to NOR3) and a copy of the decision that
synthesis had made, which the sign-off equivalence check found. The ECO
added seven cells, removed two and moved none, and linked the flag into scan
chain 0, whose length became odd (runs 15 and 16). Its patches, script and
configuration stay at commit 61ba4dd, which rebuilds and signs off release
1.1.

14.3 Release 1.2 layout
-----------------------

Every stage runs again from synthesis of the 1.2 RTL with the floorplan,
grid and clock scripts of release 1.0, the clock script taking options of
the layout tool's own tree builder. What the chip already holds is kept as
follows.

========================= =====================================================
Item                      How release 1.2 keeps it
========================= =====================================================
Outline                   frozen core in flow/settings.tcl, die area goal
Pins                      placed from the committed abstract of release 1.1
                          (views/bucket_engine_1.1.lef), which the sign-off's
                          rebuilt check compares with the new abstract
Mean clk arrival          goal band of 10 ps around release 1.1's 250.9 ps at SS
Static drop, power        goals at 0.90% and 76.1 mW, the figures of release
                          1.1 with 2% for run-to-run noise
Scan                      chains stitched again by location; new chain table
========================= =====================================================

Two flow changes were needed for this (run 18). The scan enable's setup paths
are cut in the flow, since they missed by about 100 ps at the clock gates'
SE pins at 1 GHz, where sign-off times them only in shift mode, and the
repair stalled on them. The tree builder may copy clock gates beside their
registers. Without that, gated groups spread over up to 265 um set the
tree's insertion, and the mean clk arrival came out 15 to 20 ps later than
in release 1.0 in every trial.

15 SRAM clock gating and release 1.3
====================================

In release 1.2 every SRAM clock pin toggled in every cycle, and the typical
SRAM view charges 1.345 pJ on each edge whether the SRAM is enabled or not.
The nine pins took 24.2 mW of the 74.0 mW workload power (run 19), although
each SRAM is accessed in under 2% of the workload's cycles. Release 1.3
gates each SRAM's clock with its own enable. Function, ports, pins, outline
and the specification's limits are those of release 1.2.

15.1 Logic
----------

The wrapper sram_256x128 places a clock gate between clk and the macro's
clock pin. Its enable is the wrapper's enable, which still drives ce_in, so
an access finds the inputs it found before and an idle cycle leaves the
macro and read_data as they were. The wrapper's new input test_enable is
connected to scan_en at all nine instances, as at every other clock gate.
The enables stay combinational from the fill and request selects of
memory_arbiter, because every ce_in of release 1.2 had at least 295 ps of
setup at SS (run 21), against the 45 to 75 ps that a gate clocked ahead of
the macro pin takes.

15.2 Layout
-----------

The clock tree script finds each gate as the driver of its macro's clock
pin, takes its CLK off the clock net before the tree is built, so that the
tree builder neither copies the gate nor builds a tree for it, and afterwards
moves it beside its column level with the macro's clock pin, sizes it to
ICGx8DC and hangs it on the nearest register tree net one or two levels above
the leaves. The gate takes the place, and the tree position, of the SRAM
clock buffer of earlier releases.

15.3 Power
----------

The share of cycles in which each SRAM is enabled was counted on the RTL
workload run (make sram-activity) and is given in the following table with
the predicted clock pin power.

================ ======= ======================
SRAMs            Share   Clock pin power, each
================ ======= ======================
u_bank0_ram0..2  1.69%   0.045 mW
u_bank1_ram0..2  1.48%   0.040 mW
u_bucket_ram0..2 1.07%   0.029 mW
================ ======= ======================

The nine pins then take 0.34 mW in place of 24.22 mW, and the workload power
is predicted at 50.10 mW. The sign-off configuration holds power_mw to this
figure with 2% for run-to-run noise (51.1 mW), and keeps the goals on the
static drop (0.90%) and on the mean clk arrival (240.9 to 260.9 ps).

16 Speed grades and release 1.4
===============================

Release 1.4 adds a 1.2 GHz grade of the engine for the chip variant that
pairs with 9.6 Gb/s HBM3E, whose one-eighth rate is 1.2 GHz. Both grades are
built from one RTL and one set of scripts and drop into the same column
slot: function, memories, pins, outline, floorplan and grid are those of
release 1.3, and the ring and scan clocks stay at 100 MHz. Only inside the
grid does the 1.2 GHz grade differ, with M5 and M6 straps twice as dense
(section 16.3).

16.1 Grades
-----------

The grade setting (make's GRADE, 1000 or 1200) picks the functional
constraints, the build, check and hand-off folders and the sign-off level,
as the following table shows. The 1.2 GHz grade keeps the 1.0 GHz grade's
shares of the period at the point and bucket ports.

=================== =========================== ===============================
Setting             1.0 GHz grade               1.2 GHz grade
=================== =========================== ===============================
Sign-off level      bucket_engine               bucket_engine_1200
Design file         design.json                 design_1200.json
clk period          1000 ps                     833 ps
Point port budget   500 ps (50%)                417 ps (50%)
Bucket port budget  450 ps (45%)                375 ps (45%)
Other clk ports     500 ps                      417 ps
Functional SDC      constraints/func.sdc        constraints/func_1200.sdc
Build folders       build/flow, checks, handoff build/flow_1200, checks_1200,
                                                handoff_1200
M5 strap pitch      5.4 um                      2.7 um
M6 strap pitch      5.4 um                      2.7 um
=================== =========================== ===============================

Both functional files set these figures and read the shared port
constraints (constraints/func_ports.sdc). The shift mode is common to both.
The repair margins and the threshold-voltage mix of the flow are the same
for both grades, since the 1.2 GHz grade closed with them at 11.5% SLVT
(run 29), 11.2% (run 31) and 12.5% (run 36). Both grades build their
clock trees with copies of clock gates. The 1.2 GHz grade was built
without them from run 29 to run 35, since in run 28 the tree builder had
also copied the root buffer and put the mean clk arrival 5 ps over its
band; without them the tree's depth, and with it the arrival, changed with
the placement by up to 35 ps (run 36). The 1.2
GHz level's design file differs from design.json only in the clk period, so
that its bench, netlist simulations, coverage and mutants run at the
grade's clock ratio.

16.2 Logic
----------

Timed at 833 ps, the layout of release 1.3 missed in the classes that the
following table lists (run 25). Built again at 833 ps, the same RTL met
every class, but only with 15.9% SLVT and +16.8 ps of setup, and synthesis
reported the clock out of reach. Each class was therefore fixed at its cause
with no change of cycle behaviour at a unit's ports.

================= ========== ====================================================
Class             1.3 at 833 Fix
================= ========== ====================================================
Window compare    -141.1 ps  the searches of the previous and next chain entry
                             reduce in six-level trees (window_search.vh) in
                             place of a priority chain along the 64 entries
SRAM inputs       -81.9 ps   the point port registers the bank write, its
                             one-hot SRAM select and its field as the beat is
                             taken, so the write data selects leave registers
SRAM gate enables -36.7 ps   the same registered select
Point input       -47.9 ps   data_q loads pt_data in every cycle with no logic in
                             front, and the previous word moves to hold_q in the
                             cycle after a beat
Broadcasts        -48.4 ps   none in the RTL: the rebuilt layouts give +59 ps or
                             more
Inverter decision -43.8 ps   four copies of each decision register, each
                             selecting 96 of the 384 columns
Bucket input      -12.9 ps   the next state of the skid buffer is formed for both
                             values of bk_ready, which then only selects
Quotient copies   -5.1 ps    none: the copies stay four and the repairs drive
                             their source (REL14-5)
================= ========== ====================================================

The new register groups are clocked only when they load: the bank write
select and field, with beat_q, behind a clock gate opened by the beat's
acceptance, and the decision copies behind the inverter's control gate,
which the stall closes. No multicycle path or other exception was added,
and none covers the stall or the broadcasts. The multiplier is unchanged,
so its product latency stays 384/d + 7 cycles.

16.3 Power and drop
-------------------

The workload power of the 1.2 GHz grade was predicted from the sign-off's
power check on the unchanged RTL routed at 833 ps (run 25), 60.93 mW with
the SRAM planning figure at 3.6 mW, plus the registers that the fixes add,
each counted at the power of its neighbours in that run: 57 decision copies
at 1.34 uW, five bank write registers and their gate at about 3 uW each, and
data_q loading in every cycle at up to 0.5 uW more a bit. That gives 61.06 mW. The 1.0 GHz grade was predicted in the same way from
release 1.3 (50.33 mW, run 23) with the same groups at their 1.0 GHz
figures, 50.43 mW, under the 51.1 mW that integration holds.

The static drop of that trial was 0.734% on VSS and 0.698% on VDD, below the
0.817% of release 1.3 although the standard cells drew a fifth more. In both
layouts the worst spot lies at a leaf buffer of the clock tree in the middle
channel, so the drop follows the current near that spot more than the total.
Scaled with the predicted power it is 0.736%, so the 1.2 GHz grade holds
0.75% and gives that share of the 3% to the chip for the 1.2 GHz variant
(REL14-2). The review's estimate of 0.95 to 1.0% scaled release 1.3's drop
with the total power, which the trial did not bear out. The layout built
without gate copies dropped 0.776% (run 29), over that goal, since its tree
draws more current at the root and leaf buffers, and the miss was left
open in that release record.

The cause was read from that layout with make drop-sensitivity, which
solves the grid again with the sign-off's workload power and the resistance
of some layers halved: the rails and their via stacks for M5 straps twice
as dense, and M5, its cuts to M6 and M6 for M6 straps twice as dense. On
its own scale the layout dropped 0.771% on VDD and 0.844% on VSS as built,
0.614% and 0.660% with denser M5, and 0.645% and 0.752% with denser M6.
Denser M5 would take vertical tracks from the middle channel, whose
tightest global-route edges were on M3 and M5, while M6 was used to 22%.
The 1.2 GHz grade therefore has its M6 straps at 2.7 um in place of 5.4 um
(flow/settings.tcl), over the whole core, which keeps the abstract and the
M9 pins. Built so (run 31), it routed with no overflow, M6 at 21.8% of its
fewer tracks, and the sign-off read a drop of 0.624% on VDD and 0.672% on
VSS, under the goal of 0.75%, with the power at 61.23 mW and the mean clk
arrival at 253.6 ps. A second build at a placement density of 0.605 read
0.740% and 260.7 ps, inside both goals but near their edges, so the
run-to-run noise of this grade is larger than the 2% that its goals allow.
The chip is given 0.75% for the 1.2 GHz variant, as planned. The 1.0 GHz grade keeps its grid and was rebuilt to the same DEF.

Both worst spots of run 31 lay at clock leaf buffers on rail segments
between two M5 straps (run 35), so the 1.2 GHz grade now has its M5 straps
at 2.7 um as well (run 36). The router still met the middle channel's
vertical demand, with no overflow after repair and no detailed-routing
violation. Denser M5 alone took the drop of two builds to 0.549% and
0.492%, but their mean clk arrival to 267.5 and 288.3 ps, out of the band:
without gate copies the tree is one or two levels deeper below the gates
whose registers lie far apart, and the depth changes with the placement.
With gate copies as well, the two builds read 0.527% and 0.511% of drop
and 246.8 and 251.1 ps of arrival, at 60.84 and 61.36 mW. The chip is
still given 0.75% a rail for the 1.2 GHz variant, which now holds with
margin for a rebuild.

The two goals of each grade are given in the following table.

======== ====================== ===================== ======================
Grade    Power prediction       Power goal            Drop goal
======== ====================== ===================== ======================
1.0 GHz  50.43 mW               51.1 mW (release 1.3) 0.90% (release 1.1)
1.2 GHz  61.06 mW               62.3 mW               0.75%
======== ====================== ===================== ======================

17 LIMIT in mid-record and release 1.5
======================================

Release 1.5 changes when a new LIMIT takes effect, times the test controls
in shift mode, and is laid out again in both grades. Function otherwise,
memories, pins, outline, floorplan and grid are those of release 1.4.

17.1 Logic
----------

The filter holds a new LIMIT in limit_pending_q until the point port lets
it through. The port's limit_wait is high while pt_ready is up for beat 11
or 12, in the cycle in which a held last beat is about to be released
(neither fill_block nor close_hold), and in the decision cycle after a last
beat. Between the cycle that raises pt_ready for the last beat and the
filter's decision the limit therefore stands, as CE-3 requires, and in
every other cycle it is applied, so a last beat held at the old limit is
decided again from the new one (interface specification, section 5.2). The
offer of beat 11 stands for the rise of pt_ready for beat 12, because that
rise depends on pt_valid, whose input budget would otherwise reach the
limit registers of the filter. All terms come from registers of the port
and of the filter.

17.2 Test-mode timing
---------------------

Mode shift leaves scan_en free, with input delays of 0 to 4 ns on both
clocks, since it reaches scan flops and clock gates of both domains. The
reset pins keep their hold checks there, and their asynchronous bound and
hold cut apply in mode func alone. The flow lifts that hold cut as well, so
that its repairs cover the two paths from the pins into the first flops of
their own synchronizers, which missed hold by up to 37 ps on the release
1.4 layout. In test mode each pin also reaches, through the bypass, the
synchronizer by which the other domain sees that reset, and the sign-off
lists both as reset crossings of mode shift.

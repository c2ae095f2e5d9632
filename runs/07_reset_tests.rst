..
   =============================================================================
   07_reset_tests.rst : reset tests, scan, four-state and model runs
   =============================================================================

=====================================
Run 07: reset tests
=====================================

1 Scope
=======

The block has two resets, rst_n of clk and ring_rst_n of ring_clk, each taken
through a two-flop synchronizer of its own domain. The interface
specification (section 8) gives their effect and their minimum lengths: 8 clk
and 5 ring_clk cycles for rst_n (50 ns at 100 MHz) and 4 ring_clk cycles for
ring_rst_n (40 ns). This run checks the resets at those lengths, and repeats
the scan, four-state, model and workload runs. Unless a line says otherwise,
every run was made in the simulator on commit b92fd36, whose RTL is that of
the RTL freeze. Section 4 gives the later change of the reset windows, whose
runs were made on commit 64b5e27 with the same RTL.

2 Items that existed
====================

Each item below was run as it stands. The following table gives the results.

=========================== =============================== ======== ==========================================
Item                        Run                             Result   Figures
=========================== =============================== ======== ==========================================
Compute reset, top bench    +test=reset_compute             pass     187 records, 265 refusals in reset
Ring reset, top bench       +test=reset_ring                pass     89 records
Both resets, top bench      +test=reset_both                pass     283 records
Sustained workload          +test=workload                  pass     batch_cycles 41,609 (208 L at d = 2)
Counterexample replays      +test=batches, flush, limits    pass     CE-1 to CE-5
Protocol models             make model                      pass     1,311,680 and 383,654 states, 79 s and 47 s
Scan shift, every chain     make scan-sim, scan-sim-bad     pass     8 chains, 0 mismatches; cut chain fails
Four-state after reset      make xcheck, xcheck-bad         pass     RTL and final netlist; stand-in fails
=========================== =============================== ======== ==========================================

The top-bench runs, the models and the two own checks were first run on
commit dfd93da. The three reset runs were run again on deac55a, after the
top bench gained its synchronizer flop model, with the same results. The
scan and four-state checks ran on the final netlist that build/flow held from
the last flow run, as the layout flow was not rerun here. The workload gives
the activity for power when the sign-off power check runs it on the final
netlist, which this run did not do.

The top-bench runs already cover each reset in mid-traffic, the compute
reset in every clk cycle of a LIMIT crossing and in every sixth of a FLUSH
crossing, and the ring reset in each ring cycle of both. They check the first
beat after a compute reset only to the fourth edge, pass a lost ring word in
the four ring cycles after a ring reset, and hold rst_n for five ring edges
rather than 50 ns. They contain no random start state and no reset in the
snapshot crossing.

3 Reset testbench
=================

The reset testbench in tb/reset is a bench of its own, with the top bench's
register codes and limits by include. It holds each reset low for exactly its
minimum length and judges every port cycle by cycle against the windows of
section 8. Each reset edge reaches the logic after a synchronizer delay of two
cycles, or three when the first flop resolved the pin change late, and the
bench reads that decision from the flop model at the falling edge after it. A
compute reset must block both ports from the edge after its delay from the
fall until its delay from the rise, and pt_ready must take a waiting beat at
the edge two after that. A ring word must pass until the delay from the fall
has passed, be lost from then until the delay from the rise, and pass after
it. A compute register request is refused from three ring cycles after the
reset takes effect until one ring cycle after it ends, and answered from three
ring cycles and 3 ns after the rise. Traffic uses stores, exceptions and
drops, whose records follow from the interface rules alone. Batches of real
pairs run only where a reset discards them or where their records are checked
by tag.

The cases are listed in the following table, with their make target
(make test-resets, with make test-resets-bad for the failing cases).

=================== ===========================================================================
Case                Contents
=================== ===========================================================================
first_access        a record waiting through each compute reset, a compute register request in
                    every ring cycle around each reset, the first LIMIT write after each reset
mid_compute         the compute reset at each of 18 cycles of a record, during a batch of 12
                    real pairs with a deferral, and during a flush of 40 records under
                    back-pressure, with ring reads in the slots
mid_ring            the ring reset among points, exceptions and drops, during a batch of real
                    pairs, and during a flush under back-pressure
both                both together, both released together at 50 ns, and each order of overlap,
                    during a flush under back-pressure
command_crossing    the compute reset at each of 100 clk cycles of a LIMIT and of a FLUSH
                    crossing, both resets at every third cycle, the ring reset at each of 11
                    ring cycles; also at a ring period of 10.25 ns
snapshot_crossing   each reset alone and both together at each of 60 clk cycles of the snapshot
                    renewal, with reads around them; also at a ring period of 10.25 ns
late runs           first_access, command_crossing and snapshot_crossing with synchronizer
                    flops that resolve one edge late at random (+sync_seed 1 and 2)
shifted windows     first_access late with seed 2 and every reset window moved one cycle
                    early and one cycle late (+window_shift), which must fail
random_start        both together, compute first and ring first, each from two random start
                    states of the block
=================== ===========================================================================

The results on commit 64b5e27 are given in the following table.

============================= ======== =================================================================
Runs                          Result   Figures
============================= ======== =================================================================
first_access                  pass     first beat at edge 4 after rst_n rises; first compute register
                                       answer 3 ring cycles after it; first ring answer at edge 3
mid_compute, mid_ring, both   pass     20 compute, 4 ring and 4 paired resets, every record exact
command_crossing (2 phases)   pass     the handshake met in 8 of its 8 states
snapshot_crossing (2 phases)  pass     the renewal met in 6 of its 6 states
late runs (6)                 pass     first beat at edge 5 after each late rise; 5 to 305 late
                                       reset edges a run (section 4)
random_start (6)              pass     registers at reset values, then exact records
test-resets-bad               pass     the short reset fails with "LIMIT reads 9 after a compute
                                       reset 9 cycles into its crossing"; both shifted windows fail
============================= ======== =================================================================

The top bench (make test-bench) passes all 11 of its runs with the same RTL
and top bench, run on the parent commit 193ba53.

A sweep of the compute reset below its minimum shows what the design needs
at the 10 ns phase. A command that crosses during the reset comes through
at 25 ns and below, the first LIMIT write after the reset is refused as busy
at 20 and 25 ns, and a snapshot read returns a stale counter at 12 and
16 ns. From 30 ns every check passes (at 30 ns the sweep misses one
handshake state). The ring reset passes every case from 30 ns. The stated
minimums leave two ring_clk cycles of margin for rst_n and one for
ring_rst_n, as the following table shows.

=============== =============== ===================================
Reset           Minimum         Shortest length that passes
=============== =============== ===================================
rst_n           50 ns           30 ns (3 ring_clk cycles)
ring_rst_n      40 ns           30 ns (3 ring_clk cycles)
=============== =============== ===================================

The bench also builds and passes in Verilator, random start included
(+verilator+rand+reset+2 with two seeds), and its failing case fails there
too. The bench of commit 64b5e27 builds there as well, its late runs of
first_access, command_crossing and snapshot_crossing pass, and both shifted
windows fail.

4 Late synchronizer resolution
==============================

With a synchronizer flop that keeps its old value for one more edge when
its input changed between edges, every late run failed on the reset windows
alone. No record, counter, LIMIT or crossing check failed. The following lines
come from first_access with seed 2 on commit b92fd36.

::

   MISMATCH first_access at 1002000 ps: pt_ready 1 while the compute reset is active
   MISMATCH first_access at 1054000 ps: first point beat taken 5 edges after rst_n rose, expected by the fourth
   MISMATCH first_access at ...: ring word 80030002 out while the ring reset is in effect

A fall that resolves late takes effect three cycles after the pin, where the
interface specification stated two for both resets, so pt_ready, bk_valid
and the ring word of that cycle still moved. After a late rise the reset
ends three cycles after rst_n rises, and pt_ready is a register that rises
one cycle later, so the first beat was taken at the fifth edge. The design is
not at fault. Both synchronizers pass each edge of the pin through two plain
flops, and a pin change inside the first flop's setup and hold window can
resolve on either side of an edge in silicon. The synchronized reset gates
pt_ready, bk_valid and the ring outputs and resets the logic behind them in
the same cycle, so no port takes a transfer while that logic is in reset.

The interface specification (Resets) now states two or three cycles for
each edge of both resets, with the reason, and the first point beat at the
fourth or fifth edge after rst_n rises. Its point input section (When
pt_ready is low) lists the cycle after the compute reset ends. The bench
reads the first flop's decision for each pin edge and expects that edge's
exact cycle, which is stronger than the range. The ring window at the rise,
which allowed either outcome in its third cycle, is now exact as well. The
failing cases move every window one cycle early and one cycle late in a
late run, and fail as follows.

::

   MISMATCH first_access at 992000 ps: pt_ready 1 while the compute reset is active
   MISMATCH first_access at 1044000 ps: first point beat taken 5 edges after rst_n rose, expected at edge 4
   MISMATCH first_access at 1064000 ps: first point beat taken 5 edges after rst_n rose, expected at edge 6
   MISMATCH first_access at 2879000 ps: ring word 80030002 out while the ring reset is in effect

The late runs before and after the change are compared in the following
table. Each run now also gives its count of late reset edges and of resets
shortened by a cycle (a late fall with an early rise).

============================ ====================== ======================================
Run                          Commit b92fd36         Commit 64b5e27
============================ ====================== ======================================
first_access_late_1          fail, 3 errors         pass, 5 late edges, 1 shortened
first_access_late_2          fail, 5 errors         pass, 6 late edges, 0 shortened
command_crossing_late_1      fail, 97 errors        pass, 279 late edges, 72 shortened
command_crossing_late_2      fail, 91 errors        pass, 305 late edges, 54 shortened
snapshot_crossing_late_1     fail, 113 errors       pass, 228 late edges, 62 shortened
snapshot_crossing_late_2     fail, 118 errors       pass, 257 late edges, 51 shortened
============================ ====================== ======================================

5 Weaknesses
============

The following points were found and are not covered.

* A read of a snapshot buffer while it is written is a timing hazard that
  zero-delay simulation cannot show. Forcing the snapshot index in a compute
  reset alone, which the design avoids, passed every case.
* From a four-state start, a compute reset and a ring reset that do not
  overlap leave the snapshot index unknown, and STATUS bit 1 reads as set
  for good. Section 8.3 asks only for overlapping resets at power-up, and
  every two-state random start recovers, so the random_start runs use the
  two-state start.
* A compute reset that took effect one cycle early would not be seen at
  the ports, since the bench requires pt_ready and bk_valid to be 0 only
  inside the window. The ring windows and the first beat do catch a shift
  in either direction.
* The ring node's view of the compute reset is still checked as the range
  of section 8.1 (at most three ring cycles), not against the decision of
  its own synchronizer.
* The design specification derives the minimum lengths from two
  synchronizer cycles. A late fall with an early rise shortens a reset by
  one cycle, and the late runs met 240 such resets at the minimum lengths
  without a fault, but the derivation does not count that cycle.
* The integration notes (Resets) still state that each reset takes effect
  two cycles after its pin falls.
* In Verilator the flop model never resolved late (no late reset edge in
  any run, first beat at edge 4), so the late runs there are plain runs. The
  late windows are checked in the simulator alone.
* The clk phase of the ring edges is varied over four values only, and no
  crossing is timed with delays.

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
the RTL freeze.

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
register codes and limits by include. It holds each reset low for exactly
its minimum length and judges every port cycle by cycle against the
windows of section 8. A compute reset must block both ports from the third
clk edge after rst_n falls to the second after it rises, and pt_ready must
take a waiting beat by the fourth. A ring word must pass in the two ring
cycles after ring_rst_n falls, be lost from the third until two cycles after
the rise, and pass from the fourth. A compute register request is refused
from three ring cycles after the reset takes effect until one ring cycle
after it ends, and answered from three ring cycles and 3 ns after the rise.
Traffic uses stores, exceptions and drops, whose records follow from the
interface rules alone. Batches of real pairs run only where a reset
discards them or where their records are checked by tag.

The cases are listed in the following table, with their make target
(make test-resets, with make test-resets-bad for the failing case).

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
random_start        both together, compute first and ring first, each from two random start
                    states of the block
=================== ===========================================================================

The results are given in the following table.

============================= ======== =================================================================
Runs                          Result   Figures
============================= ======== =================================================================
first_access                  pass     first beat at edge 4 after rst_n rises; first compute register
                                       answer 3 ring cycles after it; first ring answer at edge 3
mid_compute, mid_ring, both   pass     20 compute, 4 ring and 4 paired resets, every record exact
command_crossing (2 phases)   pass     the handshake met in 8 of its 8 states
snapshot_crossing (2 phases)  pass     the renewal met in 6 of its 6 states
random_start (6)              pass     registers at reset values, then exact records
late runs (6)                 fail     see section 4
test-resets-bad               pass     the short reset fails with "LIMIT reads 9 after a compute
                                       reset 9 cycles into its crossing"
============================= ======== =================================================================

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
too.

4 Misses
========

With a synchronizer flop that keeps its old value for one more edge when
its input changed between edges, every late run fails on the reset windows
alone. No record, counter, LIMIT or crossing check fails. The following lines
come from first_access with seed 2.

::

   MISMATCH first_access at 1002000 ps: pt_ready 1 while the compute reset is active
   MISMATCH first_access at 1024000 ps: first point beat taken 5 edges after rst_n rose, expected by the fourth
   MISMATCH first_access at ...: ring word ... out while the ring reset is in effect

An asynchronous fall that resolves late takes effect three cycles after it,
where section 8 states two for both resets, so pt_ready, bk_valid and the
ring word of that cycle still move. After a late rise, the reset ends three
cycles after rst_n rises, and pt_ready is a register that rises one cycle
later, so the first beat is taken at the fifth edge. Section 3.3 then has
pt_ready low for no listed reason in the first cycle after the reset ends.
The windows of the bench follow the specification, so the runs stay in as
failing until the specification or the design settles the extra cycle.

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
* The random start runs need the simulator's random start option through
  SIM_RANDOM_START in tools/tools.mk. Until it is set they fail in make
  test-resets, and the results above were taken with the option given to
  make.
* The clk phase of the ring edges is varied over four values only, and no
  crossing is timed with delays.

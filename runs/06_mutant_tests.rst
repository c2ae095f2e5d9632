..
   =============================================================================
   06_mutant_tests.rst : tests for the mutants that survived run 03
   =============================================================================

=========================================
Run 06: tests for the surviving mutants
=========================================

Run 03 left six mutants of the sign-off draw that no run of the top-level
testbench showed. Three are in the ring crossings and depend on the number of
cycles that a synchronizer takes, one is an extra read of the compute bank,
one is in the inverter's step counter, and one inverts the second stage of
the ring reset synchronizer in the snapshot crossing. The design was not
changed. The sign-off figures below come from `signoff run
signoff/bucket_engine.toml --only bench,coverage,mutants` with the default
seed, on commit deac55a (15 min at two cores). The unit bench and read check
results come from commits 5c59341 and f16631e, which change no input of
that run.

Command delivery strobe
-----------------------

A strobe held for as long as the request is seen delivers a FLUSH again
until the acknowledge has gone round, about 30 clk cycles at 100 MHz. A flush
with nothing stored scans the 128 buckets in about 130 cycles, so the second
delivery used to land in the same flush. The flush run of the testbench now
stretches one low phase of ring_clk by 400 ns right behind a FLUSH written
with nothing stored, followed by two points for bucket 102. The FLUSH request
is then still up when the flush ends and the first point is entered, and a
repeated delivery streams that point alone, which the record check fails:

::

   MISMATCH flush at 82731000 ps: record 95 beat 0: got 03f9e14170848d3b,
   expected 5f0dda1620d33b34 (kind 0, bucket 102)

The sign-off draw now catches it in the flush run.

Flush status count and renewal pulse
------------------------------------

With flops that resolve in their first cycle, neither ring mutant can show
at a port. While ring_clk runs at most a quarter of clk, the acknowledge of a
command and every snapshot renewal are launched two to three clk cycles after
a ring edge, and renewals reach the ring side exactly every second ring
cycle. The first renewal after the acknowledge was therefore taken after the
flush reached the compute logic, so one renewal is as good as two, and an
inverted pulse counts the other ring cycle of each pair and reaches zero in
the same cycle. The sign-off bench simulates such flops, so no run of it can
show either mutant.

The synchronizer flop model in tb/cells/metastable keeps its old value for
one more edge, at random, when D changed between two edges. The top-level
file list takes it, where it acts as the plain flop unless +sync_seed is
given. The ring unit bench turns it on in the four handshake synchronizers of
the node for a new section of 400 FLUSH writes, each followed by STATUS reads
in 14 successive ring cycles, half of them with ring_clk at 4.002 ns. Near
that limit a late synchronizer can leave three ring cycles between two
renewals. The section catches the one-renewal count (86 mismatches with
seed 1) and the inverted pulse (3 to 6 mismatches with each of the seeds 1 to
8), and passes on the design with the same seeds:

::

   MISMATCH at 18802.503 ns: STATUS bit 1 reads 0, expected 1

Extra bank read
---------------

The extra read only reloads the capture register, which the next read
overwrites before use, so no port shows it. A checker bound into the sequencer
counts the compute bank reads of each batch, one for each cycle in which the
sequencer moves on from a read request, so a request held through a stall
counts once. It compares them in order with the counts that the model gives
each batch: two for a store, four for an exception, eight for an addition,
and three more for every addition but the first of each chain. The case
generator writes the counts of each run (tests/cases/bench_*_reads.hex).
All 297 batches of the eleven runs match in both simulators, and the checker
fails on the mutant, on a count file with one batch too many and on a missing
file:

::

   %Error: bank_read_check.sv:58: Assertion failed in
   bucket_engine_tb.dut.u_sequencer.u_bank_read_check: bank_read_check:
   batch 1 read its bank 1322 times, the model 181

The checker is in the simulator file list (tb/bucket_engine.f) only. The
sign-off bench runs the testbench at the ports alone, and on netlists where
these names do not exist, so the sign-off draw still counts the mutant as a
survivor.

Step counter and ring reset synchronizer
----------------------------------------

The step counter bit stuck at 0 keeps the count below 4, so the step limit
of 754 is never reached. Every step halves u or v, so a non-zero operand
reaches u = 1 or v = 1 within 2 x 377 steps. Only an operand of 0 meets the
limit, and the exception rule keeps 0 from the inverter. step_count and the
inverter's error output are not connected at the top. The inverter's unit
bench catches the mutant on its step counts.

The inverted second stage makes the snapshot crossing see the ring reset as
its inverse. A compute reset alone then forces the snapshot index and
rewrites buffer zero while the ring side may read it. In two-state
simulation the buffer is rewritten with the values that the next renewal
would have stored, and a read in that window is refused or within the
allowed age. In the four-state simulator the index is never set at power-up,
because both resets together no longer force it, and the testbench fails its
workload, flush and ring runs (flush still busy after 20,000 polls, or the
watchdog). The ring unit bench fails on an unknown response as well. The
sign-off command runs its mutants in two states, where the index starts at a
known value.

Results
-------

The figures before and after are given in the following table.

============================== ============ ============
Figure                         Run 03       Run 06
============================== ============ ============
Mutants, all                   27 of 30     27 of 30
Mutants, control               17 of 20     18 of 20
Lines covered                  99.75%       99.75%
Branches covered               521 of 523   521 of 523
Survivors that no check shows  5            0
============================== ============ ============

The sign-off lines of the run, with the items of the mutant check from its
report, are:

::

   PASS  bench        15 of 15 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  mutants      2 of 2 items passed, 916 s
   all      90 % (at least 85), 27 of 30 caught
   control  90 % (at least 70), 18 of 20 caught

Each mutant of run 03 is listed in the following table with the check that
now fails on it.

========================================= ============================================ ==========
Mutant                                    Check that fails on it                       Sign-off
========================================= ============================================ ==========
ring_command_crossing delivery strobe     flush run, record check; ring unit bench     caught
held while the request is seen
ring_node renewals_left counts one        ring unit bench, flush status section        survives
renewal instead of two
ring_snapshot_crossing renewal pulse      ring unit bench, flush status section        survives
inverted
batch_sequencer extra read of the         bank read check, simulator runs of the       survives
compute bank while waiting                testbench
gcd_inverter step counter bit stuck       inverter unit bench                          survives
sync_cell of the ring reset in the        four-state runs of the testbench, ring       survives
snapshot crossing, second stage inverted  unit bench
========================================= ============================================ ==========

Open and unchecked
------------------

With random resolution turned on in every synchronizer of the ring unit
bench, the design passes the flush checks but fails two nominal figures of
the interface specification. A counter read returns a snapshot more than
four ring cycles old (for example "counter 0e low half is not a value of the
last four ring cycles"), and a reset synchronizer asserts after three edges.
Both figures hold only while every synchronizer resolves in its first cycle.
The section therefore turns the model on in the handshake synchronizers
alone, and the specification was not changed here. Runs of the top-level
testbench with +sync_seed 1 and 2 pass.

The bench, coverage and mutant checks ran, the netlist runs of the sign-off
gatesim check did not. The testbench passes in both simulators (make
test-bench, and the commands of make test-bench-verilator with two build
jobs instead of four), and make test-units and make model-test pass.

..
   =============================================================================
   03_mutants_and_coverage.rst : mutant survivors and coverage of the benches
   =============================================================================

=====================================
Run 03: mutants and coverage
=====================================

The sign-off checks mutants and coverage were run on the RTL at d = 2 with
the eleven runs of the top-level testbench. The first mutant run caught 27
of 30 mutants over all modules and 16 of 20 in control logic, both above
their bars (85% and 70%). One survivor, the second multiplier left idle in
the forward pass (u_sequencer.next_lane_q stuck at 0), gave right results
at half the speed. The testbench now fails a run whose slowest batch exceeds
270 product latencies, and catches it (81,427 cycles against the bound of
54,000).

The figures before and after are given in the following table.

=================== ============ ============
Figure              Before       After
=================== ============ ============
Mutants, all        27 of 30     27 of 30
Mutants, control    16 of 20     17 of 20
Lines covered       --           99.75%
Branches covered    --           99.61%
=================== ============ ============

The six survivors that remain are listed in the following table with the
reason that no run of the top-level testbench shows them. They are open
weaknesses of the testbench, not waived. Run 06 gives each of them a test
that fails on it, and lists the five that still survive the sign-off draw.

=========================================== ================================================
Mutant                                      Why no port shows it
=========================================== ================================================
sync_cell of the ring reset in the          the snapshot index is forced in a compute
snapshot crossing, second stage inverted    reset alone; only a read of a buffer while it
                                            is written breaks, which zero-delay simulation
                                            cannot show
ring_snapshot_crossing renewal pulse        the pulse fires one ring cycle late, and the
inverted                                    snapshot already shows the flush as busy
ring_node renewals_left counts one          one renewal is enough unless a synchronizer
renewal instead of two                      takes an extra cycle
batch_sequencer extra read of the compute   the read data is overwritten before use, and
bank while waiting for a multiplier         the stall does not follow that request
gcd_inverter step counter bit stuck         step_count is not connected at the top, and the
                                            step limit needs an operand of 0, which the
                                            exception rule excludes; the inverter's unit
                                            bench catches it
ring_command_crossing delivery strobe held  a repeated LIMIT stores the same value and a
while the request is seen                   repeated FLUSH only sets a flag that is already
                                            set; the next command waits for the handshake
=========================================== ================================================

The two branches not covered are in batch_sequencer: multiplier 1 busy at
the fourth tick of the join, and the default tick of the issue phase. Both
are unreachable by the schedule. No exclusion is entered, because both bars
pass without one.

..
   =============================================================================
   37_release_1_5.rst : LIMIT in mid-record, shift timing, both grades
   =============================================================================

=====================================================================
Run 37: LIMIT in mid-record, shift-mode timing and port limits
=====================================================================

Three faults were mended together so that both grades are laid out once: a
LIMIT that reached the compute logic during a record was held back past
that record's entry, no mode timed scan_en or the reset pins in test mode,
and the 1.2 GHz grade's port budgets were judged by nothing. The lock now
gives that grade's budgets in ns alone, and was copied in.

1 LIMIT during a record
=======================

The filter applied a pending LIMIT only with mid_record low, which the
point port keeps high from beat 1 until the cycle after the last beat, and
so through the whole hold of a last beat. The new directed bench
tb/unit/limit_hold_tb.sv, written from the interface specification, runs
the failing case (three stores, LIMIT 1, a pair that starts computing, then
a record into bucket 1 with LIMIT 64 written at its beat 0 or during the
hold of its last beat) for a point, a dropped record and a record at
infinity. On commit b254a0c it failed 16 checks:

::

   FAIL valid point, write at beat 0: last beat taken 1452 cycles after the LIMIT response, bound 200
   FAIL valid point, write at beat 0: BATCHES reached 2 before FLUSH, expected 1
   FAIL valid point, write at beat 0: BATCHES reads 3 after FLUSH, expected 2

The point port now gives the filter limit_wait, and the limit is applied
in every cycle without it. Its first form (commit 8a12d16) held the limit
in the cycle that raises pt_ready for a last beat, taken from ready_next
and so from pt_valid. At the 1.2 GHz grade that put pt_valid's 417 ps input
budget in front of the filter's limit registers: the layout's worst setup
path ran from pt_valid to u_filter.limit_q[5] (+24.7 ps in the flow), and
the repairs took the SLVT share to 19.2% (12.5% in release 1.4). Commit
27c14d7 counts the offer of beat 11 as raising pt_ready for the last beat
instead, and takes a held last beat's release from registers of the
filter, which is a superset of the first wait by the cycles that offer
beat 11. With it the flow's SLVT share came to 9.6% at 1.2 GHz and 3.8% at
1.0 GHz.

The bench passes on 27c14d7 in every case, with the last beat taken 4
cycles after the LIMIT response, and fails 16 checks with
tests/faults/limit_waits_for_record.patch, which restores the old rule.
The locked sweeps still reach both sides of the last beat, and at 0.833 ns
they now pass:

============================== =============== ===============
Sweep                          1.0 ns          0.833 ns
============================== =============== ===============
limits, closed / open          9 / 5           4 / 10
infinity, held / taken         9 / 5           3 / 11
limits_1200, closed / open                     11 / 6
infinity_1200, held / taken                    10 / 7
============================== =============== ===============

At 0.833 ns the locked runs had left all 14 points on one side before
(run 28). Every other run of the bench passes at both clocks, and the six
faults of the infinity flag fail the locked infinity run at 0.833 ns.

2 scan_en and the reset pins in shift mode
==========================================

Both SDC files held scan_en by case analysis, and the hold cut from the
reset pins lay in clocks.sdc, which shift mode reads as well. shift.sdc now
leaves scan_en free with input delays of 0 to 4 ns on both clocks, and the
reset pins' max delay and hold cut moved to func_ports.sdc. On the release
1.4 layout of the 1.0 GHz grade shift mode then read:

=========== ============ =========== ==========================================
From        Hold at FF   Hold at SS  Worst endpoint
=========== ============ =========== ==========================================
scan_en     +140.1 ps    +243.2 ps   u_ring_node.out_data[6] SE
rst_n       -22.4 ps     -36.9 ps    u_reset_sync.u_sync.u_first D
ring_rst_n  -17.4 ps     -20.3 ps    u_ring_reset_sync.u_sync.u_first D
=========== ============ =========== ==========================================

Only those two paths missed. The flow lifts the reset pins' hold cut
(flow/open.tcl, and in flow/cts.tcl after the SDC is read again), so its
hold repairs cover them. The crossings check then found two crossings of
shift mode that no entry named: each reset pin reaches, through the bypass,
the synchronizer through which the other domain sees that reset. Both are
listed as reset crossings of mode shift (commit de80a42).

3 Port budgets of the 1.2 GHz grade
===================================

The lock's limits of the 1.2 GHz grade give the pt_* and bk_* budgets in ns
alone (0.417 and 0.375 ns). With them copied in, the sdc check judges every
input and output delay of the level, and the four pending rows and the
stand-in make port-budgets were removed.

4 Layouts
=========

Both grades were built from synthesis at commit 27c14d7 (make final gds,
then make handoff), in the frozen outline and with the settings of release
1.4. The 1.0 GHz grade's synthesis gave 71,269 cells (71,339 in release
1.4). Each layout routed with no detailed-routing violation, and every own
check of make signoff-level passed on both (handoff-check, measure,
path-classes, sram-inputs, sram-gates, scan-sim, xcheck, checks-bad,
handoff-check-bad, hold-buffers, and test-race-1200 at 1.2 GHz).

5 Sign-off
==========

The whole sign-off of each level ran on those layouts, one after the
other:

::

   signoff run signoff/bucket_engine.toml --record -j 8 --out build/signoff/bucket_engine
   signoff run signoff/bucket_engine_1200.toml --record -j 8 --out build/signoff/bucket_engine_1200

The first run of the 1.0 GHz level was stopped after its crossings check
failed on the two reset crossings of shift mode (section 2), and was run
again with them listed. Its last lines:

::

   PASS  crossings    11 of 11 items passed, 321 s
   PASS  sdc          21 of 21 items passed, 2181 s
   PASS  ir           2 of 2 items passed, 3737 s
   PASS  drc          3 of 3 items passed, 4577 s
   PASS  gatesim      24 of 24 items passed, 4603 s
   PASS  mutants      2 of 2 items passed, 5018 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       14 of 14 items passed, 498 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bucket_engine: 30 passed; not applicable: frozen, antenna, levels, record

The mutant draw of that run left two survivors in the new release term of
the LIMIT wait (mutants 19 and 109). The LIMIT hold bench gained a sweep
of the LIMIT write across the release of a held last beat, which fails
with mutant 19, while its cases that write during the hold fail with
mutant 109. Both mutants are faults of both levels from commit d69c1cd,
and the faults check of the 1.0 GHz level then passed 16 of 16
(`--only faults`, build/signoff-faults-1000).

The run of the 1.2 GHz level:

::

   PASS  bench        16 of 16 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  sdc          21 of 21 items passed, 2883 s
   PASS  gatesim      24 of 24 items passed, 5325 s
   PASS  mutants      2 of 2 items passed, 5764 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       14 of 14 items passed, 455 s
   SIGNOFF PASS bucket_engine_1200: 30 passed; not applicable: frozen, antenna, levels, record

It is the first SIGNOFF PASS of the 1.2 GHz level: its bench, coverage,
mutant and netlist runs pass at 0.833 ns, and its sdc check judges every
port. Its faults check with the two new faults then passed 16 of 16
(`--only faults`, build/signoff-faults-1200). The figures of both levels
against release 1.4 (runs 27 and 36) are given in the following table
(SLVT share, hold buffers and path classes by make measure, make
hold-buffers and make path-classes).

========================== ========== ========== ========== ==========
Figure                     1.0 GHz    1.0 GHz    1.2 GHz    1.2 GHz
                           run 27     run 37     run 36     run 37
========================== ========== ========== ========== ==========
Setup at SS                +33.7 ps   +25.8 ps   +33.6 ps   +15.8 ps
Hold at FF                 +7.4 ps    +6.9 ps    +5.9 ps    +5.1 ps
Workload power             49.49 mW   49.54 mW   60.84 mW   60.55 mW
Leakage                    1.60 mW    1.62 mW    2.24 mW    2.06 mW
Static drop, worse rail    0.69%      0.60%      0.53%      0.48%
Mean clk arrival at SS     254.9 ps   241.6 ps   246.8 ps   260.0 ps
Skew at port registers, SS 6.6 ps     16.8 ps    8.8 ps     20.5 ps
SLVT share                 3.6%       3.8%       12.5%      9.6%
Hold buffers               1,887      2,154      1,759      2,115
Synthesized cells          71,339     71,269     74,947     75,083
Placed cells               82,176     82,463     87,363     87,619
Stall setup / hold         +248.5 ps  +259.7 ps  +161.0 ps  +112.2 ps
                           +95.6 ps   +136.2 ps  +112.0 ps  +110.0 ps
========================== ========== ========== ========== ==========

The worst setup path of the 1.0 GHz grade is now the 32-bit DROPS counter
(drop_count_q[0] to [31]), and that of the 1.2 GHz grade lies in the
inverter's operand slices. Both mean clk arrivals lie inside their goal
band but within a picosecond of its edges, 0.7 ps over 240.9 ps at 1.0 GHz
and 0.9 ps under 260.9 ps at 1.2 GHz; run 36 saw about 4 ps between two
builds of one commit, so a rebuild can leave the band. The arrivals were
not traced further.

6 Not run
=========

A fresh clone of commit f49c923 with an empty build folder rebuilt both
grades with make final gds to the same netlists and DEFs (DEF sha256
fa99434a at 1.0 GHz and 1a1ec618 at 1.2 GHz). The release bars (`signoff
run ... --release`) and a sign-off of that clone were not run. CI passed at
commit d69c1cd in a fresh clone with an empty build folder and HOME, in 36
minutes, beside the sign-off of the 1.2 GHz level.

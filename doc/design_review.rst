..
   =============================================================================
   design_review.rst : findings of the plan reviews and their cover
   =============================================================================

=====================
Design review record
=====================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the plan and the
requirements alone. Each finding is listed in the following table with its
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Rows ECO1-1 to ECO1-3 name make targets of release 1.1,
which are run at its commit (61ba4dd) and left the tree in release 1.2. Rows
REL14-1 to REL14-5 come from the review of the 1.2 GHz grade (plan section
16), made with the requirements, the plan, both limits files and the
repository at release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - With halving and subtraction counted as separate steps, random
       products take 749 to 830 steps, so a bound of 754 fails on almost
       every batch.
     - high
     - A step halves, or subtracts and halves, with the coefficient update
       (x1 - x2) / 2 mod p. Every step halves u v, so 754 bounds it.
     - Inverter unit bench (make test-unit-gcd_inverter) over 10,000 random
       operands and the corner values 1, 2, 3, p - 1, R mod p, R^2 mod p and
       2^376, checking the inverse and the exact step count (482 to 575).
   * - DR-2
     - A second full batch filled at the full input rate waits behind the
       first and ends 406 L after its last point, against 270 L.
     - high
     - The point that would close a batch is held at its last beat until
       the other bank has finished. batch_cycles counts from that beat.
     - Bench run workload, back-to-back full batches at the full input
       rate (batch_cycles 41,609, 208 L), and the locked goal on it. Every
       run fails on a batch over 270 L.
   * - DR-3
     - Bucket 5 holds S, (S, -S) is an exception in batch N while point D
       waits in batch N+1, and a point Q stored directly after the
       exception is overwritten when D is turned into a store.
     - high
     - A point is stored directly only if its bucket is empty and has no
       entry in either batch. Pair or store is decided at the forward pass.
       An exception clears the flag after its sum is read.
     - Bench run exceptions with both sequences, and both Murphi models
       (make model).
   * - DR-4
     - With bk_ready low in cycle t the registered stall freezes staging
       only from t+1, so the next beat overwrites the one not yet taken.
     - high
     - Two-beat skid buffer on the ungated clock, emptied by bk_ready alone.
       The stall rises with one slot left.
     - Bench run backpressure: bk_ready dropped at each of the 12 beat
       positions, random back-pressure, stores that stall the compute while
       records leave. Pipeline Murphi model.
   * - DR-5
     - A response must leave one ring cycle after its request, but a
       snapshot handshake takes two to three ring cycles, and a write during
       a compute reset had no outcome.
     - medium
     - The snapshot crosses continuously and a read returns a value at most
       six ring cycles old (four when every synchronizer settles in one
       cycle). A response carries a status, and compute registers are
       refused during a compute reset.
     - Ring unit bench (make test-unit-ring_node) and the bench runs ring,
       reset_compute, reset_ring and reset_both.
   * - DR-6
     - With synchronous-reset synchronizers, pt_ready and bk_valid stay
       high for up to three cycles after rst_n falls, and beats are lost.
     - medium
     - The synchronized reset gates pt_ready, bk_valid and the ring
       responses directly. (Assertion is synchronized too, see SR-4.)
     - Bench runs reset_compute, reset_ring and reset_both, with resets at
       every cycle of a record and of a crossing and a check that no
       transfer completes in reset.
   * - DR-7
     - The inverter's sign must select 1,536 bits across 400 um in the
       cycle of the subtraction, about 1,040 ps at SS.
     - medium
     - The decision is registered at mid-height and applied in a third
       cycle. The adder-subtractor gets a third, select stage.
     - Routed timing at SS and FF in the sign-off slack check, and the bench
       run batches.
   * - DR-8
     - Deferred points take bank slots, so random buckets give 40 to 58
       pairs a batch, and a figure over full batches only was empty.
     - medium
     - The figure covers every batch that closes on a point, and the
       workload includes full batches. The average batch size is stated.
     - Bench run workload, with a full-batch phase and a random-bucket
       phase, checking sums and counters against the model.
   * - DR-9
     - The locked cell limit of 100,000 lets synthesis reach 150,000 cells,
       three times the planned size.
     - medium
     - None. The limit is a ceiling against a runaway netlist. The size
       target is met by DIGIT_BITS and reported from the project's count.
     - Runs 01 and 02 in runs/: 87,278 cells at d = 4 in the first
       synthesis, 72,288 at d = 2 in the flow.
   * - SR-1
     - A point sent right after a flush command is paired with the old
       window's sum, and a steady source keeps the flush from ending.
     - high
     - pt_ready falls at the next record boundary after the flush arrives
       and stays low until the scan of all 128 buckets has ended and the
       last bucket beat has been taken. STATUS shows flush busy.
     - Bench run flush, with window 2's first point sent at once after the
       FLUSH is answered. Message Murphi model.
   * - SR-2
     - Lowering LIMIT while deferred entries are copied closes a batch in
       mid-copy, and its bank is reused over uncopied entries.
     - high
     - The limit is latched at a batch's first entry. No batch closes while
       the copy runs. Entries past the limit are deferred.
     - Bench run limits (limit 64, buckets 0 to 31 with two points each,
       then LIMIT = 8 during the copy), and its LIMIT race sweep. Message
       Murphi model.
   * - SR-3
     - A second ring command in the next ring cycle is answered done while
       the first is still crossing, and is lost.
     - medium
     - Status "refused, busy" while a command crosses. The user retries.
     - Ring unit bench and the bench runs flush and ring.
   * - SR-4
     - An asynchronously asserted reset drops bk_valid or pt_ready between
       clock edges, inside a running neighbour's setup window.
     - medium
     - Assertion is synchronized too, by two flops without asynchronous
       clear, and the port gating uses their output. The minimum reset
       length includes these cycles.
     - Bench run reset_both, asserting each reset at five phases of a clk
       cycle and checking that pt_ready, bk_valid and ring_out_valid change
       only at rising edges. Sign-off crossings check of the reset scheme.
   * - ECO1-1
     - The release 1.1 ECO keeps placement and the clock tree, but the flag
       register is an added clock sink and the replaced gates are removed
       start cells, so the frozen check fails on clock_tree and placement.
     - high
     - Only the flag register and the two replaced gates are listed under
       frozen.except, each with its reason. Every other start cell keeps its
       place, and the tree gains exactly one sink.
     - The ECO's whole sign-off run (run 16), whose frozen check passed
       with 7 cells added, 2 removed, 0 resized, 0 moved and 17 nets
       rerouted against the bounds of 12, 2, 0 and 20.
   * - ECO1-2
     - Linking the flag into a chain of 1,814 flops makes it 1,815 and flips
       its inversion (QN-only scan flops), so a scan shift on the 1.0 chain
       summary fails on about half the bits. A link into chain 7 would put
       a clk flop on the ring_clk chain.
     - medium
     - The flag goes into the nearest of chains 0 to 6 (chain 0). The ECO
       writes its own chain summary, which the scan shift simulation and
       the integration notes use.
     - make scan-sim through all eight chains of the ECO netlist (0
       mismatches), make eco1-scan-sim-bad (chain 0 fails on 959 of 1,879
       bits with the 1.0 summary, the other chains pass), and the floorplan
       and scan check on the ECO layout (make eco1-check-floorplan, run 15).
   * - ECO1-3
     - The 1.0 drops run sends records with bits 63:7 of beat 0 set and
       expects their sums back, so a 1.1 testbench on the 1.0 cases fails,
       and regenerating the cases in place breaks the 1.0 testbench.
     - medium
     - The patched generator writes tests/cases/eco1, sets only bits 63:8 as
       reserved and adds the infinity run. The 1.0 cases stay as committed.
     - make ci runs the 1.0 testbench on the 1.0 RTL (signoff-ci) and the
       1.1 testbench on the patched RTL (eco1-ci), and make eco1-bench-on-1.0
       requires the infinity run to fail on the 1.0 RTL at its first record
       at infinity (DROPS reads 1, expected 0).
   * - REL12-1
     - The integration notes gave the chip 74.6 mW a copy and a static drop
       of 0.88%, which leaves the chip 2.12% of the 3% a rail. A rebuild
       whose drop comes out at 0.95% still passes the block's 3% limit, so
       the sum of the levels exceeds 3%.
     - high
     - Goals in the sign-off configuration hold the drop at 0.90% and the
       workload power at 76.1 mW (the 1.1 figures with 2% for run-to-run
       noise). The integration notes state these bounds and the 1.2 figures.
     - Whole sign-off run of release 1.2 with both goals (run 19); the
       integration notes, section 11, and the revision table of the
       interface specification.
   * - REL12-2
     - The rebuilt clock tree moves the mean clk arrival that the chip's tree
       is balanced against, and every clock arc of the timing views with it.
       The restitched chains change the chain table and the parity that
       test patterns use.
     - high
     - A goal band keeps clock_latency_ns within 10 ps of release 1.1's
       250.9 ps. Pins are placed from the committed abstract of release 1.1,
       and the sign-off's rebuilt check compares the new abstract with it.
       The integration notes give the new chain table and say that patterns
       are generated again.
     - Whole sign-off run with the band, the rebuilt check and the goals
       (run 19); make handoff-check on the 1.2 views; make scan-sim on the
       new chains.
   * - REL12-3
     - The sign-off draw of mutants takes each expression's own text and
       drew none in the flag logic, so an edit that weakens the infinity
       run's checks would pass every check.
     - high
     - The six hand-made mutants of the flag are faults of the sign-off
       configuration, each a patch in tests/faults that must fail the
       infinity run. Stuck at 0 stands for release 1.0.
     - Sign-off faults check, 6 of 6 caught (whole sign-off run, run 19).
   * - REL12-4
     - The case format marked the LIMIT race hold with bit 7 of the first
       operand, which is now the infinity flag. The testbench stripped it
       and the generator's race did not pass the flag to its model copies,
       so a record at infinity in a race would be added by the RTL and
       discarded by the model.
     - medium
     - The race operation carries the hold and infinity flags in a field of
       their own, and the generator passes the flag to both model copies.
     - Bench run infinity, with 14 race delays of LIMIT 1 around a record at
       infinity and two races during a deferral copy. With the flag
       stripped in a copy of the testbench, the run fails at the first such
       race (930 mismatches, the first a wrong record beat after script line
       1033). Model test test_infinity_limit_race.
   * - REL13-1
     - The +528 ps quoted for the SRAM enables was the read class
       sram_west, from the macros to the capture registers, and no record
       gave the slack at ce_in. A gate clocked about 35 ps ahead of the
       macro pin needs 60 to 90 ps of enable setup at SS against 50 ps at
       ce_in, so its enable must arrive 45 to 75 ps earlier than ce_in's,
       where the block's worst path has +37.7 ps.
     - high
     - The slack at every SRAM input of release 1.2 was read before the RTL
       change. Every ce_in had at least 295.6 ps at SS, so the enables stay
       combinational and each gate is fed near the leaves. make path-classes
       has classes ending at the SRAM inputs and at the gates' enables.
     - Run 21 (release 1.2: ce_in +295.6 ps setup at SS, +24.2 ps hold at
       FF). Release 1.3 layout (run 22): sram_inputs +85.1 ps setup at SS and
       +18.8 ps hold at FF, sram_gate_enable +130.3 ps and +79.2 ps, in both
       modes; whole sign-off run (run 23).
   * - REL13-2
     - Without a test enable input on the wrapper the gate's SE is a
       constant. Tied to 0 it leaves the SRAMs unclocked in scan shift, tied
       to 1 it defeats the gating.
     - medium
     - The wrapper has a test_enable input, connected to scan_en at all nine
       instances.
     - SRAM clock gate unit bench in shift and capture (make test-units);
       faults sram_gate_test_enable_low, sram_gate_enable_high and
       sram_gate_ungated of the sign-off configuration, each caught by that
       bench (9 of 9 faults, run 23); make scan-sim and make xcheck on the
       1.3 netlist; make sram-gates traces every SE to scan_en.
   * - REL13-3
     - CI's flow stops at placement, before the clock tree script moves,
       sizes and feeds the gates. A script that hangs an SRAM pin on a tree
       net past its gate, or two bucket SRAMs (which share one enable) on
       one gate, would pass every check but the power goal. Comparing net
       names would reject a correct layout, since repairs buffer the SRAM
       inputs.
     - medium
     - A structural check (make sram-gates) requires one gate per SRAM
       driving that clock pin alone through buffers at most, and traces the
       gate's enable and ce_in through buffers and inverter pairs to one
       driver. It runs on the placed layout in CI and on the final one in
       make signoff.
     - make sram-gates on the placed and final 1.3 layouts (9 SRAMs behind 9
       gates); make sram-gates-bad, in which a clock pin moved past its gate
       and two SRAMs on one gate each fail (runs 22 and 24).
   * - REL14-1
     - The first entry of the limits that matches binds each key. An entry
       for the bucket port that gave only shares of the period left its
       budgets to the trailing entry for every port, at 417 ps, so an SDC at
       the planned 375 ps would fail the sdc check and 417 ps would take
       bk_in from about -13 to -55 ps.
     - high
     - The limits of the 1.2 GHz grade give pt_* 0.417 ns and bk_* 0.375 ns
       ahead of the entry for every port, in ns alone.
       constraints/func_1200.sdc sets 417 ps west and 375 ps east.
     - Sdc check of the 1.2 GHz level, which judges every port budget of
       both modes against these limits (run 37).
   * - REL14-2
     - The drop of release 1.3 (0.82%) fell only 0.04% when the SRAM gates
       removed 23.9 mW, so it comes from the standard cells of the middle
       channel. Scaled by 1.2 it would reach 0.95 to 1.0%, over the 0.90%
       given to the chip, with no remedy planned.
     - high
     - The drop is predicted with the power from a routed trial at 833 ps
       (0.736%), and the 1.2 GHz grade's goal of 0.75% is the share given
       to the chip for that variant. When the layout without gate copies
       missed it, the 1.2 GHz grade's M6 straps were made twice as dense
       over the whole core, chosen over denser M5 by make drop-sensitivity
       and the vertical tracks of the middle channel; the abstract and the
       M9 pins are unchanged. Since a second build came near the goal, its
       M5 straps were then made twice as dense too, with clock gate copies
       to hold the clock arrival.
     - Power and IR checks on the trial of the unchanged RTL at 833 ps
       (0.734%, run 25) and on the first 1.4 layout (0.735%, run 28). The
       layout built without gate copies (run 29) dropped 0.776%, over the
       goal, at a clock leaf buffer. With the denser M6 straps the whole
       sign-off reads 0.672% on VSS and 0.624% on VDD and passes the goal
       (run 31), but a second build read 0.740%. With denser M5 straps and
       gate copies as well the whole sign-off reads 0.527% on VDD and
       0.457% on VSS, and a second build 0.511% (run 36); the chip is given
       0.75%.
   * - REL14-3
     - A prediction from the 1.3 groups scaled by the clock, with 2%,
       leaves about 1.2 mW for the sizing, SLVT, tree, hold buffers and the
       registers that the fixes add, and 1,150 write-data flops clocked in
       every cycle would take about that alone. The 1.0 GHz grade rebuilt
       from the same RTL has 0.77 mW left under 51.1 mW.
     - medium
     - The 1.2 GHz prediction is taken by group from the trial at 833 ps,
       plus each added register group counted cell by cell (61.06 mW), and
       every added group is clocked only when it loads. No write-data
       registers were added. The 1.0 GHz prediction (50.43 mW) stays under
       51.1 mW.
     - Whole sign-off power of both grades: 49.49 mW against 50.43 mW
       predicted (run 27) and 61.07 mW against 61.06 mW (run 29).
   * - REL14-4
     - The sign-off's bench, netlist simulations, coverage and mutants take
       the clocks of the design file, where clk is 1.0 ns, so the 1.2 GHz
       level would check its function at a 10:1 clock ratio and never
       exercise the ring crossings at 12:1.
     - medium
     - The level has a design file of its own with clk at 0.833 ns. The
       runs limits and infinity also run with their sweep scaled to 12:1,
       as an extra bench and in make test-race-1200.
     - Bench item of the 1.2 GHz level: all twelve locked runs pass at
       0.833 ns, the sweeps of limits and infinity with 4 and 3 of their 14
       points on the near side of the LIMIT write, and the scaled runs with
       11 and 10 of 17; the level's netlist simulations, coverage and
       mutant draws run at the same clock (run 37).
   * - REL14-5
     - Each quotient copy's input is formed in the same cycle from the
       accumulator's low digit, so more copies cannot take a stage. They
       would load that net and move the farthest copy away, which worsens
       a class projected at -5 ps.
     - medium
     - The quotient copies stay four, and the repairs drive their source
       net. More copies would serve the operand digit broadcasts only, and
       the layouts did not call for them.
     - make path-classes at SS: quotient_mul0 and mul1 from +0.4 and -5.1
       ps on the 1.3 layout at 833 ps to +110.6 and +121.1 ps on the 1.2
       GHz layout; broadcast_mul0 and mul1 from -26.9 and -48.4 to +73.3 and
       +89.3 ps (runs 25 and 29).

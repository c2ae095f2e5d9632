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
run that covers it.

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
     - Inverter unit bench over 10,000 random operands and the corner
       values 1, 2, 3, p - 1, R mod p, R^2 mod p and 2^376, checking the
       inverse and the exact step count.
   * - DR-2
     - A second full batch filled at the full input rate waits behind the
       first and ends 406 L after its last point, against 270 L.
     - high
     - The point that would close a batch is held at its last beat until
       the other bank has finished. batch_cycles counts from that beat.
     - Workload run with back-to-back full batches at the full input rate,
       printing batch_cycles, and the locked goal on it.
   * - DR-3
     - Bucket 5 holds S, (S, -S) is an exception in batch N while point D
       waits in batch N+1, and a point Q stored directly after the
       exception is overwritten when D is turned into a store.
     - high
     - A point is stored directly only if its bucket is empty and has no
       entry in either batch. Pair or store is decided at the forward pass.
       An exception clears the flag after its sum is read.
     - Bench run of exceptions with both sequences, and both protocol
       models.
   * - DR-4
     - With bk_ready low in cycle t the registered stall freezes staging
       only from t+1, so the next beat overwrites the one not yet taken.
     - high
     - Two-beat skid buffer on the ungated clock, emptied by bk_ready alone.
       The stall rises with one slot left.
     - Bench run dropping bk_ready at each of the 12 beat positions, random
       back-pressure, and a memory-port stall in the same cycle as an output
       beat. Pipeline protocol model.
   * - DR-5
     - A response must leave one ring cycle after its request, but a
       snapshot handshake takes two to three ring cycles, and a write during
       a compute reset had no outcome.
     - medium
     - The snapshot crosses continuously and a read returns a value at most
       four ring cycles old. A response carries a status, and compute
       registers are refused during a compute reset.
     - Ring unit bench and the bench's ring run: reads in the first ring
       cycle after each reset, a write during a compute reset, back-to-back
       LIMIT and FLUSH writes.
   * - DR-6
     - With synchronous-reset synchronizers, pt_ready and bk_valid stay
       high for up to three cycles after rst_n falls, and beats are lost.
     - medium
     - The synchronized reset gates pt_ready, bk_valid and the ring
       responses directly. (Assertion is synchronized too, see SR-4.)
     - Bench reset run asserting each reset at every cycle of a record and
       of a crossing, with an assertion that no transfer completes in reset.
   * - DR-7
     - The inverter's sign must select 1,536 bits across 400 um in the
       cycle of the subtraction, about 1,040 ps at SS.
     - medium
     - The decision is registered at mid-height and applied in a third
       cycle. The adder-subtractor gets a third, select stage.
     - Placed timing at SS through the decision nets, and the isolated
       full-batch run.
   * - DR-8
     - Deferred points take bank slots, so random buckets give 40 to 58
       pairs a batch, and a figure over full batches only was empty.
     - medium
     - The figure covers every batch that closes on a point, and the
       workload includes full batches. The average batch size is stated.
     - Workload run with a full-batch phase and a random-bucket phase,
       checking sums and deferral counts against the model.
   * - DR-9
     - The locked cell limit of 100,000 lets synthesis reach 150,000 cells,
       three times the planned size.
     - medium
     - None. The limit is a ceiling against a runaway netlist. The size
       target is met by DIGIT_BITS and reported from the project's count.
     - Cell count at the first synthesis and after sizing, in runs/.
   * - SR-1
     - A point sent right after a flush command is paired with the old
       window's sum, and a steady source keeps the flush from ending.
     - high
     - pt_ready falls at the next record boundary after the flush arrives
       and stays low until the last bucket beat. STATUS shows flush busy.
     - Bench flush run with points of the next window sent at once.
       Message protocol model.
   * - SR-2
     - Lowering LIMIT while deferred entries are copied closes a batch in
       mid-copy, and its bank is reused over uncopied entries.
     - high
     - The limit is latched at a batch's first entry. No batch closes while
       the copy runs. Entries past the limit are deferred.
     - Bench limit run (limit 64, buckets 0 to 31 with two points each,
       then LIMIT = 8). Message protocol model.
   * - SR-3
     - A second ring command in the next ring cycle is answered done while
       the first is still crossing, and is lost.
     - medium
     - Status "refused, busy" while a command crosses. The user retries.
     - Ring unit bench and the bench's ring run.
   * - SR-4
     - An asynchronously asserted reset drops bk_valid or pt_ready between
       clock edges, inside a running neighbour's setup window.
     - medium
     - Assertion is synchronized too, by two flops without asynchronous
       clear, and the port gating uses their output. The minimum reset
       length includes these cycles.
     - Bench reset run. Sign-off crossings check of the reset scheme.

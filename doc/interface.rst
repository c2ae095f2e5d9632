..
   =============================================================================
   interface.rst : ports, records, ring frames and registers
   =============================================================================

=======================================
bucket_engine interface specification
=======================================

1 Overview
==========

The bucket engine adds points of the BLS12-377 G1 curve into 128 buckets. A
point arrives on the west port tagged with a local bucket index. The first
point into an empty bucket is stored. Every later point is paired with the
bucket's sum, and the pairs of one batch share one field inversion. Sums leave
on the east port when a window flush is requested from the register ring.
Every coordinate crosses the ports in Montgomery form (x R mod p, R = 2^384)
and is fully reduced.

This document gives what is seen at the ports and in the registers. It is
written so that a testbench can check the block from it without looking
inside.

2 Ports
=======

The ports are listed in the following table. All inputs are sampled and all
outputs are launched on the rising edge of the clock named.

============== ===== ===== ========== ======= =====================================
Port           Dir   Width Clock      Edge    Function
============== ===== ===== ========== ======= =====================================
clk            in    1     --         west    compute clock, 1.0 or 1.2 GHz by grade
rst_n          in    1     async      west    compute reset, active low
pt_valid       in    1     clk        west    point beat valid
pt_ready       out   1     clk        west    point beat accepted when both high
pt_data        in    64    clk        west    point beat
bk_valid       out   1     clk        east    bucket beat valid
bk_ready       in    1     clk        east    bucket beat taken when both high
bk_data        out   64    clk        east    bucket beat
ring_clk       in    1     --         north   ring clock, 100 MHz, asynchronous
ring_rst_n     in    1     async      north   ring reset, active low
ring_in_valid  in    1     ring_clk   north   ring word valid
ring_in_data   in    32    ring_clk   north   ring word
ring_out_valid out   1     ring_clk   south   ring word valid
ring_out_data  out   32    ring_clk   south   ring word
test_mode      in    1     static     north   test mode, 0 in operation
scan_en        in    1     clk        north   scan shift enable, 0 in operation
scan_in        in    8     clk        north   scan chain inputs (chain 7 on ring_clk)
scan_out       out   8     clk        south   scan chain outputs (chain 7 on ring_clk)
============== ===== ===== ========== ======= =====================================

The engine comes in two speed grades of one function, pins and outline,
which differ only in the compute clock and the timing of the ports on it,
as the following table shows. Port times count from the mean arrival of clk
at the registers and give the share of the period that lies outside the
block.

============ ========== ======================= ========================
Grade        clk        pt_valid, pt_data,      bk_ready, bk_valid,
                        pt_ready                bk_data
============ ========== ======================= ========================
1.0 GHz      1.000 ns   500 ps each way (50%)   450 ps each way (45%)
1.2 GHz      0.833 ns   417 ps each way (50%)   375 ps each way (45%)
============ ========== ======================= ========================

The clock ring_clk must run at most a quarter of the frequency of clk.
test_mode and scan_en must be 0 in operation. scan_in is ignored and scan_out
is undefined while scan_en is 0.

3 Point input
=============

3.1 Handshake
-------------

A beat moves in every rising edge of clk at which pt_valid and pt_ready are
both 1. The source may raise pt_valid at any time and must hold pt_data while
pt_valid is 1 and pt_ready is 0. It may also lower pt_valid again before its
beat has moved. The engine may lower pt_ready before any beat, inside a record
too. pt_ready does not depend combinationally on pt_valid.

3.2 Point record
----------------

A point record has 13 beats, as the following table shows. Each coordinate is
six 64-bit words, least significant first.

===== ================================================================
Beat  Contents
===== ================================================================
0     bits 6:0 bucket index, bit 7 infinity flag, bits 63:8 reserved
      (ignored, send 0)
1-6   x, words 0 to 5
7-12  y, words 0 to 5
===== ================================================================

A record with the infinity flag set carries the point at infinity. It is
taken like any other record, at the same rate and under the same rules for
pt_ready, and is then discarded. It changes no bucket, batch, deferral or
counter and takes no decision of the collision filter. It is not counted in
DROPS, even when its x or y is not below p.

Coordinates below p are not checked against the curve equation, and every pair
is added by the affine formulas. A record with the flag clear whose x or y is
not below p is dropped after its last beat and counted in DROPS. No reduced
result could be formed from it. Apart from the hold of its last beat (section
3.3), a dropped record or a record at infinity leaves no other trace.

Release 1.0 has no infinity flag. It ignores bits 63:7 of beat 0, so a
record with bit 7 set is added into its bucket as an ordinary point (x, y).
The point at infinity cannot be encoded there, and any (x, y) sent in its
place corrupts the bucket.

3.3 When pt_ready is low
------------------------

pt_ready is 0 in the following cases, and 1 otherwise.

* The compute reset is active, as seen through its synchronizer, or it ended
  in the previous clk cycle (section 8.1).
* The record is in its last beat, the open batch needs one more entry to
  close (its pairs at the limit less one, or 63 entries), and the other bank
  is still computing or copying its deferred entries. The last beat is taken
  once that bank has finished, so that a batch always starts computing at the
  last beat of its last point.
* A batch is starting. At every batch start the entries of the starting
  batch are scanned, two clk cycles for each entry and four more for each
  deferred one, and the deferred entries are copied into the open bank,
  where they pass the collision filter ahead of new points. The scan runs
  also when no entry is deferred. For a batch of n entries, k of them
  deferred, that closes on a point and starts at once, pt_ready is 0 until
  5 + 2n + 4k clk cycles after the point's last beat.
* A flush is pending. pt_ready falls at the next record boundary after the
  flush command reaches the compute logic and stays 0 until the scan of all
  128 buckets has ended and the last bucket beat has been taken (section 6).
* The fill path is still writing the previous point into its memories. This
  lasts at most four cycles after a last beat.

These rules apply to every record, including one that is dropped or at
infinity, although such a record takes no entry.

4 Bucket output
===============

4.1 Handshake
-------------

A beat moves in every rising edge of clk at which bk_valid and bk_ready are
both 1. While bk_valid is 1 and bk_ready is 0, bk_valid and bk_data hold. The
sink may hold bk_ready low for any time. bk_valid does not depend
combinationally on bk_ready.

4.2 Bucket record
-----------------

A bucket record has 12 beats, x words 0 to 5 then y words 0 to 5, least
significant first. Every coordinate is below 2^377, so the top seven bits of
each carry a tag, as the following table shows.

================== ==========================================================
Bits               Contents
================== ==========================================================
x bits 376:0       x coordinate in Montgomery form
x bits 383:377     bucket index
y bits 376:0       y coordinate in Montgomery form
y bits 383:377     record kind
================== ==========================================================

The record kinds are listed in the following table.

===== ====================== ================================================
Kind  Name                   Meaning
===== ====================== ================================================
0     bucket sum             a stored sum, streamed by a flush
1     exception bucket sum   the stored sum of a pair with equal x
2     exception point        the point of that pair
===== ====================== ================================================

5 Buckets and batches
=====================

5.1 Collision filter
--------------------

Each bucket has a stored flag, and each bank has an in-batch flag for each
bucket. One bank is open and fills with entries. The other computes. When a
point has arrived, the filter takes one of three decisions, in this order.

1. Deferred, if its bucket has an entry in the open batch, or if the open
   batch already holds as many pairs as its batch limit. The point is written
   into the open bank as a deferred entry, and DEFERRALS is incremented.
   A deferred entry that is deferred again during a copy counts again.
2. Stored, if its bucket is empty and has no entry in either batch. The point
   becomes the bucket's sum at once. It takes no bank entry.
3. Otherwise it is a pair entry of the open batch. It counts toward the batch
   limit and sets the bucket's in-batch flag for the open bank.

The filter decides when the last beat of the record is taken, from the flags
at that moment. A dropped record and a record at infinity take no decision.

A pair entry whose bucket is found empty when the forward pass of its batch
reaches it becomes a store instead. This happens when an exception of the
previous batch emptied the bucket (section 5.4). Whether an entry is a pair
or a store is decided from the stored flag at that moment only.

5.2 Batch closing
-----------------

The open batch closes at the first of the following, checked in every
cycle.

* Its pair entries reach the batch limit.
* Its bank holds 64 entries, pairs and deferred entries together.
* A flush is pending, the batch holds at least one entry, and no point is in
  mid-record.

A closed batch starts computing only when the other bank has finished
computing and copying. The limit in force for a batch is the value of LIMIT
when the batch takes its first entry, so that a write of LIMIT takes effect
from the next batch that starts filling. A LIMIT write reaches the compute
logic while its crossing is busy (section 7.2) and takes effect there within
two clk cycles, also in mid-record and while a last beat is held. It waits
only while pt_ready is 1 for beat 11 or 12 of a record, in the clk cycle
before pt_ready rises again for a held last beat, and in the cycle after the
last beat is taken. The hold of a
last beat is therefore decided with the same value that the record's entry
will be counted against, and a last beat held at the old limit is decided
again from the new one. At the start of the computation the batch's deferred
entries are copied into the other bank, which becomes the open bank, and they
pass the filter again in their order of arrival, ahead of new points. A batch
does not close while the copy runs. When the copy ends the close conditions
are checked once. If the copy itself closes the batch, no bank is open, and
pt_ready stays 0 until the computing batch has completed and the closed batch
has started with its own copy.

The batches that a point stream forms follow from the stream alone, with one
exception. When an exception of the computing batch empties a bucket, a new
point for that bucket is stored directly if it arrives after that batch has
completed, and enters the open batch as a pair entry (later a store) if it
arrives before. The sums are the same either way.

Deferred entries take bank slots, so random bucket indices give batches of
about 49 pairs on average at the limit of 64.

5.3 Batch computation
---------------------

A batch runs a forward pass of prefix products over the x-differences of its
pairs (x2 - x1, the new point minus the bucket's sum), one shared inversion,
and a backward pass that recovers each inverse. It then forms lambda, x3 and
y3 for each pair and writes the sums back into the bucket memory. Every
batch, also one of 64 pairs, finishes within 270 product latencies (384/d +
8 cycles each, d the multiplier digit width) of its start, which for a batch
that closes on a point is the last beat of that point. The cycles in which
bk_ready holds a bucket beat are added to this bound. The batch is then
complete and BATCHES is incremented. Every batch that closed with an
entry counts, even if all its pairs became stores or exceptions.

5.4 Exceptions
--------------

A pair whose x-difference is zero (the point equals the bucket's sum or its
negative) cannot be added in affine form. It leaves on the bucket port as two
records, the exception bucket sum and then the exception point, and the
bucket becomes empty. EXCEPTIONS is incremented once for the pair. Exception
records of a batch leave in entry order, during its forward pass.

5.5 Order where requests meet
-----------------------------

Several requests can meet on one bucket or resource. Their outcomes are given
in the following table.

============================================= ================================================
Case                                          Outcome
============================================= ================================================
Point into a bucket with an entry in the      Deferred to the next batch. Sums do not depend
open batch                                    on the order of additions.
Point into a bucket with an entry in the      Pair entry of the open batch. It becomes a store
computing batch                               if that entry's exception empties the bucket.
First-point store against a write-back of     Cannot happen. A store needs a bucket with no
the same bucket                               entry in either batch.
Deferral copy against new points              The copy goes first. New points wait with
                                              pt_ready low.
Exception records against a flush stream      A flush streams only after every batch has
                                              completed, so exception records come first.
Flush written mid-record                      The record completes and is entered. pt_ready
                                              then stays low until the flush has ended.
Flush reaching the compute logic as beat 0    If beat 0 is taken in the first clk cycle after
of a record is taken                          the flush reaches the compute logic, the open
                                              batch closes without that record. The record
                                              waits with pt_ready low through that batch's
                                              start and copy, then completes and joins the
                                              next batch of the same flush.
Flush written mid-batch                       Every batch, deferred entries included, runs to
                                              completion, and then the buckets stream out.
LIMIT written mid-batch                       No batch that holds an entry changes. The new
                                              limit applies from the next batch to fill.
LIMIT written mid-record                      The record's entry and the hold of its last beat
                                              both use the new limit when it has taken effect
                                              before the last beat is offered (section 5.2).
Compute reset mid-record or mid-batch         Everything in the compute logic is lost
                                              (section 8). The record is not entered.
Point at infinity into a bucket with an entry Discarded, not deferred. DEFERRALS does not
in the open batch                             change.
Point at infinity as the record that would    Its last beat is held as for any record
close the open batch                          (section 3.3), then taken and discarded. It
                                              takes no entry, and the batch stays open.
Point at infinity during the deferral copy    The copy goes first, and the record's beats
                                              wait with pt_ready low. The record is then
                                              discarded and meets no copied entry.
Flush written while a point at infinity is    The record completes and is discarded, not
mid-record                                    entered. pt_ready then stays low until the
                                              flush has ended.
Compute reset while a point at infinity is    The partial record is lost like any other
mid-record                                    (section 8.1). The first beat after the reset
                                              is beat 0 of a new record.
Two ring commands in successive ring cycles   The second is refused as busy while the first
                                              is still crossing, and must be sent again.
============================================= ================================================

6 Window flush
==============

A flush drains every batch and then streams every stored bucket out, in
ascending bucket index, as records of kind 0, and leaves every bucket empty.
Buckets that are empty send nothing, but the scan spends one clk cycle on
each of them, so the flush ends only when the scan has passed all 128
buckets. pt_ready is 0 from the record boundary after the command arrives
until the scan has ended and the last bucket beat has been taken. STATUS bit
1 is set from the accepted FLUSH write until then, and the source starts the
next window once it has read it clear. A flush with nothing stored ends
without output. A compute reset cancels the flush and clears bit 1. After a
ring reset alone the bit again shows whether a flush runs.

7 Register ring
===============

7.1 Ring word
-------------

The ring carries one 32-bit word per ring_clk cycle from node to node, with
one register stage in each node. The fields of a word are given in the
following table.

======= ========== ===================================================
Bits    Field      Meaning
======= ========== ===================================================
31      response   0 request, 1 response
30:25   hop        hops left to the addressed node
24      write      1 write, 0 read
23:22   status     in a response: outcome (table below); 0 in a request
21:16   address    register address
15:0    data       write data, or read data in a response
======= ========== ===================================================

A request with hop 0 is addressed to this node. It is replaced by its response
in the same slot, so the response leaves in the ring cycle after the request
arrives, with the hop, write and address fields unchanged. A request with a
non-zero hop passes with its hop decremented by one. Responses pass unchanged,
and so does an invalid slot (ring_in_valid 0). The outcomes are listed in the
following table.

======= ================== ===============================================
Status  Name               Meaning
======= ================== ===============================================
0       done               the read or write was carried out
1       refused, reset     the compute logic is in reset (compute registers)
2       refused, busy      an earlier command is still crossing, or a flush
                           is already running (FLUSH); send it again later
3       refused, invalid   unknown address, a write to a read-only
                           register, a read of FLUSH, or a value out of
                           range
======= ================== ===============================================

A write response returns the written data. A refused response returns data 0.
When several refusals apply, an unknown address or wrong access (3) comes
first, then the compute reset (1), then a value out of range (3), then busy
(2). A LIMIT write is in range when its whole 16-bit data field is 1 to 64.
A FLUSH write with bit 0 clear is done and has no effect, even while a
command crosses or a flush runs.

7.2 Registers
-------------

The registers are listed in the following table. The compute registers are
all but STATUS and DIGITS. A counter read returns a snapshot of the compute
logic that is at most six ring cycles old. A snapshot takes up to two ring
cycles to reach the ring side and is replaced two ring cycles after it
arrives, and a late synchronizer of the handshake (section 8) can add one
ring cycle to each, as run 06 saw with three ring cycles between renewals.

======= =============== ====== ======== =================================================
Address Name            Access Reset    Function
======= =============== ====== ======== =================================================
0x00    LIMIT           RW     64       batch limit, 1 to 64, bits 6:0
0x01    FLUSH           W      --       writing 1 in bit 0 starts a window flush
0x02    STATUS          R      --       bit 0 compute reset active, bit 1 flush busy,
                                        bit 2 command crossing
0x03    DIGITS          R      d        multiplier digit width
0x08    BATCHES_LO      R      0        batches completed, bits 15:0
0x09    BATCHES_HI      R      0        bits 31:16 of the last low half read
0x0A    DEFERRALS_LO    R      0        deferral decisions, bits 15:0
0x0B    DEFERRALS_HI    R      0        bits 31:16 of the last low half read
0x0C    EXCEPTIONS_LO   R      0        pairs that left as exceptions, bits 15:0
0x0D    EXCEPTIONS_HI   R      0        bits 31:16 of the last low half read
0x0E    DROPS_LO        R      0        records dropped out of range, bits 15:0
0x0F    DROPS_HI        R      0        bits 31:16 of the last low half read
======= =============== ====== ======== =================================================

A read of a low half also takes the high half of the same counter from the
same snapshot into a holding register, which any high half read returns. Read
the low half first. A read of LIMIT returns the value that will apply to the
next batch to fill, taken from the snapshot, so a read in the first six
ring cycles after a write may return the old value. A write to LIMIT or FLUSH
crosses into the compute clock by a request and acknowledge handshake. After
an accepted write the crossing is busy for the next five ring cycles, or up
to seven when synchronizers resolve late (section 8). In these cycles
STATUS bit 2 reads 1, and LIMIT writes and FLUSH writes with bit 0 set are
refused as busy. DROPS and DEFERRALS count a record at the clk edge after
the one that takes its last beat. Counters wrap at 2^32. A record at infinity
changes none of the four counters (section 3.2), and DROPS does not count it
even when its x or y is not below p.

8 Resets
========

Each reset is asserted and released synchronously to its own clock, through a
two-flop synchronizer, so that no output changes between clock edges. A pin
edge that meets the first flop within its setup and hold window can resolve
one clock edge later, which adds one cycle to the delays below. During that
cycle the logic behind the ports is not yet in reset after a fall, or still in
reset after a rise. In test mode the synchronizers are bypassed. rst_n then
reaches the port gating directly, so pt_ready and bk_valid fall as soon as
rst_n falls, between clk edges. ring_out_valid is registered and changes
only at ring_clk edges.

8.1 Compute reset
-----------------

rst_n must stay low for at least 8 clk cycles and at least 5 ring_clk cycles,
with both clocks running. While the reset is active, pt_ready and bk_valid are
0. The reset takes effect two or three clk cycles after rst_n falls and ends
two or three clk cycles after it rises. It empties every bucket and both
banks, sets LIMIT to 64, clears the counters, cancels a flush, drops the
bucket beats not yet taken and a point record in progress, and cancels a ring
command still crossing (its response already said done). The first beat after
the reset is beat 0 of a new record. pt_ready rises one clk cycle after the
reset ends, so a waiting beat is taken at the fourth or fifth rising edge of
clk after rst_n rises. The ring node sees the reset through a synchronizer in
ring_clk, so from at most three ring cycles after the reset takes effect until
at most three ring cycles after it ends, it refuses the compute registers
(status 1) and STATUS bit 0 reads 1. A command answered done in the ring
cycles before the reset is seen can still be cancelled by it. The ring keeps
running, and the counter holding register is cleared.

8.2 Ring reset
--------------

ring_rst_n must stay low for at least 4 ring_clk cycles with ring_clk running.
The words that arrive at the first two ring_clk edges after ring_rst_n falls
still pass, and from the third edge on they are lost. After ring_rst_n rises,
the words of the first two edges are lost, and from the third edge on they
pass. A late synchronizer adds one edge to each. While the reset is in effect,
ring_out_valid is 0. The compute logic is not affected. A command whose
response had already left is carried out once. The counter holding register is
cleared.

8.3 Both resets
---------------

Both resets together, or overlapping in any order, leave the block as after
power-up. Every register named in section 7 reads its reset value once both
resets have ended and STATUS bit 0 reads 0.

9 Revisions
===========

The releases of the block are listed in the following table.

======= ======================================================================
Release Change
======= ======================================================================
1.0     first release
1.1     bit 7 of beat 0 flags a point at infinity (section 3.2). The counter
        snapshot age is corrected to six ring cycles, with no change of logic,
        and this bound holds for release 1.0 as well (section 7.2).
1.2     no change of function, ports or pins. The block is implemented again
        from the RTL of release 1.1, so the layout, the timing and parasitic
        views and the scan chains are new (integration notes, section 11).
        The sign-off holds the static drop at 0.90% a rail and the workload
        power at 76.1 mW, which leaves the chip 2.10% of the drop (integration
        notes, section 5).
1.3     no change of function, ports or pins. Each SRAM's clock is gated by its
        own enable, which takes the workload power from 74.0 mW to about
        50 mW. In scan shift the SRAMs are clocked in every cycle, as before.
        The layout, the timing and parasitic views and the scan chains are new
        (integration notes, section 12).
1.4     no change of function, ports or pins. A 1.2 GHz grade is added beside
        the 1.0 GHz grade, with the port times of section 2. Cycle counts at
        the ports are those of release 1.3 in both grades. Both layouts, their
        timing and parasitic views and their scan chains are new (integration
        notes, section 13).
1.5     a LIMIT write that reaches the compute logic in mid-record takes
        effect there at once, also while a last beat is held (section 5.2).
        Release 1.4 held it until the record had been decided, so such a
        last beat waited for the computing batch. Sections 3, 5 to 8 state
        the flush end, the batch start scan, the crossing, reset and
        counter timing more exactly, with no other change of function. Both
        layouts, their views and their scan chains are new (integration
        notes, section 14).
======= ======================================================================

..
   =============================================================================
   05_whole_signoff.rst : whole sign-off runs on the routed block
   =============================================================================

===============================
Run 05: whole sign-off
===============================

The first whole sign-off run on the routed layout of run 04 (started on
commit 2e8e6e2, figures recorded with --record in runs/signoff.csv) passed
27 checks and failed one:

::

   FAIL  crossings    1 of 2 items passed, 148 s
           fail unlisted/func: 370 crossings with no [[crossing]] entry:
           ring_rst_n (asynchronous) to u_ring_reset_sync.u_sync.u_first (ring_clk),
           rst_n (asynchronous) to u_reset_sync.u_sync.u_first (clk), ...
   SIGNOFF FAIL bucket_engine (not signed off): 27 passed; failed: crossings

The design had the schemes that the check accepts, but the configuration
listed none of them. The two reset pins, the synchronized resets seen by the
other domain, the command and snapshot handshakes, the held command payload
and the snapshot buffers are now listed with their reasons. The crossings
check alone then passed 8 of 8 items.

The main figures of the first run are given in the following table.

====================== ==================
Figure                 Value
====================== ==================
Setup, SS              +34.0 ps
Hold, FF               +12.0 ps
Clock skew             28.8 ps
Clock slew             38.3 ps
IR drop                0.95% (6.0 mV)
Power, SS, workload    73.9 mW
DRC                    0 (45,450 stock)
batch_latencies        208.0
Synthesized cells      73,021
====================== ==================

The second whole run, on commit 39c5c3f with the crossings listed and the
same layout, passed every check, and its figures matched the record:

::

   PASS  crossings    8 of 8 items passed, 157 s
   PASS  slack        36 of 36 items passed, 571 s
   PASS  gatesim      22 of 22 items passed, 1355 s
   PASS  ir           2 of 2 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 1461 s
   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bucket_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The project's own checks (make handoff, measure, scan-sim, xcheck and their
failing cases) passed on the same layout.

A third run, `make signoff` in a fresh clone of commit 992aa09, rebuilt every
stage from synthesis to GDS and ended in SIGNOFF PASS (28 checks passed; lock
not applicable there, since the clone had no locked copy beside it), with
the record check matching runs/signoff.csv, and the own checks passed.

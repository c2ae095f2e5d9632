--- a/tb/bucket_engine_tb.sv
+++ b/tb/bucket_engine_tb.sv
@@ -120,8 +120,8 @@
         string script_path;
         string record_path;
 
-        script_path = {"tests/cases/bench_", test_name, ".hex"};
-        record_path = {"tests/cases/bench_", test_name, "_records.hex"};
+        script_path = {"tests/cases/eco1/bench_", test_name, ".hex"};
+        record_path = {"tests/cases/eco1/bench_", test_name, "_records.hex"};
         for (int i = 0; i < SCRIPT_DEPTH; i++)
             script[i] = '0;
         $readmemh(script_path, script);
@@ -248,14 +248,16 @@
             if (compute_blocked)
                 fail("bucket beat taken while the compute logic is in reset");
             else if (record_cursor >= record_total)
-                fail($sformatf("unexpected bucket beat %h after the %0d expected records", bk_data, record_total));
+                fail($sformatf("unexpected bucket beat %h after the %0d expected records%s",
+                               bk_data, record_total, infinity_note(-1)));
             else begin
                 want = expected[record_cursor][64 * record_beat +: 64];
                 beats_checked = beats_checked + 1;
                 if (bk_data !== want)
-                    fail($sformatf("record %0d beat %0d: got %h, expected %h (kind %0d, bucket %0d)",
+                    fail($sformatf("record %0d beat %0d: got %h, expected %h (kind %0d, bucket %0d)%s",
                                    record_cursor, record_beat, bk_data, want,
-                                   expected[record_cursor][767:761], expected[record_cursor][383:377]));
+                                   expected[record_cursor][767:761], expected[record_cursor][383:377],
+                                   infinity_note(integer'(expected[record_cursor][383:377]))));
                 record_beat = record_beat + 1;
                 if (record_beat == 12) begin
                     record_beat = 0;
@@ -634,8 +636,8 @@
     integer    source_index = 0;
     real       last_point_ns = 0.0;
 
-    task automatic source_load(input [7:0] bucket, input bit reserved_ones, input [383:0] x, input [383:0] y);
-        source_beats[0] = reserved_ones ? {57'h1FFFFFFFFFFFFFF, bucket[6:0]} : {56'd0, bucket};
+    task automatic source_load(input [7:0] flags_bucket, input bit reserved_ones, input [383:0] x, input [383:0] y);
+        source_beats[0] = {reserved_ones ? 56'hFFFFFFFFFFFFFF : 56'd0, flags_bucket};
         for (int i = 0; i < 6; i++) begin
             source_beats[1 + i] = x[64 * i +: 64];
             source_beats[7 + i] = y[64 * i +: 64];
@@ -872,19 +874,58 @@
     reg [31:0]  op_p3;
     reg [383:0] op_x;
     reg [383:0] op_y;
+    integer     op_line = 0;
     bit         background_reset = 1'b0;
 
+    // -------------------------------------------------------------------------
+    // Records at infinity
+    // -------------------------------------------------------------------------
+
+    // A check that fails after a record at infinity names the last one taken,
+    // for the bucket of a failing record where it had one. A record split by
+    // a flush is counted once its rest has been sent.
+    integer infinity_line_pending = 0;
+    integer infinity_last_line = 0;
+    integer infinity_last_bucket = 0;
+    integer infinity_line [0:127];
+
+    initial
+        for (int i = 0; i < 128; i++)
+            infinity_line[i] = 0;
+
+    task automatic infinity_taken();
+        if (infinity_line_pending != 0 && source_next == 13) begin
+            infinity_last_line = infinity_line_pending;
+            infinity_last_bucket = integer'(source_beats[0][6:0]);
+            infinity_line[infinity_last_bucket] = infinity_line_pending;
+            infinity_line_pending = 0;
+        end
+    endtask
+
+    function automatic string infinity_note(input integer bucket);
+        if (bucket >= 0 && infinity_line[bucket] != 0)
+            return $sformatf(", after the record at infinity for bucket %0d at script line %0d",
+                             bucket, infinity_line[bucket]);
+        if (infinity_last_line != 0)
+            return $sformatf(", after the record at infinity for bucket %0d at script line %0d",
+                             infinity_last_bucket, infinity_last_line);
+        return "";
+    endfunction
+
     task automatic do_point();
         bit aborted;
         source_load(op_p1, op_p2[15], op_x, op_y);
         source_run(integer'(op_p2[7:0]), integer'(op_p3), 1'b0, aborted);
         if (aborted)
             fail("point record cut by an unplanned reset");
+        infinity_line_pending = (op_p1 & POINT_INFINITY) != 0 ? op_line : 0;
+        infinity_taken();
     endtask
 
     task automatic do_rest();
         bit aborted;
         source_run(0, 0, 1'b0, aborted);
+        infinity_taken();
     endtask
 
     task automatic do_limit();
@@ -928,7 +969,8 @@
             end
         end
         if (record_cursor < integer'(op_p3))
-            fail($sformatf("flush ended with %0d records out, expected %0d", record_cursor, op_p3));
+            fail($sformatf("flush ended with %0d records out, expected %0d%s", record_cursor, op_p3,
+                           infinity_note(-1)));
     endtask
 
     task automatic do_wait_batches();
@@ -944,12 +986,12 @@
             still = data == last ? still + 1 : 0;
             last = data;
             if (still == BATCH_POLLS) begin
-                fail($sformatf("BATCHES stays at %0d, expected %0d", data, op_p3));
+                fail($sformatf("BATCHES stays at %0d, expected %0d%s", data, op_p3, infinity_note(-1)));
                 break;
             end
         end
         if (data != op_p3[15:0])
-            fail($sformatf("BATCHES reads %0d, expected %0d", data, op_p3));
+            fail($sformatf("BATCHES reads %0d, expected %0d%s", data, op_p3, infinity_note(-1)));
     endtask
 
     task automatic check_counter(input [5:0] address, input [31:0] value, input string name);
@@ -958,7 +1000,7 @@
         ring_read(address, low);
         ring_read(address + 6'd1, high);
         if ({high, low} != value)
-            fail($sformatf("%s reads %0d, expected %0d", name, {high, low}, value));
+            fail($sformatf("%s reads %0d, expected %0d%s", name, {high, low}, value, infinity_note(-1)));
     endtask
 
     task automatic read_counter(input [5:0] address, output [31:0] value);
@@ -991,10 +1033,10 @@
             else if (got == op_y[127:0])
                 $display("counters as with the write arriving early: BATCHES %0d, DEFERRALS %0d", got[31:0], got[63:32]);
             else
-                fail($sformatf("BATCHES %0d, DEFERRALS %0d, EXCEPTIONS %0d, DROPS %0d match neither %0d %0d %0d %0d nor %0d %0d %0d %0d",
+                fail($sformatf("BATCHES %0d, DEFERRALS %0d, EXCEPTIONS %0d, DROPS %0d match neither %0d %0d %0d %0d nor %0d %0d %0d %0d%s",
                                got[31:0], got[63:32], got[95:64], got[127:96],
                                op_x[31:0], op_x[63:32], op_x[95:64], op_x[127:96],
-                               op_y[31:0], op_y[63:32], op_y[95:64], op_y[127:96]));
+                               op_y[31:0], op_y[63:32], op_y[95:64], op_y[127:96], infinity_note(-1)));
         end
     endtask
 
@@ -1086,6 +1128,8 @@
                 source_run(0, 0, 1'b1, aborted);
             end
         join
+        infinity_line_pending = (op_p1 & POINT_INFINITY) != 0 ? op_line : 0;
+        infinity_taken();
     endtask
 
     task automatic do_reset_crossing();
@@ -1439,6 +1483,7 @@
         op_p3 = script[index][799:768];
         op_x = script[index][767:384];
         op_y = script[index][383:0];
+        op_line = index + 2;
         if (verbose)
             $display("%0t ps: line %0d operation %0d (%0d %0d %0d), record %0d", $time, index + 2,
                      op_code, op_p1, op_p2, op_p3, record_cursor);
@@ -1547,7 +1592,7 @@
             waited = waited + 1;
         end
         if (record_cursor < record_total)
-            fail($sformatf("only %0d of %0d records arrived", record_cursor, record_total));
+            fail($sformatf("only %0d of %0d records arrived%s", record_cursor, record_total, infinity_note(-1)));
         repeat (TAIL_CYCLES) @(posedge clk);
         ring_idle(4);
         if (record_beat != 0)
--- a/tb/bucket_engine_tb_defs.svh
+++ b/tb/bucket_engine_tb_defs.svh
@@ -46,6 +46,9 @@
 localparam integer PAIR_LIMIT_LIMIT = 3;
 localparam integer PAIR_FLUSH_FLUSH = 4;
 
+// Point flag: bit 7 of beat 0, the point at infinity
+localparam [7:0] POINT_INFINITY = 8'h80;
+
 // FLUSH flag: the next operation starts while the command still crosses
 localparam [7:0] FLUSH_NO_WAIT = 8'h01;
 
@@ -105,7 +108,7 @@
 
 localparam integer REPORT_LIMIT      = 20;
 localparam integer LONG_RESET_CYCLES = 10;
-localparam integer SNAPSHOT_AGE      = 5;
+localparam integer SNAPSHOT_AGE      = 7;
 localparam integer WRITE_TRIES       = 4000;
 localparam integer CROSSING_POLLS    = 50;
 localparam integer BATCH_POLLS       = 3000;
@@ -114,9 +117,9 @@
 localparam integer TAIL_CYCLES       = 1000;
 localparam integer REPEAT_PAIRS      = 200;
 
-// A counter poll answers at most this late: four ring cycles of snapshot age,
+// A counter poll answers at most this late: six ring cycles of snapshot age,
 // two of ring latency, one between polls and one of margin.
-localparam real POLL_LAG_NS = 8.0 * RING_PERIOD_NS;
+localparam real POLL_LAG_NS = 10.0 * RING_PERIOD_NS;
 
 // A batch completes within 270 product latencies of 384/d + 8 cycles
 localparam integer BATCH_LIMIT_CYCLES = 270 * (FIELD_BITS / DIGIT_BITS + 8);
--- a/tb/bank_read_check.sv
+++ b/tb/bank_read_check.sv
@@ -31,7 +31,7 @@
     // Expected counts: the first word is the number of batches
     initial begin
         void'($value$plusargs("test=%s", test_name));
-        path = {"tests/cases/bench_", test_name, "_reads.hex"};
+        path = {"tests/cases/eco1/bench_", test_name, "_reads.hex"};
         for (int i = 0; i <= BATCH_DEPTH; i++)
             expected[i] = 32'hFFFFFFFF;
         $readmemh(path, expected);

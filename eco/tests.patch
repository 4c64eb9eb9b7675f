--- a/tests/sim/bist_top.sv
+++ b/tests/sim/bist_top.sv
@@ -9,6 +9,7 @@
   localparam logic [11:0] IRQ_ENABLE = 12'h00C;
   localparam logic [11:0] BIST_CTRL = 12'h040;
   localparam logic [11:0] BIST_STATUS = 12'h044;
+  localparam logic [11:0] BIST_MEMORIES = 12'h060;
   localparam int SLICES = 8;
   localparam int BIST_RESULT = 9;
   localparam int MARCH_CYCLES = 10240;
@@ -173,6 +174,24 @@
     $display("bist: ports open %s at %s", when, now());
   endtask
 
+  // every slice's BIST_MEMORIES; a read that meets the closing sweep ends with apb_slverr and is repeated
+  task automatic read_memories(output logic [31:0] memories [SLICES], input string when);
+    logic error;
+
+    for (int slice = 0; slice < SLICES; slice++) begin
+      int reads;
+
+      reads = 0;
+      do begin
+        read_register(BIST_MEMORIES + 12'(slice * 4), memories[slice], error);
+        reads++;
+        if (error && reads >= 64) begin
+          fail($sformatf("slice %0d BIST_MEMORIES ended with apb_slverr %0d times %s", slice, reads, when));
+        end
+      end while (error);
+    end
+  endtask
+
   // core_busy reaches the APB domain through a synchronizer, a few pclk cycles after the ports open
   task automatic wait_idle(string when);
     logic [31:0] value;
@@ -197,10 +216,11 @@
     int          expected_memory;
     logic [7:0]  expected_fail;
     logic [13:0] expected_bits;
-    logic [31:0] march_result [SLICES];
-    int          march_reads [SLICES];
-    logic        in_march;
-    realtime     last_march_read;
+    logic [31:0] status_at_done;
+    logic [31:0] memories_at_done [SLICES];
+    logic [31:0] memories_reopened [SLICES];
+    realtime     done_read;
+    realtime     reopened_read;
 
     if (!$value$plusargs("timeout_us=%d", timeout_us)) begin
       timeout_us = 40;
@@ -260,65 +280,72 @@
     end
     $display("bist: ports closed at %s", now());
 
-    // The reset at the end of a run returns every slice register to its reset value, BIST_RESULT
-    // included, so each slice's BIST_RESULT is read all through the March. Its fail bits only
-    // gather within a run, and the reads are joined by OR, so a read that meets the reset adds nothing.
-    // BIST_STATUS answers with apb_slverr while the closing sweep runs, and is read again.
-    march_result = '{default: '0};
-    march_reads = '{default: 0};
-    in_march = 1'b1;
-    do begin
-      if (in_march) begin
-        for (int slice = 0; slice < SLICES && in_march; slice++) begin
-          read_register(slice_register(slice, BIST_RESULT), value, error);
-          if (error) begin
-            in_march = 1'b0;
-          end else begin
-            march_result[slice] |= value;
-            march_reads[slice]++;
-            last_march_read = $realtime;
-          end
-        end
-      end else begin
-        #1000;
+    // results after the run
+    // BIST_STATUS and BIST_MEMORIES answer with apb_slverr while the closing sweep runs, and are read again
+    while (apb_irq !== 1'b1) begin
+      @(posedge pclk);
+      if ($realtime - started > timeout_us * 1000.0) begin
+        fail($sformatf("no apb_irq within %0d us of the start", timeout_us));
       end
+    end
+    $display("bist: done interrupt at %s, %0.2f us after the start", now(), ($realtime - started) / 1000.0);
+    if ($realtime - started < MARCH_CYCLES * CLK_PERIOD) begin
+      fail($sformatf("done interrupt after %0.2f us, shorter than the %0d cycles of March C-",
+                     ($realtime - started) / 1000.0, MARCH_CYCLES));
+    end
+    do begin
       read_register(BIST_STATUS, value, error);
-      in_march &= !error && value[0] !== 1'b1;
       if ($realtime - started > timeout_us * 1000.0) begin
         fail($sformatf("BIST_STATUS %h without done after %0d us", value, timeout_us));
       end
     end while (error || value[0] !== 1'b1);
     $display("bist: BIST_STATUS %h, done, read at %s, %0.2f us after the start", value, now(),
              ($realtime - started) / 1000.0);
-    if ($realtime - started < MARCH_CYCLES * CLK_PERIOD) begin
-      fail($sformatf("done after %0.2f us, shorter than the %0d cycles of March C-", ($realtime - started) / 1000.0,
-                     MARCH_CYCLES));
-    end
     $display("bist: fail bits of slices 7 to 0: %b", value[15:8]);
-    wait_ports_open("after the run");
-    reopened = $realtime;
     if (value !== {16'h0, expected_fail, 8'h01}) begin
       mismatch($sformatf("BIST_STATUS fail bits %b, expected %b (BIST_STATUS %h)", value[15:8], expected_fail,
                          value));
     end
+    status_at_done = value;
+    read_memories(memories_at_done, "after done");
+    done_read = $realtime;
 
-    // BIST_RESULT of every slice, in the March and after the run
-    $display("bist: BIST_RESULT read in the March until %0.2f us", last_march_read / 1000.0);
+    // the same results once the ports have reopened
+    wait_ports_open("after the run");
+    reopened = $realtime;
+    wait_idle("after the reopened ports");
+    read_register(BIST_STATUS, value, error);
+    $display("bist: BIST_STATUS %h after the reopened ports", value);
+    if (error || value !== status_at_done) begin
+      mismatch($sformatf("BIST_STATUS %h, slverr %b, after the reopened ports, %h at done", value, error,
+                         status_at_done));
+    end
+    read_memories(memories_reopened, "after the reopened ports");
+    reopened_read = $realtime;
+    $display("bist: BIST_MEMORIES read at %0.2f us and at %0.2f us", done_read / 1000.0, reopened_read / 1000.0);
+
+    // BIST_MEMORIES of every slice against the expected memory and the fail bits
     for (int slice = 0; slice < SLICES; slice++) begin
       expected_bits = '0;
       if (slice == expected_slice) begin
         expected_bits[expected_memory] = 1'b1;
       end
       read_register(slice_register(slice, BIST_RESULT), value, error);
-      $display("bist: slice %0d BIST_RESULT %h in the March (%0d reads), %h after the run: %s", slice,
-               march_result[slice], march_reads[slice], value, failed_memories(march_result[slice][13:0]));
-      if (march_reads[slice] == 0) begin
-        mismatch($sformatf("slice %0d BIST_RESULT never read in the March", slice));
-      end else if (march_result[slice][31:16] !== '0 || march_result[slice][14] !== 1'b0
-                   || march_result[slice][13:0] !== expected_bits) begin
-        mismatch($sformatf("slice %0d BIST_RESULT %h in the March, expected %h (%s)", slice, march_result[slice],
+      $display("bist: slice %0d BIST_MEMORIES %h at done, %h after the reopened ports, BIST_RESULT %h after the run: %s",
+               slice, memories_at_done[slice], memories_reopened[slice], value,
+               failed_memories(memories_at_done[slice][13:0]));
+      if (memories_at_done[slice] !== 32'(expected_bits)) begin
+        mismatch($sformatf("slice %0d BIST_MEMORIES %h at done, expected %h (%s)", slice, memories_at_done[slice],
                            32'(expected_bits), failed_memories(expected_bits)));
       end
+      if (memories_reopened[slice] !== memories_at_done[slice]) begin
+        mismatch($sformatf("slice %0d BIST_MEMORIES %h after the reopened ports, %h at done", slice,
+                           memories_reopened[slice], memories_at_done[slice]));
+      end
+      if (status_at_done[8 + slice] !== (memories_at_done[slice] != '0)) begin
+        mismatch($sformatf("slice %0d BIST_STATUS fail bit %b with BIST_MEMORIES %h", slice,
+                           status_at_done[8 + slice], memories_at_done[slice]));
+      end
       // after the run the reset value, or the result of the run with done set
       if (error || (value !== 32'h0 && value !== {16'h0, 2'b10, expected_bits})) begin
         mismatch($sformatf("slice %0d BIST_RESULT %h, slverr %b, after the run", slice, value, error));

--- a/rtl/bmu.sv
+++ b/rtl/bmu.sv
@@ -102,6 +102,9 @@
   logic                                    ctl_req_write;
   logic [CTL_ADDR_W-1:0]                   ctl_req_addr;
   logic [CTL_DATA_W-1:0]                   ctl_req_wdata;
+  logic [SLICES-1:0]                       ctl_send_valid;
+  logic                                    ctl_send_write;
+  logic [CTL_ADDR_W-1:0]                   ctl_send_addr;
   logic [SLICES-1:0]                       ctl_rsp_valid;
   logic [SLICES-1:0][CTL_DATA_W-1:0]       ctl_rsp_rdata;
   logic [SLICES-1:0]                       ctl_link_req_valid;
@@ -127,6 +130,9 @@
   logic              bist_reset_request;
   logic              bist_done;
   logic [SLICES-1:0] bist_result;
+  logic [SLICES-1:0][SLICE_MEMORIES-1:0] bist_memories;
+  logic              bist_gather_hold;
+  logic              bist_gather_request;
   logic              bist_done_event;
   logic              bist_done_apb;
   logic [SLICES-1:0] error_event_apb;
@@ -284,11 +290,17 @@
     .slice_start    (bist_start),
     .slice_busy     (bist_busy),
     .slice_fail     (bist_fail),
+    .link_request   (ctl_send_valid),
+    .link_response  (ctl_rsp_valid),
+    .link_read_data (ctl_rsp_rdata),
+    .gather_hold    (bist_gather_hold),
+    .gather_request (bist_gather_request),
     .active         (bist_active),
     .active_registered (bist_active_registered),
     .reset_request  (bist_reset_request),
     .done           (bist_done),
     .fail           (bist_result),
+    .memories       (bist_memories),
     .done_event     (bist_done_event)
   );
 
@@ -307,6 +319,8 @@
     .bist_active   (bist_active),
     .bist_done     (bist_done),
     .bist_fail     (bist_result),
+    .bist_memories (bist_memories),
+    .gather_hold   (bist_gather_hold),
     .pool_pages    (pool_pages),
     .pool_empty    (pool_empty),
     .ctl_req_valid (ctl_req_valid),
@@ -354,6 +368,11 @@
   );
 
   // register bus adapters
+  // the BIST sequencer reads every slice's BIST_RESULT at once, while register accesses are held off
+  assign ctl_send_valid = ctl_req_valid | {SLICES{bist_gather_request}};
+  assign ctl_send_write = ctl_req_write && !bist_gather_request;
+  assign ctl_send_addr = bist_gather_request ? CTL_BIST_RESULT : ctl_req_addr;
+
   for (genvar s = 0; s < SLICES; s++) begin : g_ctl_link
     bmu_ctl_link_send #(
       .WIDTH (CTL_REQ_W),
@@ -361,8 +380,8 @@
     ) u_send (
       .clk        (group_clk[0]),
       .rst        (traffic_reset),
-      .in_valid   (ctl_req_valid[s]),
-      .in_data    ({ctl_req_wdata, {(CTL_REQ_W - CTL_DATA_W - CTL_ADDR_W - 1){1'b0}}, ctl_req_write, ctl_req_addr}),
+      .in_valid   (ctl_send_valid[s]),
+      .in_data    ({ctl_req_wdata, {(CTL_REQ_W - CTL_DATA_W - CTL_ADDR_W - 1){1'b0}}, ctl_send_write, ctl_send_addr}),
       .link_valid (ctl_link_req_valid[s]),
       .link_data  (ctl_link_req_data[s])
     );
--- a/rtl/bmu_top_apb.sv
+++ b/rtl/bmu_top_apb.sv
@@ -89,6 +89,7 @@
   assign access = apb_sel && apb_enable;
   assign local_target = apb_addr[11:4] == 8'h00;
   assign core_target = (apb_addr[11:4] == 8'h04 && apb_addr[3:2] != 2'b11)
+                       || apb_addr[11:5] == 7'h03
                        || apb_addr[11:8] == 4'h1
                        || apb_addr[11:8] == 4'h2;
 
--- a/rtl/bmu_top_bist.sv
+++ b/rtl/bmu_top_bist.sv
@@ -14,12 +14,20 @@
   input  logic [SLICES-1:0] slice_busy,
   input  logic [SLICES-1:0] slice_fail,
 
+  // result gathering over the register links
+  input  logic [SLICES-1:0] link_request,
+  input  logic [SLICES-1:0] link_response,
+  input  logic [SLICES-1:0][CTL_DATA_W-1:0] link_read_data,
+  output logic              gather_hold,
+  output logic              gather_request,
+
   // run control and result
   output logic              active,
   output logic              active_registered,
   output logic              reset_request,
   output logic              done,
   output logic [SLICES-1:0] fail,
+  output logic [SLICES-1:0][SLICE_MEMORIES-1:0] memories,
   output logic              done_event
 );
 
@@ -28,7 +36,10 @@
     STATE_DRAIN,
     STATE_RUN,
     STATE_RESET,
-    STATE_SWEEP
+    STATE_SWEEP,
+    STATE_HOLD,
+    STATE_GATHER,
+    STATE_COLLECT
   } state_t;
 
   state_t            state_q;
@@ -40,6 +51,10 @@
   logic [SLICES-1:0] fail_q;
   logic              done_event_q;
   logic              slices_finished;
+  logic [SLICES-1:0] pending_q;
+  logic              gather_hold_q;
+  logic              gather_request_q;
+  logic [SLICES-1:0][SLICE_MEMORIES-1:0] memories_q;
 
   always_ff @(posedge clk) begin
     slice_busy_q <= slice_busy;
@@ -49,6 +64,18 @@
   // every slice must have raised bist_busy and dropped it again
   assign slices_finished = busy_seen_q == '1 && slice_busy_q == '0;
 
+  // register accesses in flight on each link, from either side
+  // an access that an APB reset abandoned still returns its response, and the gathering
+  // must not take that response for its own. A traffic reset drops every access on the
+  // links, so none is in flight after it.
+  always_ff @(posedge clk) begin
+    if (reset || traffic_reset) begin
+      pending_q <= '0;
+    end else begin
+      pending_q <= (pending_q | link_request) & ~link_response;
+    end
+  end
+
   // sequencer
   // the run counts as active, and keeps the ports closed, from the start request until
   // the sweep and the pool fill after the traffic reset are over
@@ -60,9 +87,12 @@
       done_q <= 1'b0;
       fail_q <= '0;
       done_event_q <= 1'b0;
+      gather_hold_q <= 1'b0;
+      gather_request_q <= 1'b0;
     end else begin
       slice_start_q <= 1'b0;
       done_event_q <= 1'b0;
+      gather_request_q <= 1'b0;
       case (state_q)
         STATE_IDLE: begin
           if (start) begin
@@ -79,6 +109,21 @@
         STATE_RUN: begin
           busy_seen_q <= busy_seen_q | slice_busy_q;
           if (slices_finished) begin
+            gather_hold_q <= 1'b1;
+            state_q <= STATE_HOLD;
+          end
+        end
+        STATE_HOLD: begin
+          state_q <= STATE_GATHER;
+        end
+        STATE_GATHER: begin
+          if (pending_q == '0 && link_request == '0) begin
+            gather_request_q <= 1'b1;
+            state_q <= STATE_COLLECT;
+          end
+        end
+        STATE_COLLECT: begin
+          if ((pending_q & ~link_response) == '0 && !gather_request_q) begin
             fail_q <= slice_fail_q;
             done_q <= 1'b1;
             done_event_q <= 1'b1;
@@ -87,6 +132,7 @@
         end
         STATE_RESET: begin
           if (traffic_reset) begin
+            gather_hold_q <= 1'b0;
             state_q <= STATE_SWEEP;
           end
         end
@@ -99,6 +145,19 @@
     end
   end
 
+  // memory results, read from each slice's BIST_RESULT before the closing reset clears it
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      memories_q <= '0;
+    end else if (state_q == STATE_COLLECT) begin
+      for (int s = 0; s < SLICES; s++) begin
+        if (link_response[s]) begin
+          memories_q[s] <= link_read_data[s][SLICE_MEMORIES-1:0];
+        end
+      end
+    end
+  end
+
   assign slice_start = slice_start_q;
   assign active = state_q != STATE_IDLE;
 
@@ -113,6 +172,9 @@
   assign reset_request = state_q == STATE_RESET;
   assign done = done_q;
   assign fail = fail_q;
+  assign memories = memories_q;
+  assign gather_hold = gather_hold_q;
+  assign gather_request = gather_request_q;
   assign done_event = done_event_q;
 
 endmodule
--- a/rtl/bmu_top_core_registers.sv
+++ b/rtl/bmu_top_core_registers.sv
@@ -18,6 +18,8 @@
   input  logic                                 bist_active,
   input  logic                                 bist_done,
   input  logic [SLICES-1:0]                    bist_fail,
+  input  logic [SLICES-1:0][SLICE_MEMORIES-1:0] bist_memories,
+  input  logic                                 gather_hold,
   input  logic [7:0]                           pool_pages,
   input  logic                                 pool_empty,
 
@@ -51,6 +53,7 @@
   logic                              slice_access;
   logic [SLICE_W-1:0]                slice;
   logic [31:0]                       local_read;
+  logic [31:0]                       core_read;
   logic [CTL_DATA_W-1:0]             slice_read;
 
   // this half is cleared by a reset on either side
@@ -73,18 +76,20 @@
   );
 
   // address decode
-  // 0x100 to 0x2fc reach the slices, 0x40 to 0x48 are the core's own
+  // 0x100 to 0x2fc reach the slices, 0x40 to 0x48 and 0x60 to 0x7c are the core's own
   assign slice_access = address[7] || address[6];
   assign slice = {address[7], address[5:4]};
 
   always_comb begin
     case (address[1:0])
-      2'd0: local_read = {31'b0, bist_active};
-      2'd1: local_read = {16'b0, bist_fail, 7'b0, bist_done};
-      default: local_read = {15'b0, pool_empty, 8'b0, pool_pages};
+      2'd0: core_read = {31'b0, bist_active};
+      2'd1: core_read = {16'b0, bist_fail, 7'b0, bist_done};
+      default: core_read = {15'b0, pool_empty, 8'b0, pool_pages};
     endcase
   end
 
+  assign local_read = address[3] ? {{(32 - SLICE_MEMORIES){1'b0}}, bist_memories[address[2:0]]} : core_read;
+
   // ctl responses, registered at this end
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -116,11 +121,11 @@
       ctl_req_valid_q <= '0;
       case (state_q)
         STATE_IDLE: begin
-          if (request_sync && slice_access) begin
+          if (request_sync && slice_access && !gather_hold) begin
             ctl_req_valid_q[slice] <= 1'b1;
             state_q <= STATE_SLICE;
-          end else if (request_sync) begin
-            bist_start_q <= write && address[1:0] == 2'd0 && write_data[0];
+          end else if (request_sync && !slice_access) begin
+            bist_start_q <= write && address[3:0] == 4'd0 && write_data[0];
             acknowledge_q <= 1'b1;
             state_q <= STATE_ACKNOWLEDGE;
           end

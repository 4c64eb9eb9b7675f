--- a/rtl/bmu_slice_bank.sv
+++ b/rtl/bmu_slice_bank.sv
@@ -83,6 +83,7 @@
   logic [CELLS_PER_PAGE-1:0] new_bitmap;
   logic                    new_closed;
   logic signed [COUNT_W-1:0] new_count;
+  logic                    count_floor;
   logic [COUNT_W-1:0]      return_count;
   logic                    page_returns;
   logic                    count_negative;
@@ -224,7 +225,20 @@
   end
 
   assign new_closed = closed || !head_release;
-  assign new_count = head_release ? count - COUNT_W'(1) : count + COUNT_W'(head_copies);
+
+  // a release at the floor leaves the count there, because a faulty egress can send any
+  // number of surplus releases and a count that wrapped would bring the page back
+  assign count_floor = count == {1'b1, {(COUNT_W-1){1'b0}}};
+
+  always_comb begin
+    if (!head_release) begin
+      new_count = count + COUNT_W'(head_copies);
+    end else if (count_floor) begin
+      new_count = count;
+    end else begin
+      new_count = count - COUNT_W'(1);
+    end
+  end
 
   // the page returns when the count before the update cancels the update,
   // which is known without waiting for the sum

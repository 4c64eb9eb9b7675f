--- a/tb/bmu_tb.sv
+++ b/tb/bmu_tb.sv
@@ -2662,6 +2662,172 @@
       drain_and_check("after the directed cases");
     endtask
 
+    // pages in rings, stashes and the pool
+    task read_free_pages(output int total);
+      int rings[HOMES];
+      int stashes[HOMES];
+      logic [31:0] pool_status;
+
+      for (int slice = 0; slice < home_count; slice++) begin
+        read_slice(slice, SR_RING_COUNT, rings[slice]);
+        read_slice(slice, SR_STASH_COUNT, stashes[slice]);
+      end
+      apb_read(REG_POOL_STATUS, pool_status);
+      total = free_total(rings, stashes, pool_status);
+    endtask
+
+    function int free_total(int rings[HOMES], int stashes[HOMES], logic [31:0] pool_status);
+      int total;
+
+      if (pool_status[7:0] == 8'hFF) bench_fail("POOL_STATUS saturated, the free pages cannot be counted");
+      total = int'(pool_status[7:0]);
+      for (int slice = 0; slice < HOMES; slice++) begin
+        total += rings[slice] + stashes[slice];
+      end
+      return total;
+    endfunction
+
+    task clear_release_errors();
+      for (int slice = 0; slice < home_count; slice++) begin
+        apb_write_reg(slice_reg(slice, SR_ERR_RELEASE), 32'h0);
+      end
+    endtask
+
+    task close_second_cell(int port, logic [11:0] queue, logic [13:0] page);
+      bench_response_t response;
+      int id;
+
+      id = send(port, queue, 1, 1, 1);
+      expect_cell(id, ST_OK, response);
+      if (response.page != page || response.cell_index != 4'd1) begin
+        bench_fail($sformatf("close of queue %03h answered page %0d cell %0d, expected page %0d cell 1",
+                             queue, response.page, response.cell_index, page));
+      end
+    endtask
+
+    // cell 0 of a new page, on any home but avoid_home
+    task open_page(input int home, input int avoid_home, output logic [11:0] queue,
+                   output logic [13:0] page);
+      bench_response_t response;
+      int id;
+
+      for (int attempt = 0; attempt < 16; attempt++) begin
+        queue = make_queue(home, 60 + attempt);
+        id = send(attempt % PORTS, queue, 1, 0, 1);
+        expect_cell(id, ST_OK, response);
+        page = response.page;
+        if (page_home(page) != avoid_home) return;
+        close_second_cell(attempt % PORTS, queue, page);
+        release_copies(0, page, 0, 1);
+        release_copies(1, page, 1, 1);
+        settle_releases(30);
+      end
+      bench_fail($sformatf("no page away from home %0d in 16 leases", avoid_home));
+    endtask
+
+    // surplus releases from a faulty egress
+    // Releases after a close are sent once the close update has landed, because a surplus
+    // release that races it is folded into the single error that the close counts.
+    task surplus_after_close();
+      logic [11:0] queue;
+      logic [11:0] uncarved_queue;
+      logic [13:0] page;
+      logic [13:0] uncarved_page;
+      int free_before;
+      int free_after;
+      int errors;
+      int uncarved_errors;
+
+      settle_releases(300);
+      clear_release_errors();
+      read_free_pages(free_before);
+      model.allow_release_error = 1;
+
+      // four releases of cell 0 before the close, and an uncarved cell on another home
+      open_page(2, -1, queue, page);
+      for (int port = 0; port < 4; port++) begin
+        release_copies(port, page, 0, 1);
+      end
+      open_page(5, page_home(page), uncarved_queue, uncarved_page);
+      release_copies(4, uncarved_page, 5, 1);
+      settle_releases(30);
+
+      // closes at two cells
+      close_second_cell(0, queue, page);
+      close_second_cell(1, uncarved_queue, uncarved_page);
+      tick(40);
+      expect_slice(page_home(page), SR_ERR_RELEASE, 1, "ERR_RELEASE after a close at count -2");
+      expect_slice(page_home(uncarved_page), SR_ERR_RELEASE, 1,
+                   "ERR_RELEASE after a close that found an uncarved cell");
+
+      // 1,100 more of each, cells 0 and 1 in turn, the first page at -512 after 510
+      for (int index = 0; index < 1100; index++) begin
+        release_copies(index % PORTS, page, index % 2, 1);
+        release_copies((index + 1) % PORTS, uncarved_page, index % 2, 1);
+      end
+      settle_releases(300);
+      read_slice(page_home(page), SR_ERR_RELEASE, errors);
+      read_slice(page_home(uncarved_page), SR_ERR_RELEASE, uncarved_errors);
+      read_free_pages(free_after);
+      model.allow_release_error = 0;
+
+      $display("surplus releases after the close: ERR_RELEASE %0d in home %0d, %0d in home %0d (uncarved cell), expected 1101 each; %0d pages free, expected %0d",
+               errors, page_home(page), uncarved_errors, page_home(uncarved_page), free_after,
+               free_before - 2);
+      if (errors != 1101) begin
+        bench_fail($sformatf("page %0d: ERR_RELEASE %0d after 1,100 surplus releases past a close at count -2, expected 1101",
+                             page, errors));
+      end
+      if (uncarved_errors != 1101) begin
+        bench_fail($sformatf("page %0d: ERR_RELEASE %0d after 1,100 releases past a close that found an uncarved cell, expected 1101",
+                             uncarved_page, uncarved_errors));
+      end
+      if (free_after != free_before - 2) begin
+        bench_fail($sformatf("%0d pages free after surplus releases, expected %0d", free_after,
+                             free_before - 2));
+      end
+    endtask
+
+    task surplus_before_close();
+      logic [11:0] queue;
+      logic [13:0] page;
+      int free_before;
+      int free_after;
+      int errors;
+
+      settle_releases(300);
+      clear_release_errors();
+      read_free_pages(free_before);
+      model.allow_release_error = 1;
+
+      // 600 releases of cell 0, the count at -512 after 512
+      open_page(3, -1, queue, page);
+      for (int index = 0; index < 600; index++) begin
+        release_copies(index % PORTS, page, 0, 1);
+      end
+      settle_releases(30);
+      close_second_cell(0, queue, page);
+      tick(40);
+      for (int index = 0; index < 20; index++) begin
+        release_copies(index % PORTS, page, index % 2, 1);
+      end
+      settle_releases(300);
+      read_slice(page_home(page), SR_ERR_RELEASE, errors);
+      read_free_pages(free_after);
+      model.allow_release_error = 0;
+
+      $display("surplus releases before the close: ERR_RELEASE %0d in home %0d, expected 21; %0d pages free, expected %0d",
+               errors, page_home(page), free_after, free_before - 1);
+      if (errors != 21) begin
+        bench_fail($sformatf("page %0d: ERR_RELEASE %0d after 600 releases before a close of 2 copies and 20 after, expected 21",
+                             page, errors));
+      end
+      if (free_after != free_before - 1) begin
+        bench_fail($sformatf("%0d pages free after surplus releases, expected %0d", free_after,
+                             free_before - 1));
+      end
+    endtask
+
     // results kept after a BIST run
     logic [13:0] planned_memories[HOMES];
     logic [13:0] held_memories[HOMES];
@@ -3414,7 +3580,13 @@
         runs.run_apb_reset();
         runs.run_bist_results_resets();
       end
-      "cases": runs.run_cases();
+      "cases": begin
+        runs.run_cases();
+        runs.surplus_after_close();
+        runs.surplus_before_close();
+      end
+      "surplus_after_close": runs.surplus_after_close();
+      "surplus_before_close": runs.surplus_before_close();
       "irq": runs.run_irq();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase

--- a/tb/bmu_tb.sv
+++ b/tb/bmu_tb.sv
@@ -15,6 +15,12 @@
     EGRESS_RANDOM
   } egress_mode_e;
 
+  typedef enum int {
+    SEQUENCE_OFF,
+    SEQUENCE_RANDOM,
+    SEQUENCE_PATTERN
+  } sequence_mode_e;
+
   localparam int APB_WAIT_LIMIT = 64;
   localparam int REOPEN_MIN_CYCLES = 1000;
   localparam int REOPEN_MAX_CYCLES = 3000;
@@ -141,6 +147,11 @@
     int workload_copies = 0;
     int workload_close_percent = 0;
     bit workload_close_all = 0;
+    sequence_mode_e sequence_mode = SEQUENCE_OFF;
+    int sequence_requests[PORTS] = '{default: 0};
+    int sequence_releases[PORTS] = '{default: 0};
+    int sequence_bank[HOMES] = '{default: 0};
+    int sequence_starved = 0;
     logic [7:0] home_mask = 0;
     logic [7:0] egress_skip_homes = 0;
     bit window_on = 0;
@@ -547,10 +558,73 @@
 
   // ingress and egress drive between edges
   always @(negedge clk) begin
+    top_up_sequence();
     drive_ingress();
     drive_egress();
   end
 
+  // In the sequences of the drain-stall run, port p sends its e-th request and its e-th
+  // release to home (p + e) mod 8, with e counted over the port's own transfers, so that a
+  // refused port slips against the others. Each port's next transfer waits in its directed
+  // queue.
+  function automatic void top_up_sequence();
+    bench_request_t request;
+    bench_release_t item;
+    logic [17:0] token;
+    int count;
+    int home;
+    int start;
+    bit found;
+
+    if (settings.sequence_mode == SEQUENCE_OFF) return;
+    for (int port = 0; port < port_count; port++) begin
+      if (directed[port].size() == 0) begin
+        count = settings.sequence_requests[port];
+        request.valid = 1;
+        request.copies = 5'd1;
+        request.tag = '0;
+        request.id = 0;
+        request.keep = 0;
+        if (settings.sequence_mode == SEQUENCE_RANDOM) begin
+          request.queue = make_queue(rand_below(HOMES), rand_below(QUEUES / HOMES));
+          request.close = 1;
+        end else begin
+          home = (port + count) % HOMES;
+          request.queue = make_queue(home, (5 * (count / 8) + port) % 16);
+          request.close = 0;
+        end
+        directed[port].push_back(request);
+        settings.sequence_requests[port]++;
+      end
+
+      if (release_queue[port].size() == 0) begin
+        found = 0;
+        if (settings.sequence_mode == SEQUENCE_RANDOM) begin
+          start = rand_below(class_count);
+          for (int step = 0; step < class_count && !found; step++) begin
+            found = pop_token((start + step) % class_count, 1, token);
+          end
+        end else begin
+          home = (port + settings.sequence_releases[port]) % HOMES;
+          for (int step = 0; step < bank_count && !found; step++) begin
+            found = pop_token(home * 8 + (settings.sequence_bank[home] + step) % 8, 1, token);
+          end
+          if (found) settings.sequence_bank[home] = (page_bank(token[17:4]) + 1) % 8;
+        end
+        if (found) begin
+          item.valid = 1;
+          item.page = token[17:4];
+          item.cell_index = token[3:0];
+          item.not_before = 0;
+          release_queue[port].push_back(item);
+          settings.sequence_releases[port]++;
+        end else begin
+          settings.sequence_starved++;
+        end
+      end
+    end
+  endfunction
+
   // In a sweep or a BIST run a slice may enable only SRAMs of one batch in each cycle.
   always @(negedge clk) begin
     check_sram_batches();
@@ -1378,6 +1452,84 @@
       drain_and_check("after random traffic");
     endtask
 
+    // The releases are the copies of the cells of 900 multicast requests, which are held.
+    // After full-rate random traffic and the pattern with no drain, the ports drain, and the
+    // queues of each home are brought to staggered cells, so that several queues of one slice
+    // can close their pages in consecutive cycles once every port sends to the homes in turn.
+    // The window that follows starts in step and must take eight requests and eight releases
+    // a cycle.
+    task run_drain_stall();
+      bench_response_t response;
+      int ids[$];
+      int needed;
+      int expected;
+      logic [11:0] queue;
+
+      // held cells
+      for (int index = 0; index < 900; index++) begin
+        ids.push_back(send(index % PORTS, make_queue(rand_below(HOMES), rand_below(QUEUES / HOMES)), 31, 1, 0));
+      end
+      while (ids.size() > 0) begin
+        expect_cell(ids.pop_front(), ST_OK, response);
+      end
+      $display("%0d copies held", token_count);
+
+      // random traffic, then the pattern with no drain
+      settings.sequence_mode = SEQUENCE_RANDOM;
+      tick(400);
+      start_pattern();
+      tick(400);
+      window_after_random(1000);
+      $display("window before the drain: %0d requests and %0d releases in %0d cycles, %0d and %0d refused",
+               settings.window_requests, settings.window_releases, settings.window_cycles,
+               settings.window_request_stalls, settings.window_release_stalls);
+
+      // drained
+      settings.sequence_mode = SEQUENCE_OFF;
+      wait_requests_done();
+      wait_releases_done();
+
+      // queue i of home h at cell (i + h) mod 16 or past it
+      for (int home = 0; home < home_count; home++) begin
+        for (int local_queue = 0; local_queue < 16; local_queue++) begin
+          queue = make_queue(home, local_queue);
+          needed = (local_queue + home) % 16 - (model.queue_is_open(queue) ? model.queue_next[queue] : 0);
+          for (int sent = 0; sent < needed; sent++) begin
+            void'(send((home + local_queue) % PORTS, queue, 1, 0, 0));
+          end
+        end
+      end
+      wait_requests_done();
+      tick(100);
+
+      // every port to the homes in turn
+      start_pattern();
+      tick(100);
+      window_after_random(1000);
+      expected = PORTS * settings.window_cycles;
+      $display("window after the drain: %0d requests and %0d releases in %0d cycles, %0d and %0d refused",
+               settings.window_requests, settings.window_releases, settings.window_cycles,
+               settings.window_request_stalls, settings.window_release_stalls);
+      if (settings.sequence_starved != 0) begin
+        bench_fail($sformatf("%0d releases found no held cell of their home", settings.sequence_starved));
+      end
+      if (settings.window_requests != expected || settings.window_releases != expected) begin
+        bench_fail($sformatf("window after the drain took %.2f requests and %.2f releases a cycle, expected 8",
+                             real'(settings.window_requests) / real'(settings.window_cycles),
+                             real'(settings.window_releases) / real'(settings.window_cycles)));
+      end
+      settings.sequence_mode = SEQUENCE_OFF;
+      drain_and_check("after the drain-stall window");
+    endtask
+
+    function void start_pattern();
+      for (int port = 0; port < port_count; port++) begin
+        settings.sequence_requests[port] = 0;
+        settings.sequence_releases[port] = 0;
+      end
+      settings.sequence_mode = SEQUENCE_PATTERN;
+    endfunction
+
     task run_partial_close();
       bench_response_t response;
       int ids[PORTS];
@@ -2662,6 +2814,172 @@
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
@@ -3414,8 +3732,15 @@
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
+      "drain_stall": runs.run_drain_stall();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     runs.finish_run();

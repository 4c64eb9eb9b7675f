--- a/tb/bmu_tb.sv
+++ b/tb/bmu_tb.sv
@@ -19,6 +19,18 @@
   localparam int REOPEN_MIN_CYCLES = 1000;
   localparam int REOPEN_MAX_CYCLES = 3000;
   localparam int BIST_MIN_CYCLES = 9000;
+
+  // A run is timed from the ports closing to the rise of apb_irq. A slice access in flight
+  // as the results are read can hold the read for 19 cycles more, and apb_irq moves on the
+  // pclk grid of 8 cycles.
+  localparam int RUN_CYCLES_MIN = 10240 + 23;
+  localparam int RUN_CYCLES_MAX = 10240 + 23 + 128;
+  localparam int RUN_DELAY_LIMIT = 42 - 23 + 8;
+  localparam int SWEEP_LEAD_FIRST = 88;
+  localparam int SWEEP_LEAD_LAST = 56;
+  localparam int PCLK_SHIFT_CYCLES = 2;
+  localparam int POLL_GAPS = 3;
+  localparam int POLL_AIM_CYCLES = 150;
   localparam int RESPONSE_LIMIT = 4000;
 
   // The SRAM batch check starts once traffic can no longer reach an SRAM: this many edges
@@ -213,6 +225,7 @@
   bit apb_out_abandoned;
   logic [11:0] apb_served_addr;
   bit apb_served_write;
+  longint apb_setup_edge = 0;
   bit apb_reset_seen = 0;
   int apb_reset_edges = 0;
 
@@ -260,10 +273,20 @@
     forever #(clk_period / 2.0) clk = ~clk;
   end
 
+  // A nonzero pclk_stretch_ns holds pclk high that much longer once, which moves the
+  // pclk grid against clk for the rest of the run.
+  realtime pclk_stretch_ns = 0.0;
+
   initial begin
     pclk = 1'b0;
     #3.3;
-    forever #5.0 pclk = ~pclk;
+    forever begin
+      #5.0 pclk = ~pclk;
+      if (pclk && pclk_stretch_ns != 0.0) begin
+        #(pclk_stretch_ns);
+        pclk_stretch_ns = 0.0;
+      end
+    end
   end
 
   // closed ports, response silence and reset edges
@@ -318,6 +341,7 @@
     end
     model.settle();
     check_lost_requests();
+    watch_run_edges();
     if (model.errors != 0) begin
       $fatal(1, "stopped at the first mismatch");
     end
@@ -717,6 +741,29 @@
     end
   endfunction
 
+  // run edges at the ports
+  // A BIST start closes every request and release port at one edge, and with IRQ_ENABLE
+  // bit 8 set apb_irq rises once the results are taken. Runs are timed between the two.
+  int ports_closings = 0;
+  longint ports_close_edge = 0;
+  logic [7:0] ready_seen = '0;
+  int irq_rises = 0;
+  longint irq_rise_edge = 0;
+  bit irq_seen = 0;
+
+  function automatic void watch_run_edges();
+    if (rst_n === 1'b1 && ready_seen != '0 && alloc_req_ready === '0 && rel_ready === '0) begin
+      ports_closings++;
+      ports_close_edge = edge_count;
+    end
+    ready_seen = alloc_req_ready;
+    if (apb_irq === 1'b1 && !irq_seen) begin
+      irq_rises++;
+      irq_rise_edge = edge_count;
+    end
+    irq_seen = apb_irq === 1'b1;
+  endfunction
+
   // apb master, one process serves every access
   initial begin
     forever begin
@@ -726,6 +773,7 @@
       apb_out_waits = 0;
       apb_out_abandoned = 0;
       @(negedge pclk);
+      apb_setup_edge = edge_count;
       apb_served_addr = apb_cmd_addr;
       apb_served_write = apb_cmd_write;
       apb_sel = 1'b1;
@@ -775,6 +823,9 @@
                      REG_BIST_STATUS, REG_POOL_STATUS}) begin
       return 1;
     end
+    if (word >= REG_BIST_MEMORIES && word < REG_BIST_MEMORIES + 12'h020) begin
+      return 1;
+    end
     return word >= 12'h100 && word < 12'h300;
   endfunction
 
@@ -792,6 +843,9 @@
       default: begin
       end
     endcase
+    if (word >= REG_BIST_MEMORIES && word < REG_BIST_MEMORIES + 12'h020) begin
+      return 32'h0000_3FFF;
+    end
     if (word >= 12'h100 && word < 12'h300) begin
       case (int'(word[5:2]))
         SR_INJECT: return 32'h0000_0007;
@@ -1130,11 +1184,18 @@
       check_pages(what);
     endtask
 
+    // the ready outputs are low a quarter cycle after the second edge
     task core_reset(int cycles);
       @(negedge clk);
       #(clk_period * 0.3);
       rst_n = 1'b0;
-      #(clk_period * cycles);
+      repeat (2) @(posedge clk);
+      #(clk_period / 4.0);
+      if (alloc_req_ready !== 8'h00 || rel_ready !== 8'h00) begin
+        bench_fail($sformatf("ready outputs after the second edge of a core reset: alloc_req_ready %b rel_ready %b",
+                             alloc_req_ready, rel_ready));
+      end
+      #(clk_period * (cycles - 1.45));
       rst_n = 1'b1;
       settings.resets_done++;
     endtask
@@ -1347,7 +1408,7 @@
       drain_and_check("after partial closes");
     endtask
 
-    task run_contention();
+    task run_contention(bit realign = 1);
       bench_response_t response;
       realtime start_ns;
       realtime end_ns;
@@ -1408,13 +1469,90 @@
       settings.workload_close_percent = 2;
       settings.ingress_mode = INGRESS_WORKLOAD;
       tick(300);
+
+      // Opening the hot queues' pages can empty a stash for a few cycles, and the slice that
+      // waits can then trail the others for as long as the full load lasts. The ports are
+      // drained so that the window starts in step.
+      if (realign) begin
+        settings.ingress_mode = INGRESS_IDLE;
+        wait_requests_done();
+        settings.ingress_mode = INGRESS_WORKLOAD;
+      end
       settings.workload_copies = 1;
       settings.egress_mode = EGRESS_WORKLOAD;
       tick(100);
       steady_window(1000, start_ns, end_ns);
+      if (realign && settings.window_requests != PORTS * settings.window_cycles) begin
+        bench_fail($sformatf("%0d requests in the hot-queue window, expected %0d",
+                             settings.window_requests, PORTS * settings.window_cycles));
+      end
       drain_and_check("after contention");
     endtask
 
+    // The hot-queue window of the contention run, started while the full-rate random
+    // traffic before it is still in flight. Ports whose buffers are out of step can hold
+    // each other back for as long as the full load lasts, so that window is only recorded.
+    // Once every accepted request has been answered and every release taken, the ports
+    // start in step and the block must take eight of each a cycle.
+    task run_window_after_random();
+      int expected;
+
+      // every port to every home at full rate
+      fill_queue_pool(4);
+      settings.home_mask = 8'hFF;
+      settings.multicast_percent = 0;
+      settings.bad_percent = 0;
+      settings.close_percent = 6;
+      random_traffic(100, 100);
+      tick(400);
+
+      // hot queues, with no drain in between
+      settings.workload_queues = 24;
+      settings.workload_copies = 2;
+      settings.workload_close_percent = 2;
+      settings.ingress_mode = INGRESS_WORKLOAD;
+      tick(300);
+      settings.workload_copies = 1;
+      settings.egress_mode = EGRESS_WORKLOAD;
+      tick(100);
+
+      // window straight after the random traffic, recorded
+      window_after_random(1000);
+      $display("window after random traffic: %0d requests and %0d releases in %0d cycles",
+               settings.window_requests, settings.window_releases, settings.window_cycles);
+
+      // drained, then the full rate
+      settings.ingress_mode = INGRESS_IDLE;
+      settings.egress_mode = EGRESS_IDLE;
+      wait_requests_done();
+      wait_releases_done();
+      settings.ingress_mode = INGRESS_WORKLOAD;
+      settings.egress_mode = EGRESS_WORKLOAD;
+      tick(100);
+      window_after_random(1000);
+      expected = PORTS * settings.window_cycles;
+      $display("window after the drain: %0d requests and %0d releases in %0d cycles",
+               settings.window_requests, settings.window_releases, settings.window_cycles);
+      if (settings.window_requests != expected || settings.window_releases != expected) begin
+        bench_fail($sformatf("window after the drain took %.2f requests and %.2f releases a cycle, expected 8",
+                             real'(settings.window_requests) / real'(settings.window_cycles),
+                             real'(settings.window_releases) / real'(settings.window_cycles)));
+      end
+      drain_and_check("after the window");
+    endtask
+
+    task window_after_random(int cycles);
+      settings.window_cycles = 0;
+      settings.window_requests = 0;
+      settings.window_releases = 0;
+      settings.window_release_gaps = 0;
+      settings.window_release_stalls = 0;
+      settings.window_request_stalls = 0;
+      settings.window_on = 1;
+      tick(cycles);
+      settings.window_on = 0;
+    endtask
+
     task exhaust_home(int home, int limit, logic [7:0] held = 8'h00);
       int ring;
 
@@ -2086,6 +2224,9 @@
       logic [13:0] pages[HOMES];
       logic [13:0] page;
       logic [11:0] queue;
+      logic [31:0] data;
+      bit slverr;
+      int waits;
 
       apb_write_reg(REG_IRQ_ENABLE, 32'h0FF);
       for (int home = 0; home < HOMES; home++) begin
@@ -2104,6 +2245,24 @@
         expect_slice(slice, SR_ERR_RELEASE, 2, "ERR_RELEASE after two release errors");
       end
       check_irq(9'h0FF, "two release errors in every slice");
+
+      // writes to every other class of address leave IRQ_STATUS and IRQ_ENABLE alone
+      apb_write_reg(REG_IRQ_ENABLE, 32'h0FF);
+      apb_write_reg(REG_ID, 32'h0000_01FF);
+      apb_write_reg(REG_STATUS, 32'h0000_01FF);
+      apb_write_reg(slice_reg(2, SR_STASH_COUNT), 32'h0000_01FF);
+      apb_write_reg(slice_reg(5, 11), 32'h0);
+      apb_raw(1, 12'h088, 32'h0000_01FF, data, slverr, waits);
+      apb_raw(1, 12'h04C, 32'h0, data, slverr, waits);
+      apb_write_reg(bist_memories_reg(2), 32'h0000_01FF);
+      apb_write_reg(REG_BIST_STATUS, 32'h0000_01FF);
+      apb_raw(1, 12'h30C, 32'h0, data, slverr, waits);
+      check_irq(9'h0FF, "writes to other registers");
+      expect_reg(REG_IRQ_ENABLE, 32'h0FF, "IRQ_ENABLE after writes to other registers");
+
+      // write 1 to clear, one group of bits at a time
+      apb_write_reg(REG_IRQ_STATUS, 32'h00F);
+      check_irq(9'h0F0, "IRQ_STATUS bits 3 to 0 cleared");
       apb_write_reg(REG_IRQ_STATUS, 32'h0FF);
       for (int home = 0; home < HOMES; home++) begin
         release_copies(home, pages[home], 0, 1);
@@ -2504,6 +2663,656 @@
       drain_and_check("after the directed cases");
     endtask
 
+    // results kept after a BIST run
+    logic [13:0] planned_memories[HOMES];
+    logic [13:0] held_memories[HOMES];
+    logic [31:0] memories_seen[HOMES];
+    bit held_done;
+    int refusals;
+    int core_waits;
+    longint run_start_edge;
+    longint start_setup_edge;
+    longint run_cycles;
+    longint clean_run_cycles;
+    int start_latency;
+    int irq_rises_before;
+    int closings_before;
+    int held_lead;
+    longint held_setup;
+    int flight_lead;
+    int sweep_outcome;
+
+    function void clear_results();
+      for (int slice = 0; slice < HOMES; slice++) begin
+        planned_memories[slice] = '0;
+        held_memories[slice] = '0;
+      end
+      held_done = 0;
+    endfunction
+
+    function void take_results();
+      for (int slice = 0; slice < HOMES; slice++) begin
+        held_memories[slice] = planned_memories[slice];
+        planned_memories[slice] = '0;
+      end
+      held_done = 1;
+    endfunction
+
+    // an armed kind fails the first memory of the next batch of that kind
+    task arm(int slice, int kind, int memory);
+      apb_write_reg(slice_reg(slice, SR_INJECT), 32'(kind));
+      planned_memories[slice][memory] = 1'b1;
+    endtask
+
+    function void note_memories(int slice, logic [31:0] data, string what);
+      memories_seen[slice] = data;
+      if (data != 32'(held_memories[slice])) begin
+        bench_fail($sformatf("%s: slice %0d BIST_MEMORIES %h, expected %h", what, slice, data,
+                             held_memories[slice]));
+      end
+    endfunction
+
+    function void check_bist_status(logic [31:0] data, string what);
+      logic [7:0] failing;
+
+      for (int slice = 0; slice < HOMES; slice++) begin
+        failing[slice] = memories_seen[slice] != '0;
+      end
+      if (data[15:8] != failing) begin
+        bench_fail($sformatf("%s: BIST_STATUS fail bits %b, BIST_MEMORIES not 0 in slices %b", what,
+                             data[15:8], failing));
+      end
+      if (data != {16'b0, failing, 7'b0, held_done}) begin
+        bench_fail($sformatf("%s: BIST_STATUS %h, expected %h", what, data,
+                             {16'b0, failing, 7'b0, held_done}));
+      end
+    endfunction
+
+    task expect_results(string what);
+      logic [31:0] data;
+
+      for (int slice = 0; slice < home_count; slice++) begin
+        apb_read(bist_memories_reg(slice), data);
+        note_memories(slice, data, what);
+      end
+      apb_read(REG_BIST_STATUS, data);
+      check_bist_status(data, what);
+    endtask
+
+    // BIST_RESULT in a run holds every planned fault of the finished batches and no other
+    function void check_partial(int slice, int value, logic [13:0] finished, string what);
+      logic [13:0] found;
+
+      found = value[13:0];
+      if (value[15:14] != 2'b00 || (found & ~planned_memories[slice]) != '0 ||
+          (planned_memories[slice] & finished & ~found) != '0) begin
+        bench_fail($sformatf("%s: slice %0d BIST_RESULT %h, planned %h, batches done %h", what,
+                             slice, value, planned_memories[slice], finished));
+      end
+    endfunction
+
+    task check_results_so_far(logic [13:0] finished, string what);
+      int value;
+
+      for (int slice = 0; slice < home_count; slice++) begin
+        read_slice(slice, SR_BIST_RESULT, value);
+        check_partial(slice, value, finished, what);
+      end
+    endtask
+
+    // a core-side read repeated while it is refused, the first answer served must match
+    task expect_when_served(logic [11:0] addr, logic [31:0] value, bit refusal_needed, string what);
+      logic [31:0] data;
+      bit slverr;
+      int waits;
+
+      // the checks stay inside the loop, since Verilator 5.046 can lose a count carried out of it
+      refusals = 0;
+      forever begin
+        apb_raw(0, addr, '0, data, slverr, waits);
+        if (!slverr) begin
+          served_read(addr, data, value, refusal_needed, what);
+          break;
+        end
+        if (waits != 0) begin
+          bench_fail($sformatf("%s: read of %03h refused after %0d wait states", what, addr, waits));
+        end
+        refusals++;
+        if (refusals > 400) bench_fail($sformatf("%s: read of %03h never served", what, addr));
+      end
+    endtask
+
+    function void served_read(logic [11:0] addr, logic [31:0] data, logic [31:0] value,
+                              bit refusal_needed, string what);
+      if (data != value) begin
+        bench_fail($sformatf("%s: first read of %03h served reads %h, expected %h", what, addr, data,
+                             value));
+      end
+      if (refusal_needed && refusals == 0) begin
+        bench_fail($sformatf("%s: read of %03h served while the core was busy", what, addr));
+      end
+    endfunction
+
+    // A run is timed from the edge at which its start closes the ports. With idle ports the
+    // drain is over at once, so every run without an access at its end takes as long.
+    task start_results_run(string what);
+      apb_write_reg(REG_IRQ_STATUS, 32'h100);
+      pclk_cycles(2);
+      if (apb_irq !== 1'b0) bench_fail($sformatf("%s: apb_irq high before the start", what));
+      if (!requests_idle() || !releases_idle()) bench_fail($sformatf("%s: traffic before the start", what));
+      irq_rises_before = irq_rises;
+      closings_before = ports_closings;
+      start_bist(what);
+      start_setup_edge = apb_setup_edge;
+      if (ports_closings != closings_before + 1) begin
+        bench_fail($sformatf("%s: the ports did not close at one edge", what));
+      end
+      run_start_edge = ports_close_edge;
+      while (!model.quiet()) tick();
+      end_leases();
+      settings.bist_batches_from = edge_count + BATCH_BIST_EDGES;
+    endtask
+
+    task wait_slice_cycle(int cycles);
+      while (edge_count < run_start_edge + cycles) tick();
+    endtask
+
+    task wait_run_end(string what, longint limit);
+      while (irq_rises == irq_rises_before) begin
+        tick();
+        if (edge_count > run_start_edge + limit) begin
+          bench_fail($sformatf("%s: apb_irq not raised within %0d cycles of the ports closing", what,
+                               limit));
+        end
+      end
+      run_cycles = irq_rise_edge - run_start_edge;
+      $display("%s: apb_irq rose %0d cycles after the ports closed", what, run_cycles);
+    endtask
+
+    // the first run without an access at its end sets the length of every other
+    function void check_run_cycles(int low, int high, string what);
+      if (clean_run_cycles == 0) begin
+        clean_run_cycles = run_cycles;
+        if (run_cycles < RUN_CYCLES_MIN || run_cycles > RUN_CYCLES_MAX) begin
+          bench_fail($sformatf("%s: run of %0d cycles, expected %0d to %0d", what, run_cycles,
+                               RUN_CYCLES_MIN, RUN_CYCLES_MAX));
+        end
+      end else if (run_cycles < clean_run_cycles + low || run_cycles > clean_run_cycles + high) begin
+        bench_fail($sformatf("%s: run of %0d cycles, expected %0d to %0d", what, run_cycles,
+                             clean_run_cycles + low, clean_run_cycles + high));
+      end
+    endfunction
+
+    // The setup phase of an access starts at the first pclk fall after the target. Accesses
+    // are aimed at a lead before the end of a run without one, whose pclk phase repeats.
+    task wait_lead(int lead);
+      while (edge_count < run_start_edge + clean_run_cycles - lead) @(negedge pclk);
+    endtask
+
+    // After IRQ bit 8 the closing sweep refuses core-side reads, and the first one served
+    // must already show the results.
+    task results_after_irq(string what);
+      logic [31:0] data;
+      int polls;
+
+      polls = 0;
+      do begin
+        apb_read(REG_IRQ_STATUS, data);
+        polls++;
+        if (polls > 2000) bench_fail($sformatf("%s: IRQ_STATUS bit 8 never set", what));
+      end while (!data[8]);
+      if (irq_rises != irq_rises_before + 1) bench_fail($sformatf("%s: apb_irq did not rise", what));
+      run_cycles = irq_rise_edge - run_start_edge;
+      $display("%s: apb_irq rose %0d cycles after the ports closed", what, run_cycles);
+      take_results();
+      expect_when_served(bist_memories_reg(1), 32'(held_memories[1]), 0,
+                         $sformatf("%s, after IRQ bit 8", what));
+      expect_results($sformatf("%s, after IRQ bit 8", what));
+      polls = 0;
+      do begin
+        apb_read(REG_STATUS, data);
+        polls++;
+        if (polls > 2000) bench_fail($sformatf("%s: STATUS.bist_busy stays 1", what));
+      end while (data[1]);
+      wait_ports_open();
+      expect_results($sformatf("%s, after the ports reopened", what));
+      check_irq(9'h100, what);
+      apb_write_reg(REG_IRQ_STATUS, 32'h100);
+    endtask
+
+    task run_bist_results();
+      logic [31:0] data;
+      bit slverr;
+      int waits;
+
+      apb_write_reg(REG_IRQ_ENABLE, 32'h100);
+      clear_results();
+      clean_run_cycles = 0;
+      expect_results("after power-up");
+
+      // read only, and no start from a write to them
+      apb_raw(1, bist_memories_reg(2), 32'h0000_3FFF, data, slverr, waits);
+      apb_raw(1, bist_memories_reg(0), 32'h0000_0001, data, slverr, waits);
+      apb_raw(0, 12'h04C, '0, data, slverr, waits);
+      apb_raw(0, 12'h05C, '0, data, slverr, waits);
+      apb_raw(0, 12'h080, '0, data, slverr, waits);
+      pclk_cycles(4);
+      expect_reg(REG_STATUS, 32'h0, "STATUS after writes to BIST_MEMORIES");
+      expect_results("after writes to BIST_MEMORIES");
+
+      // traffic, then idle ports so that nothing takes an armed injection before the run
+      fill_queue_pool(4);
+      settings.home_mask = 8'hFF;
+      settings.multicast_percent = 10;
+      settings.close_percent = 8;
+      settings.bad_percent = 1;
+      random_traffic(30, 70);
+      tick(400);
+      stop_traffic();
+      tick(50);
+
+      // faults armed before the start
+      arm(1, INJ_PAGE_STATE, 0);
+      arm(2, INJ_RING, 8);
+      arm(4, INJ_OPEN_PAGE, 10);
+      arm(6, INJ_PAGE_STATE | INJ_DOUBLE, 0);
+      arm(7, INJ_RING, 8);
+      expect_slice(6, SR_INJECT, INJ_PAGE_STATE | INJ_DOUBLE, "INJECT armed");
+      expect_slice(7, SR_INJECT, INJ_RING, "INJECT armed");
+      start_results_run("the first results run");
+
+      // faults armed in the run, taken by the next batch of their kind
+      wait_slice_cycle(3800);
+      arm(3, INJ_PAGE_STATE, 4);
+      arm(1, INJ_OPEN_PAGE, 10);
+      wait_slice_cycle(4600);
+      check_results_so_far(14'h000F, "page-state batch 0 done");
+      expect_results("in the first run");
+      wait_slice_cycle(6900);
+      arm(4, INJ_OPEN_PAGE, 12);
+      arm(5, INJ_RING, 8);
+      wait_slice_cycle(9000);
+      check_results_so_far(14'h3CFF, "table batches done");
+      results_after_irq("the first results run");
+      check_run_cycles(0, 0, "the first results run");
+
+      // the results hold through traffic
+      random_traffic(35, 80);
+      tick(600);
+      drain_and_check("after the first results run");
+      expect_results("after traffic");
+
+      // a run with no fault replaces them
+      stop_traffic();
+      start_results_run("the second results run");
+      wait_slice_cycle(5000);
+      expect_results("in the second run");
+      check_results_so_far(14'h3FFF, "the second run");
+      results_after_irq("the second results run");
+      check_run_cycles(0, 0, "the second results run");
+      random_traffic(35, 80);
+      tick(300);
+      drain_and_check("after the second results run");
+    endtask
+
+    // Software that polls a slice register through a run has reads held by the gathering,
+    // and the next run must still gather its results and end. One read of the polling is
+    // aimed at the first lead of the sweep that was held.
+    task polled_run();
+      logic [31:0] data;
+      bit slverr;
+      int waits;
+      int reads;
+      int held;
+      int gap;
+      bit aimed;
+      bit aimed_held;
+
+      arm(3, INJ_PAGE_STATE, 0);
+      start_results_run("the polled run");
+      reads = 0;
+      held = 0;
+      gap = 1;
+      aimed = 0;
+      aimed_held = 0;
+      forever begin
+        if (!aimed && edge_count >= run_start_edge + clean_run_cycles - held_lead - POLL_AIM_CYCLES) begin
+          wait_lead(held_lead);
+        end
+        apb_raw(0, slice_reg(0, SR_BIST_RESULT), '0, data, slverr, waits);
+        reads++;
+        if (!aimed && edge_count >= run_start_edge + clean_run_cycles - held_lead) begin
+          aimed = 1;
+          aimed_held = slverr && waits != 0;
+        end
+        if (slverr && waits == 0) break;
+        if (slverr) held++;
+        if (!slverr && data[13:0] != '0) begin
+          bench_fail($sformatf("the polled run: slice 0 BIST_RESULT %h", data));
+        end
+        pclk_cycles(gap);
+        gap = gap % POLL_GAPS + 1;
+        if (reads > 4000) bench_fail("the polled run: slice reads never refused");
+      end
+      $display("the polled run: %0d reads of slice 0 BIST_RESULT, %0d held by the gathering",
+               reads, held);
+      if (!aimed_held) bench_fail("the polled run: the aimed read was not held by the gathering");
+      wait_run_end("the polled run", clean_run_cycles + RUN_DELAY_LIMIT);
+      check_run_cycles(0, RUN_DELAY_LIMIT, "the polled run");
+      wait_bist_end();
+      take_results();
+      expect_results("after the polled run");
+
+      // the next run, with nothing at its end
+      arm(5, INJ_RING, 8);
+      arm(7, INJ_OPEN_PAGE, 10);
+      start_results_run("the run after the polled run");
+      wait_run_end("the run after the polled run", clean_run_cycles);
+      check_run_cycles(0, 0, "the run after the polled run");
+      wait_bist_end();
+      take_results();
+      expect_results("after the run after the polled run");
+    endtask
+
+    // rst_n falls in the gathering or while the results are held, then one access starts in
+    // the first pclk cycle after it rises
+    task core_reset_then_read(int slice, string what);
+      logic [31:0] data;
+      bit slverr;
+      int waits;
+
+      @(negedge clk);
+      #(clk_period * 0.3);
+      rst_n = 1'b0;
+      #(clk_period * 40);
+      rst_n = 1'b1;
+      settings.resets_done++;
+      apb_raw(0, bist_memories_reg(slice), '0, data, slverr, waits);
+      if (!slverr || waits != 0) begin
+        bench_fail($sformatf("%s: read in the first cycle after rst_n rose answered slverr %0d after %0d wait states",
+                             what, slverr, waits));
+      end
+      apb_read(REG_STATUS, data);
+      if (!data[0]) bench_fail($sformatf("%s: STATUS %h without core_busy", what, data));
+      apb_raw(0, REG_BIST_STATUS, '0, data, slverr, waits);
+      if (!slverr || waits != 0) bench_fail($sformatf("%s: BIST_STATUS read while busy served", what));
+      clear_results();
+      expect_when_served(bist_memories_reg(slice), 32'h0, 1, what);
+      expect_results(what);
+      wait_ports_open();
+    endtask
+
+    // One slice access at a lead before the end of a run. Served before the gathering it
+    // delays nothing, served in flight as the gathering begins it delays the end, and held
+    // by the gathering it ends with slverr at the closing reset. Later than that the core is
+    // busy and it ends with slverr at once.
+    task slice_access_at(int lead, bit write, bit sweep = 0);
+      logic [31:0] data;
+      bit slverr;
+      int waits;
+      int outcome;
+      string what;
+
+      what = $sformatf("BIST_RESULT read %0d cycles before the end", lead);
+      if (write) what = $sformatf("INJECT write %0d cycles before the end", lead);
+      arm(4, INJ_PAGE_STATE, 0);
+      start_results_run(what);
+      wait_lead(lead);
+      apb_raw(write, slice_reg(4, write ? SR_INJECT : SR_BIST_RESULT), write ? INJ_RING : 0, data,
+              slverr, waits);
+      wait_run_end(what, clean_run_cycles + RUN_DELAY_LIMIT);
+      $display("%s: slverr %0d after %0d wait states, end %0d cycles late", what, slverr, waits,
+               run_cycles - clean_run_cycles);
+      if (!slverr) begin
+        check_run_cycles(0, RUN_DELAY_LIMIT, what);
+        if (!write && data[14:0] != 15'(planned_memories[4])) begin
+          bench_fail($sformatf("%s: BIST_RESULT %h, expected %h", what, data, planned_memories[4]));
+        end
+        if (run_cycles > clean_run_cycles && (flight_lead == 0 || lead < flight_lead)) flight_lead = lead;
+      end else begin
+        check_run_cycles(0, 0, what);
+        if (waits != 0 && lead > held_lead) begin
+          held_lead = lead;
+          held_setup = apb_setup_edge - run_start_edge;
+        end
+      end
+
+      // a later access never does better than an earlier one: served before the gathering,
+      // in flight as it begins, held, and refused at once
+      outcome = !slverr ? (run_cycles > clean_run_cycles ? 1 : 0) : (waits != 0 ? 2 : 3);
+      if (sweep && outcome < sweep_outcome) begin
+        bench_fail($sformatf("%s: outcome %0d after outcome %0d at a greater lead", what, outcome,
+                             sweep_outcome));
+      end
+      if (sweep) sweep_outcome = outcome;
+
+      wait_bist_end();
+      take_results();
+      expect_results($sformatf("after a %s", what));
+      if (write) expect_slice(4, SR_INJECT, 0, $sformatf("after a %s", what));
+      if (write && slverr && waits == 0) bench_fail($sformatf("%s: not held by the gathering", what));
+    endtask
+
+    task run_bist_results_resets();
+      logic [31:0] data;
+      bit slverr;
+      int waits;
+      bit abandoned;
+      longint reset_edge;
+
+      apb_write_reg(REG_IRQ_ENABLE, 32'h100);
+      clear_results();
+      clean_run_cycles = 0;
+
+      // a whole run gives the length of every run without an access at its end
+      arm(2, INJ_RING, 8);
+      arm(6, INJ_PAGE_STATE, 0);
+      start_results_run("the first run");
+      wait_run_end("the first run", RUN_CYCLES_MAX);
+      check_run_cycles(0, 0, "the first run");
+      start_latency = int'(run_start_edge - start_setup_edge);
+      wait_bist_end();
+      take_results();
+      expect_results("after the first run");
+      apb_raw(0, REG_BIST_STATUS, '0, data, slverr, waits);
+      core_waits = waits;
+      $display("ports closed %0d cycles after the start's setup, %0d wait states in a core-side read",
+               start_latency, core_waits);
+
+      // slice accesses swept across the end of a run
+      held_lead = 0;
+      flight_lead = 0;
+      sweep_outcome = 0;
+      for (int lead = SWEEP_LEAD_FIRST; lead >= SWEEP_LEAD_LAST; lead -= 8) slice_access_at(lead, 0, 1);
+      if (held_lead == 0) bench_fail("no slice read of the sweep was held by the gathering");
+      if (flight_lead == 0) bench_fail("no slice read of the sweep was in flight as the gathering began");
+      $display("slice reads held from %0d cycles before the end (setup %0d cycles after the ports closed), in flight at the gathering from %0d",
+               held_lead, held_setup, flight_lead);
+
+      // a held write has no effect
+      slice_access_at(held_lead, 1);
+      polled_run();
+
+      // Core reset in the gathering, as long after the first held read's setup as the start
+      // took to close the ports. The run and its results are lost.
+      arm(1, INJ_OPEN_PAGE, 10);
+      start_results_run("the run cut by a core reset");
+      reset_edge = run_start_edge + held_setup + start_latency;
+      while (edge_count < reset_edge) tick();
+      core_reset_then_read(2, "core reset in the gathering");
+      apb_read(REG_IRQ_STATUS, data);
+      if (data[8]) bench_fail("core reset in the gathering: IRQ bit 8 set, the results were taken");
+      if (irq_rises != irq_rises_before) bench_fail("core reset in the gathering: apb_irq rose");
+
+      // apb reset in the gathering, with a slice read in flight that it abandons
+      arm(3, INJ_PAGE_STATE, 0);
+      arm(5, INJ_RING, 8);
+      start_results_run("the run with an apb reset");
+      wait_lead(flight_lead);
+      fork
+        apb_access(0, slice_reg(3, SR_RING_COUNT), '0, data, slverr, waits, abandoned);
+        begin
+          while (edge_count < run_start_edge + clean_run_cycles - flight_lead + start_latency + 8) begin
+            @(posedge pclk);
+          end
+          #2.0;
+          presetn = 1'b0;
+          settings.apb_resets_done++;
+          settings.apb_abort = 1;
+        end
+      join
+      if (!abandoned) bench_fail("the RING_COUNT read was not in flight at the apb reset");
+      pclk_cycles(5);
+      settings.apb_abort = 0;
+      #2.0;
+      presetn = 1'b1;
+      pclk_cycles(3);
+      expect_reg(REG_STATUS, 32'h3, "STATUS after an apb reset in the gathering");
+      wait_bist_end();
+      take_results();
+      expect_results("after an apb reset in the gathering");
+      apb_read(REG_IRQ_STATUS, data);
+      $display("IRQ_STATUS %h after a run that ended in an apb reset", data);
+      apb_write_reg(REG_IRQ_ENABLE, 32'h100);
+
+      // apb reset while the results are held
+      @(posedge pclk);
+      #2.0;
+      presetn = 1'b0;
+      settings.apb_resets_done++;
+      pclk_cycles(4);
+      #2.0;
+      presetn = 1'b1;
+      apb_access(0, bist_memories_reg(5), '0, data, slverr, waits, abandoned);
+      if (abandoned || slverr || data != 32'(held_memories[5])) begin
+        bench_fail($sformatf("read in the first cycle after an apb reset: rdata %h slverr %0d, expected %h",
+                             data, slverr, held_memories[5]));
+      end
+      expect_results("after an apb reset with the results held");
+      expect_reg(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an apb reset");
+      apb_write_reg(REG_IRQ_ENABLE, 32'h100);
+
+      // core reset while the results are held
+      core_reset_then_read(3, "core reset with the results held");
+
+      // a start written in the gathering is ignored
+      arm(0, INJ_OPEN_PAGE, 10);
+      start_results_run("the run with a start in the gathering");
+      wait_lead(held_lead);
+      apb_write_reg(REG_BIST_CTRL, 32'h1);
+      wait_run_end("the run with a start in the gathering", clean_run_cycles);
+      check_run_cycles(0, 0, "the run with a start in the gathering");
+      wait_bist_end();
+      take_results();
+      expect_results("after a start in the gathering");
+      tick(600);
+      if (ports_closings != closings_before + 1) bench_fail("a start in the gathering began a run");
+      expect_reg(REG_STATUS, 32'h0, "STATUS after a start in the gathering");
+      expect_reg(REG_BIST_CTRL, 32'h0, "BIST_CTRL after a start in the gathering");
+
+      // a top register read in the gathering is served at once with the last results
+      arm(7, INJ_RING, 8);
+      start_results_run("the run with a top read in the gathering");
+      wait_lead(held_lead);
+      apb_raw(0, bist_memories_reg(0), '0, data, slverr, waits);
+      if (slverr || data != 32'(held_memories[0]) || waits > core_waits + 1) begin
+        bench_fail($sformatf("BIST_MEMORIES read in the gathering: rdata %h slverr %0d after %0d wait states",
+                             data, slverr, waits));
+      end
+      wait_run_end("the run with a top read in the gathering", clean_run_cycles);
+      check_run_cycles(0, 0, "the run with a top read in the gathering");
+      wait_bist_end();
+      take_results();
+      expect_results("after a top read in the gathering");
+
+      // A read of slice 3 just before the start leaves a response on its link that differs
+      // from the held results, and BIST_MEMORIES of slice 3 is read a pclk cycle later than
+      // the read above, while the top collects the responses.
+      arm(3, INJ_RING, 8);
+      read_slice(3, SR_RING_COUNT, waits);
+      start_results_run("the run with a late top read in the gathering");
+      wait_lead(held_lead - 8);
+      apb_raw(0, bist_memories_reg(3), '0, data, slverr, waits);
+      if (slverr || data != 32'(held_memories[3])) begin
+        bench_fail($sformatf("BIST_MEMORIES of slice 3 read late in the gathering: rdata %h slverr %0d, expected %h",
+                             data, slverr, held_memories[3]));
+      end
+      wait_run_end("the run with a late top read in the gathering", clean_run_cycles);
+      check_run_cycles(0, 0, "the run with a late top read in the gathering");
+      wait_bist_end();
+      take_results();
+      expect_results("after a late top read in the gathering");
+
+      // The last slice read of the sweep that was served in flight reaches the slice after
+      // every slice has ended its run, so BIST_RESULT shows done.
+      arm(0, INJ_PAGE_STATE, 0);
+      start_results_run("the run with slice 0 read in flight");
+      wait_lead(flight_lead);
+      apb_raw(0, slice_reg(0, SR_BIST_RESULT), '0, data, slverr, waits);
+      if (slverr || data != {16'h0, 2'b10, planned_memories[0]}) begin
+        bench_fail($sformatf("slice 0 BIST_RESULT read in flight at the gathering: rdata %h slverr %0d, expected %h",
+                             data, slverr, {16'h0, 2'b10, planned_memories[0]}));
+      end
+      wait_run_end("the run with slice 0 read in flight", clean_run_cycles + RUN_DELAY_LIMIT);
+      check_run_cycles(1, RUN_DELAY_LIMIT, "the run with slice 0 read in flight");
+      wait_bist_end();
+      take_results();
+      expect_results("after slice 0 read in flight");
+
+      shifted_ring_count_read();
+
+      random_traffic(35, 80);
+      tick(300);
+      drain_and_check("after the results runs");
+    endtask
+
+    // Every access of the sweep starts on one pclk phase against the run, and on that phase
+    // pclk never samples the core's acknowledge of a held read before the closing reset's
+    // core_busy. Holding pclk two clk periods longer in the run opens that window, and a
+    // RING_COUNT read of slice 4 then starts two cycles after the first held read of the
+    // sweep. It may end with slverr or with RING_COUNT, but never with BIST_RESULT.
+    task shifted_ring_count_read();
+      logic [31:0] data;
+      bit slverr;
+      int waits;
+      int ring_count;
+      longint aim;
+      string what;
+
+      what = "RING_COUNT read on a shifted pclk";
+      read_slice(4, SR_RING_COUNT, ring_count);
+      arm(4, INJ_PAGE_STATE, 0);
+      if (ring_count == {16'h0, 2'b10, planned_memories[4]}) begin
+        bench_fail($sformatf("%s: RING_COUNT %h equals the expected BIST_RESULT", what, ring_count));
+      end
+      start_results_run(what);
+
+      // stretch pclk once while the bus is idle
+      wait_slice_cycle(held_setup / 2);
+      @(negedge pclk);
+      pclk_stretch_ns = clk_period * PCLK_SHIFT_CYCLES;
+      pclk_cycles(2);
+
+      aim = run_start_edge + held_setup + PCLK_SHIFT_CYCLES;
+      while (edge_count < aim - 8) @(negedge pclk);
+      apb_raw(0, slice_reg(4, SR_RING_COUNT), '0, data, slverr, waits);
+      if (apb_setup_edge != aim) begin
+        bench_fail($sformatf("%s: setup %0d cycles after the ports closed, aimed at %0d", what,
+                             apb_setup_edge - run_start_edge, aim - run_start_edge));
+      end
+      wait_run_end(what, clean_run_cycles + PCLK_SHIFT_CYCLES + RUN_DELAY_LIMIT);
+      $display("%s: setup %0d cycles after the ports closed, slverr %0d after %0d wait states, rdata %h",
+               what, apb_setup_edge - run_start_edge, slverr, waits, data);
+      if (!slverr && data != 32'(ring_count)) begin
+        bench_fail($sformatf("%s: rdata %h, expected RING_COUNT %h", what, data, ring_count));
+      end
+      if (slverr && waits == 0) bench_fail($sformatf("%s: refused at once", what));
+
+      wait_bist_end();
+      take_results();
+      expect_results($sformatf("after a %s", what));
+    endtask
+
   endclass
 
   bench_runs runs;
@@ -2576,6 +3385,8 @@
     rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
     void'(rand32());
     watchdog_edges = test_name == "ecc" ? 80000 : test_name inside {"bist", "exhaust"} ? 60000 : 24000;
+    if (test_name == "bist") watchdog_edges = 140000;
+    if (test_name == "apb_reset") watchdog_edges = 220000;
     $display("test %s seed %0d clk %.3f ns", test_name, seed, clk_period);
 
     runs = new();
@@ -2584,12 +3395,26 @@
       "workload": runs.run_workload();
       "random": runs.run_random();
       "partial_close": runs.run_partial_close();
-      "contention": runs.run_contention();
+      "contention": begin
+        runs.run_contention();
+        runs.run_window_after_random();
+      end
+      "contention_unaligned": runs.run_contention(0);
       "exhaust": runs.run_exhaust();
       "ecc": runs.run_ecc();
-      "bist": runs.run_bist();
+      "bist": begin
+        runs.run_bist();
+        runs.core_reset(8);
+        runs.tick(20);
+        runs.wait_core_idle();
+        runs.wait_ports_open();
+        runs.run_bist_results();
+      end
       "core_reset": runs.run_core_reset();
-      "apb_reset": runs.run_apb_reset();
+      "apb_reset": begin
+        runs.run_apb_reset();
+        runs.run_bist_results_resets();
+      end
       "cases": runs.run_cases();
       "irq": runs.run_irq();
       default: bench_fail($sformatf("unknown test %s", test_name));
--- a/tb/bmu_tb_pkg.sv
+++ b/tb/bmu_tb_pkg.sv
@@ -24,6 +24,7 @@
   localparam logic [11:0] REG_BIST_CTRL = 12'h040;
   localparam logic [11:0] REG_BIST_STATUS = 12'h044;
   localparam logic [11:0] REG_POOL_STATUS = 12'h048;
+  localparam logic [11:0] REG_BIST_MEMORIES = 12'h060;
   localparam logic [31:0] ID_VALUE = 32'h424D_5501;
 
   // slice registers
@@ -77,6 +78,10 @@
     return 12'h100 + 12'(slice * 'h40) + 12'(index * 4);
   endfunction
 
+  function automatic logic [11:0] bist_memories_reg(int slice);
+    return REG_BIST_MEMORIES + 12'(slice * 4);
+  endfunction
+
   function automatic int page_home(logic [13:0] page);
     return int'(page[13:11]);
   endfunction
--- a/tb/bmu_test_mode_tb.sv
+++ b/tb/bmu_test_mode_tb.sv
@@ -27,6 +27,9 @@
   logic [47:0] alloc_rsp_tag;
   logic [15:0] alloc_rsp_status;
   logic [7:0] rel_ready;
+  logic apb_sel = 1'b0;
+  logic apb_enable = 1'b0;
+  logic [11:0] apb_addr = '0;
   logic [31:0] apb_rdata;
   logic apb_ready;
   logic apb_slverr;
@@ -61,10 +64,10 @@
     .rel_page         (112'h0),
     .rel_cell         (32'h0),
     .rel_ready        (rel_ready),
-    .apb_sel          (1'b0),
-    .apb_enable       (1'b0),
+    .apb_sel          (apb_sel),
+    .apb_enable       (apb_enable),
     .apb_write        (1'b0),
-    .apb_addr         (12'h000),
+    .apb_addr         (apb_addr),
     .apb_wdata        (32'h0),
     .apb_rdata        (apb_rdata),
     .apb_ready        (apb_ready),
@@ -193,6 +196,25 @@
     rst_n = 1'b1;
     expect_ports(8'h00, "rst_n high again after two scan_clk0 edges");
 
+    // the APB registers take scan_clk0 in place of pclk
+    apb_sel = 1'b1;
+    apb_addr = REG_ID;
+    pulse(CLOCK_PCLK, 2);
+    #0.5;
+    if (apb_ready !== 1'b0) fail("apb_ready rose on pclk edges in test mode");
+    pulse(0);
+    #0.5;
+    if (apb_ready !== 1'b1 || apb_slverr !== 1'b0 || apb_rdata !== ID_VALUE) begin
+      fail($sformatf("ID read on scan_clk0: apb_ready %b apb_slverr %b apb_rdata %h", apb_ready,
+                     apb_slverr, apb_rdata));
+    end
+    apb_enable = 1'b1;
+    pulse(0);
+    apb_sel = 1'b0;
+    apb_enable = 1'b0;
+    #0.5;
+    if (apb_ready !== 1'b0) fail("apb_ready still high after the ID read on scan_clk0");
+
     $display("BENCH PASS");
     $finish;
   end

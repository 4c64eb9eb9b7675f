module bmu_tb;

  import bmu_tb_pkg::*;
  import bmu_ref_model_pkg::*;

  typedef enum int {
    INGRESS_IDLE,
    INGRESS_WORKLOAD,
    INGRESS_RANDOM
  } ingress_mode_e;

  typedef enum int {
    EGRESS_IDLE,
    EGRESS_WORKLOAD,
    EGRESS_RANDOM
  } egress_mode_e;

  localparam int APB_WAIT_LIMIT = 64;
  localparam int REOPEN_MIN_CYCLES = 1000;
  localparam int REOPEN_MAX_CYCLES = 3000;
  localparam int BIST_MIN_CYCLES = 9000;
  localparam int RESPONSE_LIMIT = 4000;

  // The SRAM batch check starts once traffic can no longer reach an SRAM: this many edges
  // after rst_n falls, when every slice is in reset, and after the last answer of a drain
  // before BIST, when close updates in flight have landed.
  localparam int BATCH_RESET_EDGES = 12;
  localparam int BATCH_BIST_EDGES = 64;

  // ready is sampled low from this edge after rst_n falls, and leases end one edge later
  localparam int READY_FALL_EDGE = 3;

  // clocks and resets
  // Bench state that processes read at time 0 has declared values, since a random start
  // state also fills the bench's own variables.
  real clk_period = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // allocation ports
  logic [7:0] alloc_req_valid;
  logic [95:0] alloc_req_queue;
  logic [39:0] alloc_req_copies;
  logic [7:0] alloc_req_close;
  logic [47:0] alloc_req_tag;
  logic [7:0] alloc_req_ready;
  logic [7:0] alloc_rsp_valid;
  logic [111:0] alloc_rsp_page;
  logic [31:0] alloc_rsp_cell;
  logic [47:0] alloc_rsp_tag;
  logic [15:0] alloc_rsp_status;

  // release ports
  logic [7:0] rel_valid;
  logic [111:0] rel_page;
  logic [31:0] rel_cell;
  logic [7:0] rel_ready;

  // apb
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic apb_irq;

  // scan, tied off
  logic [15:0] scan_out;

  bmu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_clk0        (1'b0),
    .scan_clk1        (1'b0),
    .scan_clk2        (1'b0),
    .scan_clk3        (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .alloc_req_valid  (alloc_req_valid),
    .alloc_req_queue  (alloc_req_queue),
    .alloc_req_copies (alloc_req_copies),
    .alloc_req_close  (alloc_req_close),
    .alloc_req_tag    (alloc_req_tag),
    .alloc_req_ready  (alloc_req_ready),
    .alloc_rsp_valid  (alloc_rsp_valid),
    .alloc_rsp_page   (alloc_rsp_page),
    .alloc_rsp_cell   (alloc_rsp_cell),
    .alloc_rsp_tag    (alloc_rsp_tag),
    .alloc_rsp_status (alloc_rsp_status),
    .rel_valid        (rel_valid),
    .rel_page         (rel_page),
    .rel_cell         (rel_cell),
    .rel_ready        (rel_ready),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .apb_irq          (apb_irq)
  );

  bmu_ref_model model = new();

  // Knobs that the test sequences set and the port processes read live in an object, since
  // a module variable can lose a write in Verilator 5.046 when a loop that waits follows it.
  class bench_settings;
    ingress_mode_e ingress_mode = INGRESS_IDLE;
    egress_mode_e egress_mode = EGRESS_IDLE;
    int request_percent = 0;
    int release_percent = 0;
    int multicast_percent = 0;
    int close_percent = 0;
    int bad_percent = 0;
    bit close_plan = 0;
    int workload_queues = 0;
    bit workload_in_order = 0;
    int workload_copies = 0;
    int workload_close_percent = 0;
    bit workload_close_all = 0;
    logic [7:0] home_mask = 0;
    logic [7:0] egress_skip_homes = 0;
    bit window_on = 0;
    longint window_cycles = 0;
    longint window_requests = 0;
    longint window_releases = 0;
    longint window_release_gaps = 0;
    longint window_release_stalls = 0;
    longint window_request_stalls = 0;
    int window_latency = 0;
    bit ready_low_seen = 0;
    bit x_check = 0;
    bit ports_shut = 0;
    bit responses_shut = 0;
    longint reopen_earliest = 0;
    longint reopen_latest = 0;
    bit reset_seen = 0;
    int reset_edges = 0;
    bit powered = 0;
    int resets_done = 0;
    bit apb_abort = 0;
    int held_requests = 0;
    int held_releases = 0;
    bit core_busy_seen = 0;
    int apb_resets_done = 0;
    int lease_queue = 400;
    longint bist_batches_from = 0;
  endclass

  bench_settings settings = new();

  // run state
  string test_name;
  int seed;
  longint edge_count = 0;
  longint watchdog_edges = 24000;
  int bench_errors = 0;
  int reset_falls = 0;
  int apb_reset_falls = 0;

  // ingress
  bench_request_t drive_request[PORTS];
  bench_request_t directed[PORTS][$];
  bench_request_t inflight[PORTS][TAGS];
  bit inflight_live[PORTS][TAGS];
  longint inflight_at[PORTS][TAGS];
  bit inflight_window[PORTS][TAGS];
  logic [63:0] tag_busy[PORTS];
  bench_response_t responses[int];
  int next_id;

  // workload queues opened in order, by home
  int workload_next[HOMES];

  // random traffic
  logic [11:0] queue_pool[$];
  int close_countdown[QUEUES];

  // egress
  logic [17:0] tokens[HOMES * 8][$];
  int token_count;
  bench_release_t drive_release[PORTS];
  bench_release_t release_queue[PORTS][$];

  // figures
  int latency_count[16];

  // sram batches
  longint batch_cycles = 0;
  int batch_peak_mw = 0;
  bit batch_names_checked = 0;

  // apb master
  bit apb_go = 0;
  bit apb_cmd_write;
  bit apb_cmd_checked;
  logic [11:0] apb_cmd_addr;
  logic [31:0] apb_cmd_wdata;
  logic [31:0] apb_out_rdata;
  bit apb_out_slverr;
  int apb_out_waits;
  bit apb_out_abandoned;
  logic [11:0] apb_served_addr;
  bit apb_served_write;
  bit apb_reset_seen = 0;
  int apb_reset_edges = 0;

  // Loop bounds are variables so that Verilator keeps these loops rolled. Unrolled, they
  // made the build several times slower.
  int port_count = PORTS;
  int tag_count = TAGS;
  int home_count = HOMES;
  int bank_count = 8;
  int class_count = HOMES * 8;

  // random numbers, the same in every simulator
  longint unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1) return 0;
    return int'(rand32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  // stop at the first mismatch
  function automatic void bench_fail(string message);
    bench_errors++;
    if (bench_errors == 1 && model.errors == 0) begin
      $display("BENCH FAIL cycle %0d: %s", edge_count, message);
    end
    $fatal(1, "stopped at the first mismatch");
  endfunction

  // clocks
  initial begin
    clk_period = 1.25;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // closed ports, response silence and reset edges
  always @(negedge rst_n) begin
    reset_falls++;
    settings.reset_seen = 1;
    settings.reset_edges = 0;
    settings.reopen_earliest = 64'h7FFF_FFFF_FFFF_FFFF;
    settings.reopen_latest = 64'h7FFF_FFFF_FFFF_FFFF;
  end

  always @(posedge rst_n) begin
    settings.reopen_earliest = edge_count + REOPEN_MIN_CYCLES;
    settings.reopen_latest = edge_count + REOPEN_MAX_CYCLES;
  end

  always @(negedge presetn) begin
    apb_reset_falls++;
    apb_reset_seen = 1;
    apb_reset_edges = 0;
  end

  // apb outputs are quiet while the apb domain is in reset
  always @(posedge pclk) begin
    if (apb_reset_seen) begin
      apb_reset_edges++;
      if (presetn) begin
        apb_reset_seen = 0;
      end else if (apb_reset_edges >= 4) begin
        if (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== '0 || apb_irq !== 1'b0) begin
          bench_fail($sformatf("apb outputs not 0 in apb reset: ready %b slverr %b rdata %h irq %b",
                               apb_ready, apb_slverr, apb_rdata, apb_irq));
        end
      end
    end else if (settings.x_check && $isunknown({apb_ready, apb_irq})) begin
      bench_fail("apb_ready or apb_irq unknown");
    end
  end

  // port monitor
  always @(posedge clk) begin
    edge_count++;
    model.start_cycle(edge_count);
    if (edge_count > watchdog_edges) begin
      bench_fail($sformatf("watchdog after %0d cycles in test %s", edge_count, test_name));
    end
    check_port_state();
    if (settings.powered) begin
      collect_responses();
      collect_requests();
      collect_releases();
    end
    model.settle();
    check_lost_requests();
    if (model.errors != 0) begin
      $fatal(1, "stopped at the first mismatch");
    end
    if (settings.window_on) begin
      settings.window_cycles++;
      settings.window_requests += $countones(alloc_req_valid & alloc_req_ready);
      settings.window_releases += $countones(rel_valid & rel_ready);
      settings.window_release_gaps += $countones(~rel_valid);
      settings.window_release_stalls += $countones(rel_valid & ~rel_ready);
      settings.window_request_stalls += $countones(alloc_req_valid & ~alloc_req_ready);
    end
  end

  function automatic void check_port_state();
    if (settings.reset_seen) begin
      settings.reset_edges++;
      if (settings.reset_edges == READY_FALL_EDGE) begin
        settings.ports_shut = 1;
        if (settings.powered) begin
          settings.held_requests += $countones(alloc_req_valid);
          settings.held_releases += $countones(rel_valid);
        end
      end
    end

    // The sample after the reset edge already shows the silence, so leases end before it is
    // judged. Outputs are judged only once rst_n has been low this long, because a random
    // start state means nothing before the reset reaches the ports.
    if (settings.reset_seen && settings.reset_edges == READY_FALL_EDGE + 1 &&
        (settings.powered || !rst_n)) begin
      end_leases();
      settings.responses_shut = 1;
      settings.powered = 1;
    end
    // outputs mean nothing from power-up until the reset has acted
    if (settings.ports_shut && settings.powered) begin
      if ($isunknown({alloc_req_ready, rel_ready})) begin
        if (settings.x_check) begin
          bench_fail("ready unknown while the ports are closed");
        end
      end else if (alloc_req_ready != 8'h00 || rel_ready != 8'h00) begin
        if (settings.reset_seen && settings.reset_edges == READY_FALL_EDGE) begin
          bench_fail($sformatf("ports not closed: alloc_req_ready %b rel_ready %b",
                               alloc_req_ready, rel_ready));
        end else if (edge_count < settings.reopen_earliest) begin
          bench_fail($sformatf("ports reopened %0d cycles too early",
                               settings.reopen_earliest - edge_count));
        end else begin
          settings.ports_shut = 0;
          settings.responses_shut = 0;
          settings.reset_seen = 0;
          settings.bist_batches_from = 0;
        end
      end else if (edge_count > settings.reopen_latest) begin
        bench_fail("ports still closed long after the reset ended");
      end
    end
    if (settings.responses_shut && alloc_rsp_valid !== 8'h00 &&
        (settings.x_check || !$isunknown(alloc_rsp_valid))) begin
      bench_fail($sformatf("alloc_rsp_valid %b while the core is reset or swept", alloc_rsp_valid));
    end
    if (settings.x_check && !settings.reset_seen &&
        $isunknown({alloc_req_ready, rel_ready, alloc_rsp_valid})) begin
      bench_fail("ready or response valid unknown");
    end
    if (alloc_req_ready != 8'hFF) begin
      settings.ready_low_seen = 1;
    end
  endfunction

  function automatic void collect_responses();
    bench_request_t request;
    bench_response_t response;
    logic [5:0] tag;
    int latency;

    for (int port = 0; port < port_count; port++) begin
      if (alloc_rsp_valid[port] === 1'b1) begin
        tag = alloc_rsp_tag[port * 6 +: 6];
        response.port = port;
        response.tag = tag;
        response.status = alloc_rsp_status[port * 2 +: 2];
        response.page = alloc_rsp_page[port * 14 +: 14];
        response.cell_index = alloc_rsp_cell[port * 4 +: 4];
        response.arrived_at = edge_count;
        if ($isunknown({tag, response.status, response.page, response.cell_index})) begin
          bench_fail($sformatf("port %0d response fields unknown", port));
        end
        latency = model.respond(port, tag, response.status, response.page, response.cell_index);
        response.latency = latency;
        if (inflight_live[port][tag]) begin
          request = inflight[port][tag];
          inflight_live[port][tag] = 0;
          tag_busy[port][tag] = 1'b0;
          if (inflight_window[port][tag] && latency >= 0) begin
            latency_count[latency < 15 ? latency : 15]++;
          end
          if (inflight_window[port][tag] && latency > settings.window_latency) begin
            settings.window_latency = latency;
          end
          if (response.status == ST_OK && !request.keep) begin
            for (int copy = 0; copy < int'(request.copies); copy++) begin
              add_token(response.page, response.cell_index);
            end
          end
          if (request.id != 0) begin
            responses[request.id] = response;
          end
        end
      end
    end
  endfunction

  function automatic void collect_requests();
    for (int port = 0; port < port_count; port++) begin
      if (alloc_req_valid[port] && alloc_req_ready[port] === 1'b1) begin
        model.accept(port, drive_request[port].queue, drive_request[port].copies,
                     drive_request[port].close, drive_request[port].tag);
        inflight[port][drive_request[port].tag] = drive_request[port];
        inflight_live[port][drive_request[port].tag] = 1;
        inflight_at[port][drive_request[port].tag] = edge_count;
        inflight_window[port][drive_request[port].tag] = settings.window_on;
        drive_request[port].valid = 0;
      end
    end
  endfunction

  function automatic void collect_releases();
    for (int port = 0; port < port_count; port++) begin
      if (rel_valid[port] && rel_ready[port] === 1'b1) begin
        model.release_cell(port, drive_release[port].page, drive_release[port].cell_index);
        drive_release[port].valid = 0;
      end
    end
  endfunction

  function automatic void check_lost_requests();
    for (int port = 0; port < port_count; port++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (inflight_live[port][tag] && edge_count - inflight_at[port][tag] > RESPONSE_LIMIT) begin
          bench_fail($sformatf("port %0d tag %0d queue %03h unanswered for %0d cycles", port, tag,
                               inflight[port][tag].queue, RESPONSE_LIMIT));
        end
      end
    end
  endfunction

  // every lease ends, egress drops what it holds
  function automatic void end_leases();
    model.end_leases();
    for (int port = 0; port < port_count; port++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (inflight_live[port][tag]) begin
          inflight_live[port][tag] = 0;
          tag_busy[port][tag] = 1'b0;
        end
      end
      drive_release[port].valid = 0;
      release_queue[port].delete();
    end
    for (int index = 0; index < class_count; index++) begin
      tokens[index].delete();
    end
    token_count = 0;
  endfunction

  function automatic void add_token(logic [13:0] page, logic [3:0] cell_index);
    tokens[page_home(page) * 8 + page_bank(page)].push_back({page, cell_index});
    token_count++;
  endfunction

  function automatic int home_tokens(int home);
    int count;

    count = 0;
    for (int bank = 0; bank < bank_count; bank++) begin
      count += tokens[home * 8 + bank].size();
    end
    return count;
  endfunction

  function automatic int releasable_tokens();
    int count;

    count = 0;
    for (int home = 0; home < home_count; home++) begin
      if (!settings.egress_skip_homes[home]) begin
        count += home_tokens(home);
      end
    end
    return count;
  endfunction

  function automatic int take_tag(int port);
    for (int tag = 0; tag < tag_count; tag++) begin
      if (!tag_busy[port][tag]) begin
        tag_busy[port][tag] = 1'b1;
        return tag;
      end
    end
    return -1;
  endfunction

  // ingress and egress drive between edges
  always @(negedge clk) begin
    drive_ingress();
    drive_egress();
  end

  // In a sweep or a BIST run a slice may enable only SRAMs of one batch in each cycle.
  always @(negedge clk) begin
    check_sram_batches();
  end

  function automatic void check_sram_batches();
    logic [13:0] enabled;
    int power_mw;
    bit fits;
    bit active;

    active = (settings.reset_seen && settings.reset_edges >= BATCH_RESET_EDGES) ||
             (settings.bist_batches_from != 0 && edge_count >= settings.bist_batches_from);
    if (active && !batch_names_checked) begin
      batch_names_checked = 1;
      if (bmu_sram_batch_pkg::unnamed != 0) begin
        bench_fail($sformatf("%0d SRAM models are in no slice or have no number",
                             bmu_sram_batch_pkg::unnamed));
      end
      for (int slice = 0; slice < home_count; slice++) begin
        for (int sram = 0; sram < 14; sram++) begin
          if (!bmu_sram_batch_pkg::present[slice * 14 + sram]) begin
            bench_fail($sformatf("slice %0d SRAM %0d has no batch probe", slice, sram));
          end
        end
      end
    end
    for (int slice = 0; slice < home_count; slice++) begin
      enabled = '0;
      power_mw = 0;
      for (int sram = 0; sram < 14; sram++) begin
        if (bmu_sram_batch_pkg::enabled[slice * 14 + sram]) begin
          enabled[sram] = 1'b1;
          power_mw += bmu_sram_batch_pkg::POWER_MW[sram];
        end
        bmu_sram_batch_pkg::enabled[slice * 14 + sram] = 0;
      end
      if (active) begin
        fits = 0;
        for (int batch = 0; batch < 5; batch++) begin
          if ((enabled & ~bmu_sram_batch_pkg::BATCHES[batch]) == '0) fits = 1;
        end
        if (!fits) begin
          bench_fail($sformatf("slice %0d enables SRAMs %014b in one cycle, %0d mW, outside every batch",
                               slice, enabled, power_mw));
        end
        if (power_mw > batch_peak_mw) batch_peak_mw = power_mw;
      end
    end
    if (active) batch_cycles++;
  endfunction

  function automatic logic [11:0] pick_queue();
    logic [11:0] queue;

    for (int attempt = 0; attempt < 16; attempt++) begin
      queue = queue_pool[rand_below(queue_pool.size())];
      if (settings.home_mask[queue_home(queue)]) begin
        return queue;
      end
    end
    return queue_pool[0];
  endfunction

  function automatic void drive_ingress();
    longint next_edge;
    bench_request_t request;
    int tag;
    int home;

    next_edge = edge_count + 1;
    for (int port = 0; port < port_count; port++) begin
      if (!drive_request[port].valid) begin
        home = -1;
        request.valid = 0;
        request.id = 0;
        request.keep = 0;
        if (directed[port].size() > 0) begin
          request = directed[port][0];
          request.valid = 1;
        end else if (settings.ingress_mode == INGRESS_WORKLOAD) begin
          home = (port + int'(next_edge % HOMES)) % HOMES;
          request.valid = settings.home_mask[home];
          request.queue = make_queue(home, settings.workload_in_order
                                           ? workload_next[home] % settings.workload_queues
                                           : rand_below(settings.workload_queues));
          request.copies = 5'(settings.workload_copies);
          request.close = settings.workload_close_all || chance(settings.workload_close_percent);
        end else if (settings.ingress_mode == INGRESS_RANDOM && queue_pool.size() > 0 &&
                     chance(settings.request_percent)) begin
          request.valid = 1;
          request.queue = pick_queue();
          if (chance(settings.bad_percent)) begin
            request.copies = 5'd0;
          end else if (chance(settings.multicast_percent)) begin
            request.copies = 5'(1 + rand_below(31));
          end else begin
            request.copies = 5'(1 + rand_below(2));
          end
          if (settings.close_plan) begin
            if (close_countdown[request.queue] == 0) begin
              close_countdown[request.queue] = chance(25) ? 1 : 1 + rand_below(15);
            end
            request.close = close_countdown[request.queue] == 1;
            close_countdown[request.queue]--;
          end else begin
            request.close = chance(settings.close_percent);
          end
        end
        if (request.valid) begin
          tag = take_tag(port);
          if (tag >= 0) begin
            request.tag = 6'(tag);
            drive_request[port] = request;
            if (directed[port].size() > 0 && request.id == directed[port][0].id) begin
              void'(directed[port].pop_front());
            end else if (home >= 0) begin
              workload_next[home]++;
            end
          end
        end
      end
      alloc_req_valid[port] = drive_request[port].valid;
      alloc_req_queue[port * 12 +: 12] = drive_request[port].valid ? drive_request[port].queue : '0;
      alloc_req_copies[port * 5 +: 5] = drive_request[port].valid ? drive_request[port].copies : '0;
      alloc_req_close[port] = drive_request[port].valid & drive_request[port].close;
      alloc_req_tag[port * 6 +: 6] = drive_request[port].valid ? drive_request[port].tag : '0;
    end
  endfunction

  function automatic bit pop_token(int class_index, bit anywhere, output logic [17:0] token);
    int position;

    if (tokens[class_index].size() == 0) begin
      return 0;
    end
    position = anywhere ? rand_below(tokens[class_index].size()) : 0;
    token = tokens[class_index][position];
    tokens[class_index].delete(position);
    token_count--;
    return 1;
  endfunction

  function automatic void drive_egress();
    longint next_edge;
    logic [17:0] token;
    int home;
    int start;
    int class_index;
    bit found;

    next_edge = edge_count + 1;
    for (int port = 0; port < port_count; port++) begin
      if (!drive_release[port].valid) begin
        found = 0;
        if (release_queue[port].size() > 0) begin
          if (release_queue[port][0].not_before <= next_edge) begin
            drive_release[port] = release_queue[port].pop_front();
            drive_release[port].valid = 1;
          end
        end else if (settings.egress_mode == EGRESS_WORKLOAD) begin
          home = (port + int'(next_edge % HOMES)) % HOMES;
          if (!settings.egress_skip_homes[home]) begin
            for (int step = 0; step < bank_count && !found; step++) begin
              class_index = home * 8 + int'((next_edge + step) % 8);
              found = pop_token(class_index, 1, token);
            end
          end
        end else if (settings.egress_mode == EGRESS_RANDOM && token_count > 0 &&
                     chance(settings.release_percent)) begin
          start = rand_below(HOMES * 8);
          for (int step = 0; step < class_count && !found; step++) begin
            class_index = (start + step) % (HOMES * 8);
            if (!settings.egress_skip_homes[class_index / 8]) begin
              found = pop_token(class_index, 1, token);
            end
          end
        end
        if (found) begin
          drive_release[port].valid = 1;
          drive_release[port].page = token[17:4];
          drive_release[port].cell_index = token[3:0];
        end
      end
      rel_valid[port] = drive_release[port].valid;
      rel_page[port * 14 +: 14] = drive_release[port].valid ? drive_release[port].page : '0;
      rel_cell[port * 4 +: 4] = drive_release[port].valid ? drive_release[port].cell_index : '0;
    end
  endfunction

  // apb master, one process serves every access
  initial begin
    forever begin
      wait (apb_go);
      apb_out_rdata = '0;
      apb_out_slverr = 0;
      apb_out_waits = 0;
      apb_out_abandoned = 0;
      @(negedge pclk);
      apb_served_addr = apb_cmd_addr;
      apb_served_write = apb_cmd_write;
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = apb_cmd_write;
      apb_addr = apb_cmd_addr;
      apb_wdata = apb_cmd_wdata;
      @(negedge pclk);
      apb_enable = 1'b1;
      forever begin
        @(posedge pclk);
        if (settings.apb_abort) begin
          apb_out_abandoned = 1;
          break;
        end
        if (apb_ready === 1'b1) begin
          apb_out_rdata = apb_rdata;
          apb_out_slverr = apb_slverr;
          break;
        end
        if (apb_ready !== 1'b0) begin
          bench_fail($sformatf("apb_ready unknown in an access to %03h", apb_cmd_addr));
        end
        apb_out_waits++;
        if (apb_out_waits > APB_WAIT_LIMIT) begin
          bench_fail($sformatf("apb access to %03h never completed", apb_cmd_addr));
        end
      end
      @(negedge pclk);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_addr = '0;
      apb_wdata = '0;
      if (apb_cmd_checked) begin
        check_apb_answer();
      end
      apb_go = 0;
    end
  end

  function automatic bit register_listed(logic [11:0] addr);
    logic [11:0] word;

    word = {addr[11:2], 2'b00};
    if (word inside {REG_ID, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_BIST_CTRL,
                     REG_BIST_STATUS, REG_POOL_STATUS}) begin
      return 1;
    end
    return word >= 12'h100 && word < 12'h300;
  endfunction

  function automatic logic [31:0] defined_bits(logic [11:0] addr);
    logic [11:0] word;

    word = {addr[11:2], 2'b00};
    case (word)
      REG_ID: return 32'hFFFF_FFFF;
      REG_STATUS: return 32'h0000_0003;
      REG_IRQ_STATUS, REG_IRQ_ENABLE: return 32'h0000_01FF;
      REG_BIST_CTRL: return 32'h0000_0001;
      REG_BIST_STATUS: return 32'h0000_FF01;
      REG_POOL_STATUS: return 32'h0001_00FF;
      default: begin
      end
    endcase
    if (word >= 12'h100 && word < 12'h300) begin
      case (int'(word[5:2]))
        SR_INJECT: return 32'h0000_0007;
        SR_BIST_RESULT: return 32'h0000_BFFF;
        11, 12, 13, 14, 15: return 32'h0;
        default: return 32'h0000_FFFF;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic void check_apb_answer();
    logic [11:0] addr;

    addr = apb_cmd_addr;
    if (apb_out_abandoned) begin
      bench_fail($sformatf("apb access to %03h abandoned", addr));
    end
    if (!register_listed(addr)) begin
      if (!apb_out_slverr || apb_out_rdata != '0) begin
        bench_fail($sformatf("unlisted address %03h answered slverr %0d rdata %h", addr,
                             apb_out_slverr, apb_out_rdata));
      end
    end else if (apb_out_slverr && apb_out_rdata != '0) begin
      bench_fail($sformatf("address %03h answered slverr with rdata %h", addr, apb_out_rdata));
    end else if (!apb_cmd_write && (apb_out_rdata & ~defined_bits(addr)) != '0) begin
      bench_fail($sformatf("register %03h reads %h, undefined bits set", addr, apb_out_rdata));
    end
    if (register_listed(addr) && addr < REG_BIST_CTRL &&
        (apb_out_waits != 0 || apb_out_slverr)) begin
      bench_fail($sformatf("apb register %03h took %0d wait states, slverr %0d", addr,
                           apb_out_waits, apb_out_slverr));
    end
  endfunction

  // The test sequences are class methods because Verilator inlines a module task at every
  // call, which made the build take minutes.
  class bench_runs;

    // leases by home and bank
    logic [13:0] batch_pages[HOMES * 8][$];

    // test steps run a quarter cycle after the edge
    task tick(int cycles = 1);
      repeat (cycles) @(posedge clk);
      #(clk_period / 4.0);
    endtask

    task pclk_cycles(int cycles);
      repeat (cycles) @(posedge pclk);
    endtask

    function int send(int port, logic [11:0] queue, int copies, bit close, bit keep = 1);
      bench_request_t request;

      next_id++;
      request.valid = 1;
      request.queue = queue;
      request.copies = 5'(copies);
      request.close = close;
      request.tag = '0;
      request.id = next_id;
      request.keep = keep;
      directed[port].push_back(request);
      return next_id;
    endfunction

    task wait_response(int id, output bench_response_t response);
      int waited;

      waited = 0;
      while (!responses.exists(id)) begin
        tick();
        waited++;
        if (waited > 2000) begin
          bench_fail($sformatf("no response to directed request %0d", id));
        end
      end
      response = responses[id];
      responses.delete(id);
    endtask

    task expect_cell(int id, logic [1:0] status, output bench_response_t response);
      wait_response(id, response);
      if (response.status != status) begin
        bench_fail($sformatf("directed request %0d on port %0d answered %s, expected %s", id,
                             response.port, status_name(response.status), status_name(status)));
      end
    endtask

    function void release_copies(int port, logic [13:0] page, int cell_index, int copies,
                                           longint not_before = 0);
      bench_release_t item;

      item.valid = 1;
      item.page = page;
      item.cell_index = 4'(cell_index);
      item.not_before = not_before;
      repeat (copies) release_queue[port].push_back(item);
    endfunction

    function bit workload_queues_opened();
      for (int home = 0; home < home_count; home++) begin
        if (workload_next[home] < settings.workload_queues) return 0;
      end
      return 1;
    endfunction

    function bit requests_idle();
      for (int port = 0; port < port_count; port++) begin
        if (drive_request[port].valid || directed[port].size() > 0) return 0;
      end
      return model.quiet();
    endfunction

    function bit releases_idle();
      for (int port = 0; port < port_count; port++) begin
        if (drive_release[port].valid || release_queue[port].size() > 0) return 0;
      end
      return 1;
    endfunction

    task wait_requests_done(int limit = 4000);
      int waited;

      waited = 0;
      while (!requests_idle()) begin
        tick();
        waited++;
        if (waited > limit) bench_fail("requests still in flight");
      end
    endtask

    task wait_releases_done(int limit = 8000);
      int waited;

      waited = 0;
      while (!releases_idle() ||
             (settings.egress_mode != EGRESS_IDLE && releasable_tokens() > 0)) begin
        tick();
        waited++;
        if (waited > limit) bench_fail("releases still pending");
      end
    endtask

    task wait_ports_open(int limit = 4000);
      int waited;

      waited = 0;
      while (settings.ports_shut || settings.reset_seen) begin
        tick();
        waited++;
        if (waited > limit) bench_fail("ports never reopened");
      end
      tick(2);
    endtask

    task stop_traffic();
      settings.ingress_mode = INGRESS_IDLE;
      settings.egress_mode = EGRESS_IDLE;
      wait_requests_done();
      wait_releases_done();
    endtask

    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int waits,
                              output bit abandoned, input bit checked = 0);
      while (apb_go) @(negedge pclk);
      apb_cmd_write = write;
      apb_cmd_addr = addr;
      apb_cmd_wdata = wdata;
      apb_cmd_checked = checked;
      apb_go = 1;
      wait (!apb_go);
      if (apb_served_addr != addr || apb_served_write != write) begin
        bench_fail($sformatf("apb access to %03h went out as %03h", addr, apb_served_addr));
      end
      rdata = apb_out_rdata;
      slverr = apb_out_slverr;
      waits = apb_out_waits;
      abandoned = apb_out_abandoned;
    endtask

    task apb_raw(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit slverr, output int waits);
      bit abandoned;

      apb_access(write, addr, wdata, rdata, slverr, waits, abandoned, 1);
    endtask

    task apb_read(input logic [11:0] addr, output logic [31:0] data);
      bit slverr;
      int waits;

      apb_raw(0, addr, '0, data, slverr, waits);
      if (slverr) begin
        bench_fail($sformatf("read of %03h answered slverr", addr));
      end
    endtask

    task apb_write_reg(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] rdata;
      bit slverr;
      int waits;

      apb_raw(1, addr, data, rdata, slverr, waits);
      if (slverr) begin
        bench_fail($sformatf("write of %03h answered slverr", addr));
      end
    endtask

    task expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
      logic [31:0] data;

      apb_read(addr, data);
      if (data != value) begin
        bench_fail($sformatf("%s: register %03h reads %h, expected %h", what, addr, data, value));
      end
    endtask

    task read_slice(input int slice, input int index, output int value);
      logic [31:0] data;

      apb_read(slice_reg(slice, index), data);
      value = int'(data);
    endtask

    task expect_slice(int slice, int index, int value, string what);
      expect_reg(slice_reg(slice, index), 32'(value), $sformatf("%s, slice %0d", what, slice));
    endtask

    task check_irq(logic [8:0] expected, string what);
      logic [31:0] status;
      logic [31:0] enable;

      pclk_cycles(8);
      apb_read(REG_IRQ_STATUS, status);
      if (status[8:0] != expected) begin
        bench_fail($sformatf("%s: IRQ_STATUS %h, expected %h", what, status, expected));
      end
      apb_read(REG_IRQ_ENABLE, enable);
      pclk_cycles(2);
      if (apb_irq !== |(status & enable)) begin
        bench_fail($sformatf("%s: apb_irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, apb_irq,
                             status, enable));
      end
    endtask

    task wait_core_idle(int limit_pclk = 400);
      logic [31:0] status;
      int polls;

      polls = 0;
      do begin
        apb_read(REG_STATUS, status);
        polls++;
        if (polls > limit_pclk) bench_fail("STATUS.core_busy stays 1");
      end while (status[0]);
    endtask

    // pages held by rings, stashes and the pool against the model's leases
    task check_pages(string what);
      int rings[HOMES];
      int stashes[HOMES];
      logic [31:0] pool_status;

      for (int slice = 0; slice < home_count; slice++) begin
        read_slice(slice, SR_RING_COUNT, rings[slice]);
        read_slice(slice, SR_STASH_COUNT, stashes[slice]);
      end
      apb_read(REG_POOL_STATUS, pool_status);
      compare_pages(what, rings, stashes, pool_status);
    endtask

    // The sums are taken here because Verilator 5.046 can lose a value carried out of a loop
    // that waits on a clock.
    function void compare_pages(string what, int rings[HOMES], int stashes[HOMES],
                                logic [31:0] pool_status);
      int ring_total;
      int stash_total;
      int pool;
      int total;
      int expected;

      ring_total = 0;
      stash_total = 0;
      for (int slice = 0; slice < HOMES; slice++) begin
        if (rings[slice] > HOME_PAGES || stashes[slice] > STASH_DEPTH) begin
          bench_fail($sformatf("%s: slice %0d RING_COUNT %0d STASH_COUNT %0d out of range", what,
                               slice, rings[slice], stashes[slice]));
        end
        ring_total += rings[slice];
        stash_total += stashes[slice];
      end
      pool = int'(pool_status[7:0]);
      if (pool_status[16] != (pool == 0)) begin
        bench_fail($sformatf("%s: POOL_STATUS %h, pool_empty disagrees with the count", what,
                             pool_status));
      end
      total = ring_total + stash_total + pool;
      expected = PAGES - model.leased_pages - model.lost_pages;
      $display("pages %s: rings %0d stashes %0d pool %0d, model leased %0d lost %0d", what,
               ring_total, stash_total, pool, model.leased_pages, model.lost_pages);
      if (pool == 255 ? total > expected + model.doubt_pages
                      : total < expected || total > expected + model.doubt_pages) begin
        bench_fail($sformatf("%s: %0d pages back in circulation, expected %0d", what, total,
                             expected));
      end
    endfunction

    // each port takes the homes in turn, so that the closes spread over the slices
    task close_open_queues();
      logic [11:0] queue;

      for (int local_queue = 0; local_queue < QUEUES / HOMES; local_queue++) begin
        for (int home = 0; home < home_count; home++) begin
          queue = make_queue(home, local_queue);
          if (model.queue_is_open(queue)) begin
            void'(send((home + local_queue) % PORTS, queue, 1, 1, 0));
          end
        end
      end
    endtask

    task drain_and_check(string what);
      settings.ingress_mode = INGRESS_IDLE;
      wait_requests_done();
      close_open_queues();
      wait_requests_done();
      settings.egress_skip_homes = '0;
      settings.egress_mode = EGRESS_RANDOM;
      settings.release_percent = 100;
      wait_releases_done(20000);
      settings.egress_mode = EGRESS_IDLE;
      tick(300);
      check_pages(what);
    endtask

    task core_reset(int cycles);
      @(negedge clk);
      #(clk_period * 0.3);
      rst_n = 1'b0;
      #(clk_period * cycles);
      rst_n = 1'b1;
      settings.resets_done++;
    endtask

    task apb_reset(int cycles);
      @(posedge pclk);
      #2.0;
      presetn = 1'b0;
      settings.apb_resets_done++;
      #(10.0 * cycles);
      presetn = 1'b1;
    endtask

    function void fill_queue_pool(int per_home);
      queue_pool.delete();
      for (int home = 0; home < home_count; home++) begin
        queue_pool.push_back(make_queue(home, 0));
        queue_pool.push_back(make_queue(home, 511));
        for (int index = 2; index < per_home; index++) begin
          queue_pool.push_back(make_queue(home, 1 + rand_below(510)));
        end
      end
    endfunction

    function void random_traffic(int requests, int releases);
      settings.ingress_mode = INGRESS_RANDOM;
      settings.egress_mode = EGRESS_RANDOM;
      settings.request_percent = requests;
      settings.release_percent = releases;
    endfunction

    task startup();
      logic [31:0] data;

      #1.0;
      rst_n = 1'b0;
      presetn = 1'b0;
      settings.apb_resets_done++;
      #50.0;
      presetn = 1'b1;
      #2.7;
      rst_n = 1'b1;
      wait_ports_open();
      settings.x_check = 1;
      expect_reg(REG_ID, ID_VALUE, "ID after reset");
      expect_reg(REG_STATUS, 32'h0, "STATUS after reset");
      expect_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
      expect_reg(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
      expect_reg(REG_BIST_STATUS, 32'h0, "BIST_STATUS after reset");
      apb_read(REG_BIST_CTRL, data);
      if (data != 0) bench_fail("BIST_CTRL busy after reset");
    endtask

    task finish_run();
      tick(4);
      if (model.errors != 0 || bench_errors != 0) begin
        $fatal(1, "stopped at the first mismatch");
      end
      if (apb_reset_falls != settings.apb_resets_done) begin
        bench_fail($sformatf("%0d apb resets reached the design, the run made %0d", apb_reset_falls,
                             settings.apb_resets_done));
      end
      if (reset_falls != settings.resets_done + 1) begin
        bench_fail($sformatf("%0d core resets reached the design, the run made %0d", reset_falls,
                             settings.resets_done + 1));
      end
      $display("SRAM batches: %0d cycles of sweeps and BIST, peak %0d mW in a slice", batch_cycles,
               batch_peak_mw);
      if (batch_cycles < 1024) bench_fail("the SRAM batch check saw no whole sweep");
      $display("BENCH PASS");
      $finish;
    endtask

    // Requests and releases spread over homes and banks are each taken at eight a cycle.
    task steady_window(input int cycles, output realtime start_ns, output realtime end_ns);
      settings.window_cycles = 0;
      settings.window_requests = 0;
      settings.window_releases = 0;
      settings.window_release_gaps = 0;
      settings.window_release_stalls = 0;
      settings.window_request_stalls = 0;
      settings.window_latency = 0;
      for (int latency = 0; latency < 16; latency++) begin
        latency_count[latency] = 0;
      end
      settings.window_on = 1;
      start_ns = $realtime;
      tick(cycles);
      settings.window_on = 0;
      end_ns = $realtime;

      $display("window of %0d cycles: %0d requests, %0d releases", settings.window_cycles,
               settings.window_requests, settings.window_releases);
      for (int latency = 0; latency < 16; latency++) begin
        if (latency_count[latency] != 0) begin
          $display("latency %0d cycles: %0d responses", latency, latency_count[latency]);
        end
      end
      $display("window stalls: %0d requests and %0d releases held by ready, %0d release gaps",
               settings.window_request_stalls, settings.window_release_stalls,
               settings.window_release_gaps);
      if (settings.window_request_stalls != 0 || settings.window_release_stalls != 0) begin
        bench_fail($sformatf("%0d requests and %0d releases held by ready in the steady window",
                             settings.window_request_stalls, settings.window_release_stalls));
      end
    endtask

    // runs
    task run_workload();
      bench_response_t response;
      real alloc_rate;
      real release_rate;
      realtime window_start_ns;
      realtime window_end_ns;
      int ids[PORTS];
      int waited;

      check_pages("after the sweep");

      // latency without contention
      for (int port = 0; port < port_count; port++) begin
        ids[port] = send(port, make_queue((port + 3) % HOMES, 500), 1, 1, 0);
      end
      for (int port = 0; port < port_count; port++) begin
        expect_cell(ids[port], ST_OK, response);
        if (response.latency != 6) begin
          bench_fail($sformatf("port %0d answered in %0d cycles without contention, expected 6",
                               port, response.latency));
        end
      end
      tick(20);

      // every queue of every home opens a page once, then queues are drawn at random
      settings.home_mask = 8'hFF;
      settings.workload_queues = 512;
      settings.workload_copies = 2;
      settings.workload_close_percent = 2;
      settings.workload_in_order = 1;
      settings.ingress_mode = INGRESS_WORKLOAD;
      waited = 0;
      while (!workload_queues_opened()) begin
        tick();
        waited++;
        if (waited > 4000) bench_fail("the workload's queues were not all opened");
      end
      $display("every queue opened in %0d cycles", waited);
      settings.workload_in_order = 0;
      tick(300);

      settings.workload_copies = 1;
      settings.egress_mode = EGRESS_WORKLOAD;
      tick(100);

      steady_window(1000, window_start_ns, window_end_ns);

      // the power check measures the steady window, where every port is busy
      $display("FIGURE window_start_ns %.1f", window_start_ns);
      $display("FIGURE window_end_ns %.1f", window_end_ns);
      alloc_rate = real'(settings.window_requests) / real'(settings.window_cycles) * 0.8;
      release_rate = real'(settings.window_releases) / real'(settings.window_cycles) * 0.8;

      settings.ingress_mode = INGRESS_IDLE;
      wait_requests_done();
      drain_and_check("after the workload");
      $display("FIGURE alloc_gcps %.3f", alloc_rate);
      $display("FIGURE release_gcps %.3f", release_rate);
      $display("FIGURE alloc_latency_cycles %.3f", real'(settings.window_latency));
    endtask

    task run_random();
      fill_queue_pool(5);
      settings.home_mask = 8'hFF;
      settings.multicast_percent = 15;
      settings.close_percent = 8;
      settings.bad_percent = 2;
      for (int phase = 0; phase < 6; phase++) begin
        random_traffic(10 + rand_below(50), 40 + rand_below(61));
        tick(500);
      end
      drain_and_check("after random traffic");
    endtask

    task run_partial_close();
      bench_response_t response;
      int ids[PORTS];
      logic [11:0] queue;

      // close on a queue without an open page
      for (int port = 0; port < port_count; port++) begin
        ids[port] = send(port, make_queue(port, 300 + port), 3, 1, 0);
      end
      for (int port = 0; port < port_count; port++) begin
        expect_cell(ids[port], ST_OK, response);
        if (response.cell_index != 0) bench_fail("close on a fresh queue did not carve cell 0");
        ids[port] = send(port, make_queue(port, 300 + port), 1, 0, 0);
      end
      for (int port = 0; port < port_count; port++) begin
        expect_cell(ids[port], ST_OK, response);
      end

      fill_queue_pool(6);
      settings.home_mask = 8'hFF;
      settings.multicast_percent = 5;
      settings.bad_percent = 0;
      settings.close_plan = 1;
      random_traffic(40, 85);
      tick(2500);
      settings.close_plan = 0;
      drain_and_check("after partial closes");
    endtask

    task run_contention();
      bench_response_t response;
      realtime start_ns;
      realtime end_ns;
      longint accepted_before;
      longint accepted;
      int ids[$];
      logic [11:0] queue;

      // all ports to one slice
      queue_pool.delete();
      for (int index = 0; index < 8; index++) begin
        queue_pool.push_back(make_queue(3, 40 + index));
      end
      settings.home_mask = 8'hFF;
      settings.multicast_percent = 0;
      settings.close_percent = 5;
      settings.bad_percent = 0;
      random_traffic(100, 100);
      tick(50);
      settings.ready_low_seen = 0;
      accepted_before = model.requests_accepted;
      tick(400);
      accepted = model.requests_accepted - accepted_before;
      $display("one slice took %0d requests in 400 cycles", accepted);
      if (accepted > 400 + 16 || accepted < 350) begin
        bench_fail($sformatf("one slice took %0d requests in 400 cycles", accepted));
      end
      if (!settings.ready_low_seen) begin
        bench_fail("alloc_req_ready never fell with eight ports on one slice");
      end
      settings.ingress_mode = INGRESS_IDLE;
      wait_requests_done();

      // one queue from several ports in one cycle
      queue = make_queue(5, 77);
      for (int round = 0; round < 40; round++) begin
        for (int port = 0; port < port_count; port++) begin
          ids.push_back(send(port, queue, 1 + (round % 3), round % 5 == 4 && port == round % 8, 0));
        end
        tick(round % 4);
      end
      while (ids.size() > 0) begin
        expect_cell(ids.pop_front(), ST_OK, response);
      end

      // every port to every home at full rate
      fill_queue_pool(4);
      settings.close_percent = 6;
      random_traffic(100, 100);
      tick(400);
      stop_traffic();

      // Hot queues, 24 a home and all in the first table SRAM: pages fill and close within
      // the window, so close updates meet releases in the page-state banks, and requests to
      // one queue follow each other through the table's bypass.
      settings.workload_queues = 24;
      settings.workload_copies = 2;
      settings.workload_close_percent = 2;
      settings.ingress_mode = INGRESS_WORKLOAD;
      tick(300);
      settings.workload_copies = 1;
      settings.egress_mode = EGRESS_WORKLOAD;
      tick(100);
      steady_window(1000, start_ns, end_ns);
      drain_and_check("after contention");
    endtask

    task exhaust_home(int home, int limit, logic [7:0] held = 8'h00);
      int ring;

      settings.home_mask = 8'hFF;
      settings.workload_queues = 64;
      settings.workload_copies = 1;
      settings.workload_close_all = 1;
      settings.ingress_mode = INGRESS_WORKLOAD;
      settings.egress_skip_homes = held | 8'(1 << home);
      settings.egress_mode = EGRESS_RANDOM;
      settings.release_percent = 100;
      for (int waited = 0; waited <= limit; waited += 64) begin
        tick(64);
        if (home_tokens(home) >= HOME_PAGES - 256) begin
          read_slice(home, SR_RING_COUNT, ring);
          if (ring == 0) begin
            break;
          end
        end
        if (waited + 64 > limit) begin
          bench_fail($sformatf("home %0d ring not empty, %0d of its pages leased", home,
                               home_tokens(home)));
        end
      end
    endtask

    // pages of one home back into its ring until the armed injection is taken
    task return_pages(int home, int chunk = 64);
      logic [17:0] token;
      int inject;
      int returned;

      returned = 0;
      for (int round = 0; round < 16; round++) begin
        for (int index = 0; index < chunk; index++) begin
          for (int bank = 0; bank < bank_count; bank++) begin
            if (pop_token(home * 8 + bank, 1, token)) begin
              release_copies(index % PORTS, token[17:4], int'(token[3:0]), 1);
              returned++;
              break;
            end
          end
        end
        wait_releases_done();
        tick(100);
        read_slice(home, SR_INJECT, inject);
        if (inject == 0) begin
          $display("home %0d ring written after %0d pages returned", home, returned);
          break;
        end
        if (round == 15) begin
          bench_fail($sformatf("home %0d ring never written after %0d pages returned", home,
                               returned));
        end
      end
    endtask

    task run_exhaust();
      longint no_page_before;
      int waited;
      int ring;

      // lease every page
      settings.home_mask = 8'hFF;
      settings.workload_queues = 64;
      settings.workload_copies = 1;
      settings.workload_close_all = 1;
      settings.ingress_mode = INGRESS_WORKLOAD;
      settings.egress_mode = EGRESS_IDLE;
      waited = 0;
      while (model.responses_no_page < 200) begin
        tick(16);
        waited += 16;
        if (waited > 8000) bench_fail("the pool never ran dry");
      end
      settings.ingress_mode = INGRESS_IDLE;
      wait_requests_done();
      tick(100);
      check_pages("with every page leased");
      expect_reg(REG_POOL_STATUS, 32'h0001_0000, "pool empty");

      // pages return and are leased again at once
      settings.ingress_mode = INGRESS_WORKLOAD;
      settings.egress_mode = EGRESS_RANDOM;
      settings.release_percent = 3;
      tick(400);
      settings.ingress_mode = INGRESS_IDLE;
      wait_requests_done();

      // release and recover
      settings.egress_mode = EGRESS_RANDOM;
      settings.release_percent = 100;
      wait_releases_done(20000);
      tick(300);
      check_pages("after the pool recovered");

      // every page leased again
      no_page_before = model.responses_no_page;
      settings.ingress_mode = INGRESS_WORKLOAD;
      settings.egress_mode = EGRESS_IDLE;
      waited = 0;
      while (model.responses_no_page < no_page_before + 200) begin
        tick(16);
        waited += 16;
        if (waited > 8000) bench_fail("the pool never ran dry a second time");
      end
      settings.ingress_mode = INGRESS_IDLE;
      wait_requests_done();
      tick(100);
      check_pages("with every page leased again");
      settings.egress_mode = EGRESS_RANDOM;
      settings.release_percent = 100;
      wait_releases_done(20000);
      tick(300);
      check_pages("after the second recovery");

      // one home exhausted, the others go on
      no_page_before = model.responses_no_page;
      exhaust_home(5, 8000);
      tick(300);
      read_slice(5, SR_RING_COUNT, ring);
      if (ring != 0) bench_fail($sformatf("home 5 ring holds %0d pages with all leased", ring));
      if (model.responses_no_page != no_page_before) begin
        bench_fail("no_page while only one home was exhausted");
      end
      settings.workload_close_all = 0;
      drain_and_check("after one home was exhausted");
    endtask

    task lease_page(input int home, input int cells, input int copies,
                    output logic [13:0] page, output logic [11:0] queue);
      bench_response_t response;
      int id;

      for (int attempt = 0; attempt < 64; attempt++) begin
        queue = make_queue((home + 1) % HOMES, settings.lease_queue);
        settings.lease_queue = settings.lease_queue >= 510 ? 400 : settings.lease_queue + 1;
        id = send(0, queue, copies, cells == 1, 1);
        expect_cell(id, ST_OK, response);
        page = response.page;
        for (int cell_index = 1; cell_index < cells; cell_index++) begin
          id = send(0, queue, copies, cell_index == cells - 1, 1);
          expect_cell(id, ST_OK, response);
          if (response.page != page || response.cell_index != 4'(cell_index)) begin
            bench_fail($sformatf("queue %03h page %0d cell %0d, expected page %0d cell %0d", queue,
                                 response.page, response.cell_index, page, cell_index));
          end
        end
        if (page_home(page) == home) begin
          tick(40);
          return;
        end
        for (int cell_index = 0; cell_index < cells; cell_index++) begin
          release_copies(cell_index % PORTS, page, cell_index, copies);
        end
        wait_releases_done();
      end
      bench_fail($sformatf("no page of home %0d in 64 leases", home));
    endtask

    // one-cell leases by bank
    task lease_batch(int count, int copies);
      int first_id;
      int waited;

      first_id = next_id + 1;
      for (int index = 0; index < count; index++) begin
        void'(send(index % PORTS, make_queue(index % HOMES, 384 + (index / 8) % 64), copies, 1,
                   1));
      end
      waited = 0;
      while (!responses_in(first_id, count)) begin
        tick();
        waited++;
        if (waited > 4000) bench_fail("no responses to a batch of leases");
      end
      sort_batch(first_id, count);
    endtask

    function bit responses_in(int first_id, int count);
      for (int id = first_id; id < first_id + count; id++) begin
        if (!responses.exists(id)) return 0;
      end
      return 1;
    endfunction

    function void sort_batch(int first_id, int count);
      logic [13:0] page;

      for (int index = 0; index < HOMES * 8; index++) begin
        batch_pages[index].delete();
      end
      for (int id = first_id; id < first_id + count; id++) begin
        if (responses[id].status != ST_OK || responses[id].cell_index != 0) begin
          bench_fail($sformatf("lease %0d answered %s cell %0d", id,
                               status_name(responses[id].status), responses[id].cell_index));
        end
        page = responses[id].page;
        batch_pages[page_home(page) * 8 + page_bank(page)].push_back(page);
        responses.delete(id);
      end
    endfunction

    // spare leases go back
    function void keep_batch(int keep, int copies);
      for (int index = 0; index < HOMES * 8; index++) begin
        if (batch_pages[index].size() < keep) begin
          bench_fail($sformatf("%0d pages of home %0d bank %0d in the batch, %0d needed",
                               batch_pages[index].size(), index / 8, index % 8, keep));
        end
        while (batch_pages[index].size() > keep) begin
          release_copies(index % PORTS, batch_pages[index].pop_back(), 0, copies);
        end
      end
    endfunction

    // two pages of one bank
    task lease_bank_pair(input int home, input int copies, output logic [13:0] first,
                         output logic [13:0] second);
      lease_batch(128, copies);
      if (!take_bank_pair(home, copies, first, second)) begin
        bench_fail($sformatf("no two pages of home %0d in one bank among 128 leases", home));
      end
      settle_releases(40);
    endtask

    function bit take_bank_pair(int home, int copies, output logic [13:0] first,
                                output logic [13:0] second);
      int chosen;

      chosen = -1;
      for (int bank = 0; bank < 8 && chosen < 0; bank++) begin
        if (batch_pages[home * 8 + bank].size() >= 2) chosen = home * 8 + bank;
      end
      first = chosen >= 0 ? batch_pages[chosen][0] : '0;
      second = chosen >= 0 ? batch_pages[chosen][1] : '0;
      for (int index = 0; index < HOMES * 8; index++) begin
        foreach (batch_pages[index][position]) begin
          if (index != chosen || position >= 2) begin
            release_copies(index % PORTS, batch_pages[index][position], 0, copies);
          end
        end
      end
      return chosen >= 0;
    endfunction

    // one release in every home
    function void release_bank(int bank, int choice, int copies = 1);
      for (int home = 0; home < HOMES; home++) begin
        release_copies(home, batch_pages[home * 8 + bank][choice], 0, copies);
      end
    endfunction

    task arm_every_slice(int kind);
      for (int slice = 0; slice < home_count; slice++) begin
        apb_write_reg(slice_reg(slice, SR_INJECT), 32'(kind));
      end
    endtask

    task settle_releases(int cycles);
      wait_releases_done();
      tick(cycles);
    endtask

    // A single error in every bank of every slice, read back after another page of the bank
    // and then hidden by the result register, whose write of the page replaces the bad word.
    task page_state_every_bank();
      lease_batch(512, 9);
      keep_batch(2, 9);
      settle_releases(40);
      for (int bank = 0; bank < bank_count; bank++) begin
        arm_every_slice(INJ_PAGE_STATE);
        release_bank(bank, 0);
        settle_releases(20);
        release_bank(bank, 1);
        settle_releases(10);
        release_bank(bank, 0);
        settle_releases(20);

        // Both parities of the gap. The other page goes first so that the injected write
        // always follows a read.
        for (int gap = 20; gap < 22; gap++) begin
          release_bank(bank, 1);
          settle_releases(10);
          arm_every_slice(INJ_PAGE_STATE);
          release_bank(bank, 0);
          settle_releases(gap);
          release_bank(bank, 0);
          settle_releases(10);
          release_bank(bank, 1);
          settle_releases(10);
          release_bank(bank, 0);
          settle_releases(20);
        end
      end
      for (int slice = 0; slice < home_count; slice++) begin
        expect_slice(slice, SR_INJECT, 0, "INJECT after the bank sweep");
        expect_slice(slice, SR_ERR_PS_CORR, 8, "ERR_PS_CORR after a single error in every bank");
        expect_slice(slice, SR_ERR_PS_UNCORR, 0, "ERR_PS_UNCORR after single errors");
      end
      check_irq(9'h000, "single errors in every bank");

      // one release error a slice
      model.allow_release_error = 1;
      for (int home = 0; home < HOMES; home++) begin
        release_copies(home, batch_pages[home * 8 + home][0], 9, 1);
        settle_releases(20);
      end
      check_irq(9'h0FF, "a release error in every slice");
      apb_write_reg(REG_IRQ_STATUS, 32'h0FF);
      check_irq(9'h000, "IRQ_STATUS after clearing the release errors");

      // A release error in every bank of every slice, cell 8 of pages closed after cell 0.
      // Each page has one copy left, so a release that is not dropped would return it.
      for (int bank = 0; bank < bank_count; bank++) begin
        for (int home = 0; home < HOMES; home++) begin
          release_copies(home, batch_pages[home * 8 + bank][0], 8, 1);
        end
      end
      settle_releases(40);
      model.allow_release_error = 0;
      for (int slice = 0; slice < home_count; slice++) begin
        expect_slice(slice, SR_ERR_RELEASE, 9, "ERR_RELEASE after a release error in every bank");
        apb_write_reg(slice_reg(slice, SR_ERR_RELEASE), 32'h0);
        apb_write_reg(slice_reg(slice, SR_ERR_PS_CORR), 32'h0);
      end
      apb_write_reg(REG_IRQ_STATUS, 32'h0FF);

      for (int bank = 0; bank < bank_count; bank++) begin
        release_bank(bank, 0, 1);
        release_bank(bank, 1, 4);
      end
      settle_releases(40);
      for (int index = 0; index < HOMES * 8; index++) begin
        if (!model.page_is_free(batch_pages[index][0]) ||
            !model.page_is_free(batch_pages[index][1])) begin
          bench_fail($sformatf("pages of home %0d bank %0d not back in the model", index / 8,
                               index % 8));
        end
      end
    endtask

    // A release error for each of cells 8 to 15 in every bank of every slice, on pages
    // closed after cell 7, so that no cell index aliases a carved one.
    task release_errors_every_cell();
      int first_id;
      int waited;

      first_id = next_id + 1;
      for (int queue = 0; queue < 256; queue++) begin
        for (int cell_index = 0; cell_index < 8; cell_index++) begin
          void'(send(queue % PORTS, make_queue(queue % HOMES, 256 + queue / 8), 1,
                     cell_index == 7, 1));
        end
      end
      waited = 0;
      while (!responses_in(first_id, 2048)) begin
        tick();
        waited++;
        if (waited > 4000) bench_fail("no responses to the eight-cell leases");
      end
      sort_eight_cell_pages(first_id, 256);
      settle_releases(40);

      model.allow_release_error = 1;
      for (int index = 0; index < HOMES * 8; index++) begin
        for (int cell_index = 8; cell_index < 16; cell_index++) begin
          release_copies(index / 8, batch_pages[index][0], cell_index, 1);
        end
      end
      settle_releases(40);
      model.allow_release_error = 0;
      for (int slice = 0; slice < home_count; slice++) begin
        expect_slice(slice, SR_ERR_RELEASE, 64, "ERR_RELEASE after cells 8 to 15 of every bank");
        apb_write_reg(slice_reg(slice, SR_ERR_RELEASE), 32'h0);
      end
      apb_write_reg(REG_IRQ_STATUS, 32'h0FF);

      for (int index = 0; index < HOMES * 8; index++) begin
        for (int cell_index = 0; cell_index < 8; cell_index++) begin
          release_copies(index % PORTS, batch_pages[index][0], cell_index, 1);
        end
      end
      settle_releases(40);
    endtask

    // one page a bank kept
    function void sort_eight_cell_pages(int first_id, int count);
      logic [13:0] page;

      for (int index = 0; index < HOMES * 8; index++) begin
        batch_pages[index].delete();
      end
      for (int queue = 0; queue < count; queue++) begin
        page = responses[first_id + queue * 8].page;
        for (int cell_index = 0; cell_index < 8; cell_index++) begin
          if (responses[first_id + queue * 8 + cell_index].status != ST_OK ||
              responses[first_id + queue * 8 + cell_index].page != page ||
              responses[first_id + queue * 8 + cell_index].cell_index != 4'(cell_index)) begin
            bench_fail($sformatf("eight-cell lease %0d: cell %0d answered %s page %0d cell %0d",
                                 queue, cell_index,
                                 status_name(responses[first_id + queue * 8 + cell_index].status),
                                 responses[first_id + queue * 8 + cell_index].page,
                                 responses[first_id + queue * 8 + cell_index].cell_index));
          end
          responses.delete(first_id + queue * 8 + cell_index);
        end
        if (batch_pages[page_home(page) * 8 + page_bank(page)].size() == 0) begin
          batch_pages[page_home(page) * 8 + page_bank(page)].push_back(page);
        end else begin
          for (int cell_index = 0; cell_index < 8; cell_index++) begin
            release_copies(queue % PORTS, page, cell_index, 1);
          end
        end
      end
      for (int index = 0; index < HOMES * 8; index++) begin
        if (batch_pages[index].size() == 0) begin
          bench_fail($sformatf("no eight-cell page of home %0d bank %0d", index / 8, index % 8));
        end
      end
    endfunction

    // Each pass poisons the first index of three ring words of home 0, the last two written
    // back to back, which puts a bad index in both halves of the read-ahead buffer. A pass
    // sends one page more than whole words through the ring, and the next pass lands one
    // slot further on, so four passes cover all eight slots.
    task ring_double_every_slot();
      exhaust_home(0, 4000, 8'h40);
      settings.ingress_mode = INGRESS_IDLE;
      wait_requests_done();
      for (int pass = 0; pass < 4; pass++) begin
        apb_write_reg(slice_reg(0, SR_INJECT), INJ_RING | INJ_DOUBLE);
        return_pages(0);
        apb_write_reg(slice_reg(0, SR_INJECT), INJ_RING | INJ_DOUBLE);
        return_pages(0, 4);
        apb_write_reg(slice_reg(0, SR_INJECT), INJ_RING | INJ_DOUBLE);
        return_pages(0, 5);
        repeat (3) model.lose_free_page();

        // every returned page leased again but the three bad ones
        exhaust_home(0, 4000, 8'h40);
        settings.ingress_mode = INGRESS_IDLE;
        wait_requests_done();
        settle_releases(300);
        check_pages($sformatf("after ring pass %0d", pass));
        expect_slice(0, SR_ERR_RING_UNCORR, 3 * (pass + 1), "ERR_RING_UNCORR, every slot");
        expect_slice(0, SR_ERR_RING_CORR, 0, "ERR_RING_CORR, every slot");
        check_irq(9'h001, "uncorrectable ring indices");
        apb_write_reg(REG_IRQ_STATUS, 32'h001);
      end
      apb_write_reg(slice_reg(0, SR_ERR_RING_UNCORR), 32'h0);
      expect_slice(0, SR_ERR_RING_UNCORR, 0, "ERR_RING_UNCORR after a write");
      check_irq(9'h000, "IRQ_STATUS after the ring passes");
    endtask

    task run_ecc();
      bench_response_t response;
      logic [13:0] page;
      logic [13:0] other;
      logic [11:0] queue;
      logic [31:0] data;
      logic [17:0] token;
      int id;
      int count;
      int home;

      apb_write_reg(REG_IRQ_ENABLE, 32'h1FF);

      // page state, single error
      // The word is read back only after an update of another page of its bank.
      lease_bank_pair(2, 4, page, other);
      apb_write_reg(slice_reg(2, SR_INJECT), INJ_PAGE_STATE);
      expect_slice(2, SR_INJECT, INJ_PAGE_STATE, "INJECT armed");
      release_copies(0, page, 0, 1);
      wait_releases_done();
      tick(40);
      expect_slice(2, SR_INJECT, 0, "INJECT after the page-state write");
      expect_slice(2, SR_ERR_PS_CORR, 0, "ERR_PS_CORR before the word is read back");
      for (int copy = 0; copy < 3; copy++) begin
        release_copies(1, other, 0, 1);
        wait_releases_done();
        tick(20);
        release_copies(2, page, 0, 1);
        wait_releases_done();
        tick(20);
      end
      release_copies(3, other, 0, 1);
      wait_releases_done();
      tick(40);
      expect_slice(2, SR_ERR_PS_CORR, 1, "ERR_PS_CORR");
      expect_slice(2, SR_ERR_PS_UNCORR, 0, "ERR_PS_UNCORR");
      check_irq(9'h000, "corrected page state");
      if (!model.page_is_free(page) || !model.page_is_free(other)) begin
        bench_fail("pages of the corrected bank not back in the model");
      end

      // page state, double error
      // The dropped update leaves the other page in the result register, so every later
      // update of the page reads the bad word again.
      lease_bank_pair(2, 4, page, other);
      apb_write_reg(slice_reg(2, SR_INJECT), INJ_PAGE_STATE | INJ_DOUBLE);
      expect_slice(2, SR_INJECT, INJ_PAGE_STATE | INJ_DOUBLE, "INJECT armed");
      release_copies(0, page, 0, 1);
      wait_releases_done();
      tick(40);
      expect_slice(2, SR_INJECT, 0, "INJECT after the page-state write");
      release_copies(1, other, 0, 1);
      wait_releases_done();
      tick(20);
      expect_slice(2, SR_ERR_PS_UNCORR, 0, "ERR_PS_UNCORR before the word is read back");
      for (int copy = 0; copy < 3; copy++) begin
        release_copies(copy + 2, page, 0, 1);
        wait_releases_done();
        tick(20);
      end
      release_copies(5, other, 0, 3);
      wait_releases_done();
      tick(40);
      model.lose_page(page);
      expect_slice(2, SR_ERR_PS_UNCORR, 3, "ERR_PS_UNCORR");
      expect_slice(2, SR_ERR_PS_CORR, 1, "ERR_PS_CORR after a double error");
      check_irq(9'h004, "uncorrectable page state");
      apb_write_reg(REG_IRQ_STATUS, 32'h004);
      check_irq(9'h000, "IRQ_STATUS after clearing bit 2");
      apb_write_reg(slice_reg(2, SR_ERR_PS_CORR), 32'h1234);
      apb_write_reg(slice_reg(2, SR_ERR_PS_UNCORR), 32'h0);
      expect_slice(2, SR_ERR_PS_CORR, 0, "ERR_PS_CORR after a write");
      expect_slice(2, SR_ERR_PS_UNCORR, 0, "ERR_PS_UNCORR after a write");

      page_state_every_bank();
      release_errors_every_cell();

      // open-page table, single error
      queue = make_queue(4, 33);
      id = send(1, queue, 1, 0, 0);
      expect_cell(id, ST_OK, response);
      apb_write_reg(slice_reg(4, SR_INJECT), INJ_OPEN_PAGE);
      id = send(1, queue, 1, 0, 0);
      expect_cell(id, ST_OK, response);
      id = send(1, queue, 1, 0, 0);
      expect_cell(id, ST_OK, response);
      if (response.cell_index != 2) bench_fail("corrected open-page entry did not carve cell 2");
      expect_slice(4, SR_ERR_OPT_CORR, 1, "ERR_OPT_CORR");
      expect_slice(4, SR_INJECT, 0, "INJECT after the open-page write");
      check_irq(9'h000, "corrected open-page entry");

      // open-page table, double error
      apb_write_reg(slice_reg(4, SR_INJECT), INJ_OPEN_PAGE | INJ_DOUBLE);
      id = send(2, queue, 1, 0, 0);
      expect_cell(id, ST_OK, response);
      model.allow_ecc_error = 1;
      id = send(2, queue, 1, 0, 0);
      expect_cell(id, ST_ECC_ERROR, response);
      model.allow_ecc_error = 0;
      id = send(2, queue, 1, 0, 0);
      expect_cell(id, ST_OK, response);
      if (response.cell_index != 0) bench_fail("queue after an ecc_error did not open a new page");
      expect_slice(4, SR_ERR_OPT_UNCORR, 1, "ERR_OPT_UNCORR");
      check_irq(9'h010, "uncorrectable open-page entry");
      apb_write_reg(REG_IRQ_STATUS, 32'h1FF);
      check_irq(9'h000, "IRQ_STATUS after clearing");

      // release of a cell beyond the close
      model.allow_release_error = 1;
      lease_page(1, 2, 1, page, queue);
      home = page_home(page);
      release_copies(3, page, 7, 1);
      tick(40);
      expect_slice(home, SR_ERR_RELEASE, 1, "ERR_RELEASE after a release beyond the close");
      check_irq(9'(1 << home), "release error");
      apb_write_reg(REG_IRQ_STATUS, 32'h1FF);
      release_copies(0, page, 0, 1);
      release_copies(1, page, 1, 1);
      wait_releases_done();
      apb_write_reg(slice_reg(home, SR_ERR_RELEASE), 32'h0);

      // more releases than copies, before the close
      queue = make_queue(6, 250);
      id = send(0, queue, 1, 0, 1);
      expect_cell(id, ST_OK, response);
      page = response.page;
      home = page_home(page);
      release_copies(0, page, 0, 1);
      release_copies(1, page, 0, 1);
      release_copies(2, page, 0, 1);
      wait_releases_done();
      tick(30);
      id = send(0, queue, 1, 1, 1);
      expect_cell(id, ST_OK, response);
      tick(40);
      read_slice(home, SR_ERR_RELEASE, count);
      if (count < 1) bench_fail("more releases than copies not counted in ERR_RELEASE");
      check_irq(9'(1 << home), "release error");
      apb_write_reg(REG_IRQ_STATUS, 32'h1FF);
      apb_write_reg(slice_reg(home, SR_ERR_RELEASE), 32'h0);

      // release of a cell not yet carved, before the close
      queue = make_queue(6, 251);
      id = send(0, queue, 1, 0, 1);
      expect_cell(id, ST_OK, response);
      page = response.page;
      home = page_home(page);
      release_copies(4, page, 9, 1);
      wait_releases_done();
      tick(30);
      id = send(0, queue, 1, 1, 1);
      expect_cell(id, ST_OK, response);
      tick(40);
      expect_slice(home, SR_ERR_RELEASE, 1, "ERR_RELEASE after a release of a cell carved later");
      release_copies(0, page, 0, 1);
      release_copies(1, page, 1, 1);
      wait_releases_done();
      model.allow_release_error = 0;
      check_irq(9'(1 << home), "release error");
      apb_write_reg(REG_IRQ_STATUS, 32'h1FF);
      check_irq(9'h000, "IRQ_STATUS after clearing");

      // ring, single error
      // Home 0 stays leased as well, for the read-ahead sweep further down.
      apb_write_reg(slice_reg(home, SR_ERR_RELEASE), 32'h0);
      exhaust_home(6, 9000, 8'h01);
      settings.ingress_mode = INGRESS_IDLE;
      wait_requests_done();
      apb_write_reg(slice_reg(6, SR_INJECT), INJ_RING);
      return_pages(6);
      exhaust_home(6, 4000, 8'h01);
      settings.ingress_mode = INGRESS_IDLE;
      wait_requests_done();
      expect_slice(6, SR_ERR_RING_CORR, 1, "ERR_RING_CORR");
      expect_slice(6, SR_ERR_RING_UNCORR, 0, "ERR_RING_UNCORR");
      check_irq(9'h000, "corrected ring index");

      // ring, double error
      apb_write_reg(slice_reg(6, SR_INJECT), INJ_RING | INJ_DOUBLE);
      return_pages(6);
      model.lose_free_page();
      exhaust_home(6, 4000, 8'h01);
      settings.ingress_mode = INGRESS_IDLE;
      wait_requests_done();
      expect_slice(6, SR_ERR_RING_UNCORR, 1, "ERR_RING_UNCORR");
      check_irq(9'h040, "uncorrectable ring index");
      apb_write_reg(REG_IRQ_STATUS, 32'h040);
      check_irq(9'h000, "IRQ_STATUS after clearing");

      ring_double_every_slot();

      // no release error from the legitimate traffic since
      settings.workload_close_all = 0;
      drain_and_check("after error injection");
      for (int slice = 0; slice < home_count; slice++) begin
        expect_slice(slice, SR_ERR_RELEASE, 0, "ERR_RELEASE after legitimate traffic");
      end
      check_irq(9'h000, "IRQ_STATUS after legitimate traffic");

      // lost pages after the sweep
      core_reset(8);
      tick(20);
      wait_core_idle();
      wait_ports_open();
      tick(300);
      check_pages("after a core reset brought the lost pages back");
      for (int slice = 0; slice < home_count; slice++) begin
        expect_slice(slice, SR_ERR_PS_UNCORR, 0, "ERR_PS_UNCORR after a core reset");
      end
    endtask

    // release errors a cycle apart
    task run_irq();
      logic [13:0] pages[HOMES];
      logic [13:0] page;
      logic [11:0] queue;

      apb_write_reg(REG_IRQ_ENABLE, 32'h0FF);
      for (int home = 0; home < HOMES; home++) begin
        lease_page(home, 1, 1, page, queue);
        pages[home] = page;
      end
      model.allow_release_error = 1;
      for (int home = 0; home < HOMES; home++) begin
        release_copies(home, pages[home], 5, 1, edge_count + 4);
        release_copies((home + 4) % PORTS, pages[home], 6, 1, edge_count + 4);
      end
      wait_releases_done();
      tick(40);
      model.allow_release_error = 0;
      for (int slice = 0; slice < home_count; slice++) begin
        expect_slice(slice, SR_ERR_RELEASE, 2, "ERR_RELEASE after two release errors");
      end
      check_irq(9'h0FF, "two release errors in every slice");
      apb_write_reg(REG_IRQ_STATUS, 32'h0FF);
      for (int home = 0; home < HOMES; home++) begin
        release_copies(home, pages[home], 0, 1);
      end
      drain_and_check("after release errors");
    endtask

    task run_bist();
      int waited;

      apb_write_reg(REG_IRQ_ENABLE, 32'h100);
      fill_queue_pool(4);
      settings.home_mask = 8'hFF;
      settings.multicast_percent = 10;
      settings.close_percent = 8;
      settings.bad_percent = 1;
      random_traffic(30, 70);
      tick(400);
      stop_traffic();
      tick(50);

      // armed for the run, only slice 5 queues write its open-page table
      apb_write_reg(slice_reg(5, SR_INJECT), INJ_OPEN_PAGE);
      settings.home_mask = 8'hDF;
      random_traffic(30, 70);
      tick(60);

      start_bist("the BIST start");
      expect_reg(REG_STATUS, 32'h2, "STATUS in a BIST run");
      expect_reg(REG_BIST_CTRL, 32'h1, "BIST_CTRL in a BIST run");
      waited = 0;
      while (!model.quiet()) begin
        tick();
        waited++;
        if (waited > 200) bench_fail("requests unanswered after the BIST start");
      end
      end_leases();
      settings.bist_batches_from = edge_count + BATCH_BIST_EDGES;
      settings.ingress_mode = INGRESS_IDLE;
      settings.egress_mode = EGRESS_IDLE;
      tick(300);

      // apb reset and a second start during the run
      apb_reset(5);
      pclk_cycles(3);
      expect_reg(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an apb reset");
      apb_write_reg(REG_IRQ_ENABLE, 32'h100);
      apb_write_reg(REG_BIST_CTRL, 32'h1);

      wait_bist_end();
      expect_reg(REG_STATUS, 32'h0, "STATUS after the BIST run");
      expect_reg(REG_BIST_STATUS, 32'h0000_2001, "BIST_STATUS with slice 5 armed");
      for (int slice = 0; slice < home_count; slice++) begin
        read_slice(slice, SR_BIST_RESULT, waited);
        if (waited != 0 && (waited[15] != 1'b1 ||
                            (slice == 5 ? (waited[13:10] == 0 || waited[9:0] != 0)
                                        : waited[13:0] != 0))) begin
          bench_fail($sformatf("slice %0d BIST_RESULT %h", slice, waited));
        end
      end
      expect_slice(5, SR_INJECT, 0, "INJECT after the BIST run");
      check_irq(9'h100, "BIST end");
      apb_write_reg(REG_IRQ_STATUS, 32'h100);
      check_irq(9'h000, "IRQ_STATUS after clearing");

      // traffic after the run, the pages all return
      settings.home_mask = 8'hFF;
      random_traffic(35, 80);
      tick(600);
      expect_reg(REG_STATUS, 32'h0, "STATUS after a start written during the run");
      drain_and_check("after the BIST run");

      // a second run with no core reset since the first
      start_bist("the second BIST start");
      end_leases();
      settings.bist_batches_from = edge_count + BATCH_BIST_EDGES;
      wait_bist_end();
      expect_reg(REG_BIST_STATUS, 32'h0000_0001, "BIST_STATUS after the second run");
      check_irq(9'h100, "end of the second BIST run");
      apb_write_reg(REG_IRQ_STATUS, 32'h100);
      random_traffic(35, 80);
      tick(300);
      drain_and_check("after the second BIST run");
    endtask

    // the ports shut two cycles after a start, and reopen within the BIST window
    task start_bist(string what);
      apb_write_reg(REG_BIST_CTRL, 32'h1);
      tick(2);
      if (alloc_req_ready !== 8'h00 || rel_ready !== 8'h00) begin
        bench_fail($sformatf("ports still open after %s", what));
      end
      settings.ports_shut = 1;
      settings.reopen_earliest = edge_count + BIST_MIN_CYCLES;
      settings.reopen_latest = edge_count + 20000;
    endtask

    // STATUS until bist_busy falls, then the reopened ports
    task wait_bist_end();
      logic [31:0] data;
      int polls;

      settings.core_busy_seen = 0;
      polls = 0;
      do begin
        apb_read(REG_STATUS, data);
        settings.core_busy_seen |= data[0];
        if (data[0] && !data[1]) bench_fail("core_busy without bist_busy in the closing sweep");
        polls++;
        if (polls > 4000) bench_fail("BIST run never ended");
        if (!data[0]) pclk_cycles(4);
      end while (data[1]);
      if (!settings.core_busy_seen) bench_fail("STATUS.core_busy never set in the closing sweep");
      wait_ports_open();
    endtask

    task run_core_reset();
      logic [31:0] data;
      bit slverr;
      int waits;
      realtime fall_time;
      realtime done_time;

      apb_write_reg(REG_IRQ_ENABLE, 32'h0F0);
      fill_queue_pool(4);
      settings.home_mask = 8'hFF;
      settings.multicast_percent = 5;
      settings.close_percent = 5;
      settings.bad_percent = 0;
      random_traffic(90, 80);
      tick(400);

      // core reset alone in mid traffic
      core_reset(8);
      tick(20);
      if (settings.held_requests == 0 || settings.held_releases == 0) begin
        bench_fail($sformatf("%0d requests and %0d releases held valid across the core reset",
                             settings.held_requests, settings.held_releases));
      end
      expect_reg(REG_STATUS, 32'h1, "STATUS in the sweep");
      apb_raw(0, REG_POOL_STATUS, '0, data, slverr, waits);
      if (!slverr || waits != 0) bench_fail("core-side read in the sweep not refused at once");
      apb_raw(1, REG_BIST_CTRL, 32'h1, data, slverr, waits);
      if (!slverr || waits != 0) bench_fail("BIST start in the sweep not refused at once");
      wait_core_idle();
      apb_raw(0, REG_BIST_STATUS, '0, data, slverr, waits);
      if (slverr || data != 0) bench_fail("core-side read right after the sweep failed");
      expect_reg(REG_IRQ_ENABLE, 32'h0F0, "IRQ_ENABLE across a core reset");
      wait_ports_open();
      tick(300);

      // apb write in flight, a short pulse between two pclk edges
      fork
        apb_raw(1, slice_reg(1, SR_INJECT), INJ_PAGE_STATE, data, slverr, waits);
        begin
          wait (apb_enable === 1'b1);
          @(posedge pclk);
          #1.0;
          fall_time = $realtime;
          rst_n = 1'b0;
          #(clk_period * 4);
          rst_n = 1'b1;
          settings.resets_done++;
        end
      join
      done_time = $realtime;
      if (!slverr) bench_fail("write in flight at a core reset did not end with slverr");
      if (done_time - fall_time > 50.0) begin
        bench_fail($sformatf("write in flight ended %0.1f ns after the core reset",
                             done_time - fall_time));
      end
      wait_core_idle();
      expect_slice(1, SR_INJECT, 0, "INJECT after a write cut by a core reset");

      // apb read in flight
      fork
        apb_raw(0, slice_reg(3, SR_RING_COUNT), '0, data, slverr, waits);
        begin
          wait (apb_enable === 1'b1);
          #3.0;
          fall_time = $realtime;
          core_reset(6);
        end
      join
      done_time = $realtime;
      if (!slverr) bench_fail("read in flight at a core reset did not end with slverr");
      wait_core_idle();
      wait_ports_open();
      expect_slice(1, SR_INJECT, 0, "INJECT not replayed");
      tick(300);

      // a core reset ends a BIST run and its result
      start_bist("the BIST start before a core reset");
      while (!model.quiet()) tick();
      end_leases();
      settings.bist_batches_from = edge_count + BATCH_BIST_EDGES;
      tick(400);
      core_reset(6);
      tick(20);
      wait_core_idle();
      expect_reg(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset ended the run");
      wait_ports_open();
      expect_reg(REG_STATUS, 32'h0, "STATUS after a core reset ended the run");
      random_traffic(40, 80);
      tick(300);
      drain_and_check("after core resets");
    endtask

    task run_apb_reset();
      logic [31:0] data;
      bit slverr;
      int waits;
      bit abandoned;
      longint ok_before;
      int id;
      bench_response_t response;

      apb_write_reg(REG_IRQ_ENABLE, 32'h1FF);
      apb_write_reg(slice_reg(7, SR_INJECT), INJ_OPEN_PAGE);
      fill_queue_pool(4);
      settings.home_mask = 8'h3F;
      settings.multicast_percent = 8;
      settings.close_percent = 8;
      settings.bad_percent = 1;
      random_traffic(40, 80);
      tick(200);

      // read in flight at an apb reset
      ok_before = model.responses_ok;
      fork
        apb_access(0, REG_BIST_STATUS, '0, data, slverr, waits, abandoned);
        begin
          wait (apb_enable === 1'b1);
          @(posedge pclk);
          #2.0;
          presetn = 1'b0;
          settings.apb_resets_done++;
          settings.apb_abort = 1;
        end
      join
      pclk_cycles(5);
      settings.apb_abort = 0;
      #3.1;
      presetn = 1'b1;

      // an access started in the first cycle after the reset waits
      apb_access(0, REG_ID, '0, data, slverr, waits, abandoned);
      if (abandoned || slverr || data != ID_VALUE) begin
        bench_fail($sformatf("access right after an apb reset: rdata %h slverr %0d", data, slverr));
      end
      if (model.responses_ok == ok_before) bench_fail("traffic stopped during an apb reset");
      expect_reg(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an apb reset");
      expect_slice(7, SR_INJECT, INJ_OPEN_PAGE, "INJECT across an apb reset");
      apb_write_reg(slice_reg(7, SR_INJECT), 32'h0);
      expect_slice(7, SR_INJECT, 0, "INJECT disarmed");

      // write in flight at an apb reset takes effect at most once
      fork
        apb_access(1, slice_reg(6, SR_INJECT), INJ_OPEN_PAGE, data, slverr, waits, abandoned);
        begin
          wait (apb_enable === 1'b1);
          @(posedge pclk);
          #2.0;
          presetn = 1'b0;
          settings.apb_resets_done++;
          settings.apb_abort = 1;
        end
      join
      pclk_cycles(5);
      settings.apb_abort = 0;
      #1.7;
      presetn = 1'b1;
      pclk_cycles(3);
      read_slice(6, SR_INJECT, waits);
      if (waits != 0 && waits != INJ_OPEN_PAGE) bench_fail($sformatf("INJECT reads %0d", waits));
      id = send(0, make_queue(6, 5), 1, 0, 0);
      expect_cell(id, ST_OK, response);
      tick(100);
      expect_slice(6, SR_INJECT, 0, "INJECT after its write");
      tick(300);
      expect_slice(6, SR_INJECT, 0, "INJECT not replayed");

      settings.home_mask = 8'hFF;
      tick(300);
      drain_and_check("after apb resets");
    endtask

    task run_cases();
      bench_response_t response;
      logic [13:0] page;
      logic [11:0] queue;
      longint no_page_before;
      int id;
      int ids[$];

      // slice registers 11 to 15 read 0 and ignore writes
      for (int slice = 0; slice < home_count; slice += 7) begin
        for (int index = 11; index < 16; index++) begin
          apb_write_reg(slice_reg(slice, index), 32'hFFFF);
          expect_slice(slice, index, 0, "unlisted slice register");
        end
      end

      // releases of one page before its close update
      queue = make_queue(1, 100);
      id = send(0, queue, 2, 0, 1);
      expect_cell(id, ST_OK, response);
      page = response.page;
      for (int cell_index = 1; cell_index < 5; cell_index++) begin
        id = send(0, queue, 2, 0, 1);
        expect_cell(id, ST_OK, response);
      end
      for (int cell_index = 0; cell_index < 5; cell_index++) begin
        release_copies((2 * cell_index) % PORTS, page, cell_index, 1);
        release_copies((2 * cell_index + 1) % PORTS, page, cell_index, 1);
      end
      wait_releases_done();
      tick(30);
      id = send(0, queue, 1, 1, 1);
      expect_cell(id, ST_OK, response);
      release_copies(3, page, 5, 1);
      wait_releases_done();
      tick(30);

      // releases of one page from every port in one cycle
      id = send(1, make_queue(2, 101), 8, 1, 1);
      expect_cell(id, ST_OK, response);
      for (int port = 0; port < port_count; port++) begin
        release_copies(port, response.page, 0, 1, edge_count + 3);
      end
      wait_releases_done();
      queue = make_queue(3, 102);
      id = send(2, queue, 4, 0, 1);
      expect_cell(id, ST_OK, response);
      id = send(2, queue, 4, 1, 1);
      expect_cell(id, ST_OK, response);
      for (int port = 0; port < port_count; port++) begin
        release_copies(port, response.page, port % 2, 1, edge_count + 3);
      end
      wait_releases_done();
      tick(30);

      // a release racing its close update
      for (int delay = 0; delay < 14; delay++) begin
        queue = make_queue(delay % HOMES, 120 + delay);
        id = send(0, queue, 1, 0, 1);
        expect_cell(id, ST_OK, response);
        page = response.page;
        id = send(0, queue, 1, 0, 1);
        expect_cell(id, ST_OK, response);
        release_copies(1, page, 0, 1);
        wait_releases_done();
        id = send(0, queue, 2, 1, 1);
        release_copies(delay % PORTS, page, 1, 1, edge_count + 1 + delay);
        expect_cell(id, ST_OK, response);
        release_copies((delay + 3) % PORTS, page, 2, 2);
        wait_releases_done();
      end
      tick(30);

      // back-to-back updates to one page
      queue = make_queue(4, 140);
      for (int cell_index = 0; cell_index < 16; cell_index++) begin
        ids.push_back(send(cell_index % PORTS, queue, 2, 0, 1));
      end
      expect_cell(ids.pop_front(), ST_OK, response);
      page = response.page;
      for (int cell_index = 1; cell_index < 16; cell_index++) begin
        expect_cell(ids.pop_front(), ST_OK, response);
      end
      for (int cell_index = 0; cell_index < 16; cell_index++) begin
        release_copies(3, page, cell_index, 2);
      end
      queue = make_queue(5, 141);
      id = send(0, queue, 6, 0, 1);
      expect_cell(id, ST_OK, response);
      release_copies(4, response.page, 0, 3);
      release_copies(5, response.page, 0, 3);
      wait_releases_done();
      id = send(0, queue, 1, 1, 1);
      expect_cell(id, ST_OK, response);
      release_copies(4, response.page, 1, 1);
      wait_releases_done();
      tick(30);

      // a request needing a page while its stash is empty
      no_page_before = model.responses_no_page;
      for (int round = 0; round < 25; round++) begin
        for (int port = 0; port < port_count; port++) begin
          void'(send(port, make_queue(2, 200 + port), 1, 1, 0));
        end
      end
      wait_requests_done();
      if (model.responses_no_page != no_page_before) begin
        bench_fail("no_page with an empty stash while the pool held pages");
      end

      drain_and_check("after the directed cases");
    endtask

  endclass

  bench_runs runs;

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    alloc_req_valid = '0;
    alloc_req_queue = '0;
    alloc_req_copies = '0;
    alloc_req_close = '0;
    alloc_req_tag = '0;
    rel_valid = '0;
    rel_page = '0;
    rel_cell = '0;
    edge_count = 0;
    bench_errors = 0;
    reset_falls = 0;
    apb_reset_falls = 0;
    settings.x_check = 0;
    settings.reset_seen = 0;
    settings.ports_shut = 0;
    settings.responses_shut = 0;
    settings.reopen_earliest = 0;
    settings.reopen_latest = 64'h7FFF_FFFF_FFFF_FFFF;
    settings.ingress_mode = INGRESS_IDLE;
    settings.egress_mode = EGRESS_IDLE;
    settings.egress_skip_homes = '0;
    settings.home_mask = 8'hFF;
    token_count = 0;
    next_id = 0;
    settings.window_on = 0;
    apb_go = 0;
    settings.apb_abort = 0;
    settings.close_plan = 0;
    settings.workload_close_all = 0;
    settings.workload_queues = 16;
    settings.workload_copies = 1;
    settings.workload_close_percent = 0;
    settings.request_percent = 0;
    settings.release_percent = 0;
    settings.multicast_percent = 0;
    settings.close_percent = 0;
    settings.bad_percent = 0;
    for (int port = 0; port < port_count; port++) begin
      drive_request[port].valid = 0;
      drive_release[port].valid = 0;
      tag_busy[port] = '0;
      for (int tag = 0; tag < tag_count; tag++) begin
        inflight_live[port][tag] = 0;
      end
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      close_countdown[queue] = 0;
    end
    for (int latency = 0; latency < 16; latency++) begin
      latency_count[latency] = 0;
    end
    for (int home = 0; home < HOMES; home++) begin
      workload_next[home] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(rand32());
    watchdog_edges = test_name == "ecc" ? 80000 : test_name inside {"bist", "exhaust"} ? 60000 : 24000;
    $display("test %s seed %0d clk %.3f ns", test_name, seed, clk_period);

    runs = new();
    runs.startup();
    case (test_name)
      "workload": runs.run_workload();
      "random": runs.run_random();
      "partial_close": runs.run_partial_close();
      "contention": runs.run_contention();
      "exhaust": runs.run_exhaust();
      "ecc": runs.run_ecc();
      "bist": runs.run_bist();
      "core_reset": runs.run_core_reset();
      "apb_reset": runs.run_apb_reset();
      "cases": runs.run_cases();
      "irq": runs.run_irq();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    runs.finish_run();
  end

endmodule

module bmu
  import bmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_clk0,
  input  logic        scan_clk1,
  input  logic        scan_clk2,
  input  logic        scan_clk3,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // ingress allocation ports
  input  logic [7:0]  alloc_req_valid,
  input  logic [95:0] alloc_req_queue,
  input  logic [39:0] alloc_req_copies,
  input  logic [7:0]  alloc_req_close,
  input  logic [47:0] alloc_req_tag,
  output logic [7:0]  alloc_req_ready,
  output logic [7:0]  alloc_rsp_valid,
  output logic [111:0] alloc_rsp_page,
  output logic [31:0] alloc_rsp_cell,
  output logic [47:0] alloc_rsp_tag,
  output logic [15:0] alloc_rsp_status,

  // egress release ports
  input  logic [7:0]  rel_valid,
  input  logic [111:0] rel_page,
  input  logic [31:0] rel_cell,
  output logic [7:0]  rel_ready,

  // APB
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq
);

  localparam int ENTRY_W = QUEUE_W + COPIES_W + 1 + TAG_W;
  localparam int REQUEST_W = LQUEUE_W + COPIES_W + 1;
  localparam int RESPONSE_W = PAGE_W + CELL_W + STATUS_W;
  localparam int RELEASE_ENTRY_W = PAGE_W + CELL_W;
  localparam int RELEASE_W = LPAGE_W + CELL_W;
  localparam int CLOSE_SOURCE_W = PAGE_W + ACC_W + CELLS_W;
  localparam int CLOSE_UPDATE_W = LPAGE_W + ACC_W + CELLS_W;

  // clocks
  logic [3:0] scan_clocks;
  logic [3:0] group_clk;
  logic       core_clk;
  logic       apb_clk;

  // resets
  logic core_reset_early;
  logic core_reset;
  logic apb_reset_early;
  logic apb_reset;
  logic traffic_reset;
  logic ports_open;
  logic ports_reopened;
  logic core_busy;
  logic event_guard;

  // ports
  logic [PORTS-1:0][ENTRY_W-1:0]          alloc_req_data;
  logic [PORTS-1:0][TAG_W+RESPONSE_W-1:0] alloc_rsp_data;
  logic [PORTS-1:0][RELEASE_ENTRY_W-1:0]  rel_data;

  // slice links
  logic [SLICES-1:0]                       slice_rst_n;
  logic [SLICES-1:0]                       req_valid;
  logic [SLICES-1:0][REQUEST_W-1:0]        req_data;
  logic [SLICES-1:0]                       req_ready;
  logic [SLICES-1:0]                       rsp_valid;
  logic [SLICES-1:0][RESPONSE_W-1:0]       rsp_data;
  logic [SLICES-1:0]                       rsp_ready;
  logic [SLICES-1:0]                       rls_valid;
  logic [SLICES-1:0][RELEASE_W-1:0]        rls_data;
  logic [SLICES-1:0]                       rls_ready;
  logic [SLICES-1:0]                       cls_out_valid;
  logic [SLICES-1:0][CLOSE_SOURCE_W-1:0]   cls_out_data;
  logic [SLICES-1:0]                       cls_out_ready;
  logic [SLICES-1:0]                       cls_in_valid;
  logic [SLICES-1:0][CLOSE_UPDATE_W-1:0]   cls_in_data;
  logic [SLICES-1:0]                       cls_in_ready;
  logic [SLICES-1:0]                       free_valid;
  logic [SLICES-1:0][LPAGE_W-1:0]          free_page;
  logic [SLICES-1:0]                       free_ready;
  logic [SLICES-1:0]                       lease_valid;
  logic [SLICES-1:0][PAGE_W-1:0]           lease_page;
  logic [SLICES-1:0]                       lease_ready;
  logic [SLICES-1:0]                       ctl_req_valid;
  logic                                    ctl_req_write;
  logic [CTL_ADDR_W-1:0]                   ctl_req_addr;
  logic [CTL_DATA_W-1:0]                   ctl_req_wdata;
  logic [SLICES-1:0]                       ctl_send_valid;
  logic                                    ctl_send_write;
  logic [CTL_ADDR_W-1:0]                   ctl_send_addr;
  logic [SLICES-1:0]                       ctl_rsp_valid;
  logic [SLICES-1:0][CTL_DATA_W-1:0]       ctl_rsp_rdata;
  logic [SLICES-1:0]                       ctl_link_req_valid;
  logic [SLICES-1:0][CTL_BEAT_W-1:0]       ctl_link_req_data;
  logic [SLICES-1:0]                       ctl_link_rsp_valid;
  logic [SLICES-1:0][CTL_BEAT_W-1:0]       ctl_link_rsp_data;
  logic                                    pool_empty;
  logic [SLICES-1:0]                       ring_empty;
  logic [SLICES-1:0]                       sweep_busy;
  logic [SLICES-1:0]                       error_event;
  logic                                    bist_start;
  logic [SLICES-1:0]                       bist_busy;
  logic [SLICES-1:0]                       bist_fail;
  logic [SLICES-1:0][15:0]                 unused_slice_scan_out;

  // pool, BIST and register crossing
  logic              alloc_idle;
  logic              release_idle;
  logic [SLICES-1:0] stash_filled;
  logic [7:0]        pool_pages;
  logic              bist_register_start;
  logic              bist_active;
  logic              bist_active_registered;
  logic              bist_reset_request;
  logic              bist_done;
  logic [SLICES-1:0] bist_result;
  logic [SLICES-1:0][SLICE_MEMORIES-1:0] bist_memories;
  logic              bist_gather_hold;
  logic              bist_gather_request;
  logic              bist_done_event;
  logic              bist_done_apb;
  logic [SLICES-1:0] error_event_apb;
  logic              core_request;
  logic [7:0]        core_address;
  logic              core_write;
  logic [15:0]       core_write_data;
  logic              core_acknowledge;
  logic [31:0]       core_read_data;
  logic              unused_scan_in;

  // clock multiplexers
  assign scan_clocks = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  for (genvar g = 0; g < 4; g++) begin : g_group_clock
    bmu_clock_mux u_clock_mux (
      .func_clk  (clk),
      .test_clk  (scan_clocks[g]),
      .test_mode (test_mode),
      .clk_out   (group_clk[g])
    );
  end

  bmu_clock_mux u_apb_clock_mux (
    .func_clk  (pclk),
    .test_clk  (scan_clk0),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  assign core_clk = group_clk[0];

  // reset synchronizers
  bmu_top_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .reset_in    (!rst_n),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  bmu_top_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .test_mode   (test_mode),
    .reset_in    (!presetn),
    .reset_early (apb_reset_early),
    .reset       (apb_reset)
  );

  // traffic reset, slice resets and port opening
  bmu_top_control u_control (
    .clk              (core_clk),
    .core_reset_early (core_reset_early),
    .bist_reset       (bist_reset_request),
    .bist_active      (bist_active),
    .sweep_busy       (sweep_busy),
    .stash_filled     (stash_filled),
    .traffic_reset    (traffic_reset),
    .slice_rst_n      (slice_rst_n),
    .ports_open       (ports_open),
    .ports_reopened   (ports_reopened),
    .core_busy        (core_busy),
    .event_guard      (event_guard)
  );

  // ingress ports and request and response crossbars
  for (genvar p = 0; p < PORTS; p++) begin : g_alloc_port
    assign alloc_req_data[p] = {
      alloc_req_queue[p*QUEUE_W +: QUEUE_W],
      alloc_req_copies[p*COPIES_W +: COPIES_W],
      alloc_req_close[p],
      alloc_req_tag[p*TAG_W +: TAG_W]
    };
    assign {
      alloc_rsp_tag[p*TAG_W +: TAG_W],
      alloc_rsp_page[p*PAGE_W +: PAGE_W],
      alloc_rsp_cell[p*CELL_W +: CELL_W],
      alloc_rsp_status[p*STATUS_W +: STATUS_W]
    } = alloc_rsp_data[p];
  end

  bmu_top_alloc u_alloc (
    .clk            (core_clk),
    .reset          (traffic_reset),
    .reset_early    (core_reset_early),
    .ports_open     (ports_open),
    .scan_en        (scan_en),
    .port_req_valid (alloc_req_valid),
    .port_req_data  (alloc_req_data),
    .port_req_ready (alloc_req_ready),
    .port_rsp_valid (alloc_rsp_valid),
    .port_rsp_data  (alloc_rsp_data),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready),
    .idle           (alloc_idle)
  );

  // release ports and crossbar
  for (genvar p = 0; p < PORTS; p++) begin : g_release_port
    assign rel_data[p] = {rel_page[p*PAGE_W +: PAGE_W], rel_cell[p*CELL_W +: CELL_W]};
  end

  bmu_top_release u_release (
    .clk         (core_clk),
    .reset       (traffic_reset),
    .reset_early (core_reset_early),
    .ports_open  (ports_open),
    .scan_en     (scan_en),
    .port_valid  (rel_valid),
    .port_data   (rel_data),
    .port_ready  (rel_ready),
    .rls_valid   (rls_valid),
    .rls_data    (rls_data),
    .rls_ready   (rls_ready),
    .idle        (release_idle)
  );

  // close updates
  bmu_top_close u_close (
    .clk           (core_clk),
    .reset         (traffic_reset),
    .cls_out_valid (cls_out_valid),
    .cls_out_data  (cls_out_data),
    .cls_out_ready (cls_out_ready),
    .cls_in_valid  (cls_in_valid),
    .cls_in_data   (cls_in_data),
    .cls_in_ready  (cls_in_ready)
  );

  // page pool
  bmu_top_pool u_pool (
    .clk          (core_clk),
    .reset        (traffic_reset),
    .free_valid   (free_valid),
    .free_page    (free_page),
    .free_ready   (free_ready),
    .lease_valid  (lease_valid),
    .lease_page   (lease_page),
    .lease_ready  (lease_ready),
    .ring_empty   (ring_empty),
    .pool_empty   (pool_empty),
    .pool_pages   (pool_pages),
    .stash_filled (stash_filled)
  );

  // BIST sequencer
  bmu_top_bist u_bist (
    .clk            (core_clk),
    .reset          (core_reset),
    .start          (bist_register_start),
    .alloc_idle     (alloc_idle && release_idle),
    .traffic_reset  (traffic_reset),
    .ports_reopened (ports_reopened),
    .slice_start    (bist_start),
    .slice_busy     (bist_busy),
    .slice_fail     (bist_fail),
    .link_request   (ctl_send_valid),
    .link_response  (ctl_rsp_valid),
    .link_read_data (ctl_rsp_rdata),
    .gather_hold    (bist_gather_hold),
    .gather_request (bist_gather_request),
    .active         (bist_active),
    .active_registered (bist_active_registered),
    .reset_request  (bist_reset_request),
    .done           (bist_done),
    .fail           (bist_result),
    .memories       (bist_memories),
    .done_event     (bist_done_event)
  );

  // registers
  bmu_top_core_registers u_core_registers (
    .clk           (core_clk),
    .core_busy     (core_busy),
    .apb_reset     (apb_reset),
    .request       (core_request),
    .address       (core_address),
    .write         (core_write),
    .write_data    (core_write_data),
    .acknowledge   (core_acknowledge),
    .read_data     (core_read_data),
    .bist_start    (bist_register_start),
    .bist_active   (bist_active),
    .bist_done     (bist_done),
    .bist_fail     (bist_result),
    .bist_memories (bist_memories),
    .gather_hold   (bist_gather_hold),
    .pool_pages    (pool_pages),
    .pool_empty    (pool_empty),
    .ctl_req_valid (ctl_req_valid),
    .ctl_req_write (ctl_req_write),
    .ctl_req_addr  (ctl_req_addr),
    .ctl_req_wdata (ctl_req_wdata),
    .ctl_rsp_valid (ctl_rsp_valid),
    .ctl_rsp_rdata (ctl_rsp_rdata)
  );

  bmu_top_event_crossing #(
    .WIDTH (SLICES + 1)
  ) u_event_crossing (
    .source_clk        (core_clk),
    .source_reset      (core_reset),
    .source_guard      (event_guard),
    .source_event      ({bist_done_event, error_event}),
    .destination_clk   (apb_clk),
    .destination_event ({bist_done_apb, error_event_apb})
  );

  bmu_top_apb u_apb (
    .clk              (apb_clk),
    .reset_early      (apb_reset_early),
    .reset            (apb_reset),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .apb_irq          (apb_irq),
    .core_busy        (core_busy),
    .bist_active      (bist_active_registered),
    .error_event      (error_event_apb),
    .bist_done_event  (bist_done_apb),
    .core_request     (core_request),
    .core_address     (core_address),
    .core_write       (core_write),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  // register bus adapters
  // the BIST sequencer reads every slice's BIST_RESULT at once, while register accesses are held off
  assign ctl_send_valid = ctl_req_valid | {SLICES{bist_gather_request}};
  assign ctl_send_write = ctl_req_write && !bist_gather_request;
  assign ctl_send_addr = bist_gather_request ? CTL_BIST_RESULT : ctl_req_addr;

  for (genvar s = 0; s < SLICES; s++) begin : g_ctl_link
    bmu_ctl_link_send #(
      .WIDTH (CTL_REQ_W),
      .BEAT  (CTL_BEAT_W)
    ) u_send (
      .clk        (group_clk[0]),
      .rst        (traffic_reset),
      .in_valid   (ctl_send_valid[s]),
      .in_data    ({ctl_req_wdata, {(CTL_REQ_W - CTL_DATA_W - CTL_ADDR_W - 1){1'b0}}, ctl_send_write, ctl_send_addr}),
      .link_valid (ctl_link_req_valid[s]),
      .link_data  (ctl_link_req_data[s])
    );

    bmu_ctl_link_receive #(
      .WIDTH (CTL_DATA_W),
      .BEAT  (CTL_BEAT_W)
    ) u_receive (
      .clk        (group_clk[0]),
      .rst        (traffic_reset),
      .link_valid (ctl_link_rsp_valid[s]),
      .link_data  (ctl_link_rsp_data[s]),
      .out_valid  (ctl_rsp_valid[s]),
      .out_data   (ctl_rsp_rdata[s])
    );
  end

  // slices
  // slices 0 and 1 share the top's clock group, and each further pair takes the next group
  bmu_slice u_slice0 (
    .clk            (group_clk[0]),
    .rst_n          (slice_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'b0),
    .scan_out       (unused_slice_scan_out[0]),
    .req_valid      (req_valid[0]),
    .req_queue      (req_data[0][REQUEST_W-1 -: LQUEUE_W]),
    .req_copies     (req_data[0][1 +: COPIES_W]),
    .req_close      (req_data[0][0]),
    .req_ready      (req_ready[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_page       (rsp_data[0][RESPONSE_W-1 -: PAGE_W]),
    .rsp_cell       (rsp_data[0][STATUS_W +: CELL_W]),
    .rsp_status     (rsp_data[0][STATUS_W-1:0]),
    .rsp_ready      (rsp_ready[0]),
    .rls_valid      (rls_valid[0]),
    .rls_page       (rls_data[0][RELEASE_W-1 -: LPAGE_W]),
    .rls_cell       (rls_data[0][CELL_W-1:0]),
    .rls_ready      (rls_ready[0]),
    .cls_out_valid  (cls_out_valid[0]),
    .cls_out_page   (cls_out_data[0][CLOSE_SOURCE_W-1 -: PAGE_W]),
    .cls_out_copies (cls_out_data[0][CELLS_W +: ACC_W]),
    .cls_out_cells  (cls_out_data[0][CELLS_W-1:0]),
    .cls_out_ready  (cls_out_ready[0]),
    .cls_in_valid   (cls_in_valid[0]),
    .cls_in_page    (cls_in_data[0][CLOSE_UPDATE_W-1 -: LPAGE_W]),
    .cls_in_copies  (cls_in_data[0][CELLS_W +: ACC_W]),
    .cls_in_cells   (cls_in_data[0][CELLS_W-1:0]),
    .cls_in_ready   (cls_in_ready[0]),
    .free_valid     (free_valid[0]),
    .free_page      (free_page[0]),
    .free_ready     (free_ready[0]),
    .lease_valid    (lease_valid[0]),
    .lease_page     (lease_page[0]),
    .lease_ready    (lease_ready[0]),
    .ctl_req_valid  (ctl_link_req_valid[0]),
    .ctl_req_data   (ctl_link_req_data[0]),
    .ctl_rsp_valid  (ctl_link_rsp_valid[0]),
    .ctl_rsp_data   (ctl_link_rsp_data[0]),
    .pool_empty     (pool_empty),
    .ring_empty     (ring_empty[0]),
    .sweep_busy     (sweep_busy[0]),
    .error_event    (error_event[0]),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy[0]),
    .bist_fail      (bist_fail[0])
  );

  bmu_slice u_slice1 (
    .clk            (group_clk[0]),
    .rst_n          (slice_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'b0),
    .scan_out       (unused_slice_scan_out[1]),
    .req_valid      (req_valid[1]),
    .req_queue      (req_data[1][REQUEST_W-1 -: LQUEUE_W]),
    .req_copies     (req_data[1][1 +: COPIES_W]),
    .req_close      (req_data[1][0]),
    .req_ready      (req_ready[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_page       (rsp_data[1][RESPONSE_W-1 -: PAGE_W]),
    .rsp_cell       (rsp_data[1][STATUS_W +: CELL_W]),
    .rsp_status     (rsp_data[1][STATUS_W-1:0]),
    .rsp_ready      (rsp_ready[1]),
    .rls_valid      (rls_valid[1]),
    .rls_page       (rls_data[1][RELEASE_W-1 -: LPAGE_W]),
    .rls_cell       (rls_data[1][CELL_W-1:0]),
    .rls_ready      (rls_ready[1]),
    .cls_out_valid  (cls_out_valid[1]),
    .cls_out_page   (cls_out_data[1][CLOSE_SOURCE_W-1 -: PAGE_W]),
    .cls_out_copies (cls_out_data[1][CELLS_W +: ACC_W]),
    .cls_out_cells  (cls_out_data[1][CELLS_W-1:0]),
    .cls_out_ready  (cls_out_ready[1]),
    .cls_in_valid   (cls_in_valid[1]),
    .cls_in_page    (cls_in_data[1][CLOSE_UPDATE_W-1 -: LPAGE_W]),
    .cls_in_copies  (cls_in_data[1][CELLS_W +: ACC_W]),
    .cls_in_cells   (cls_in_data[1][CELLS_W-1:0]),
    .cls_in_ready   (cls_in_ready[1]),
    .free_valid     (free_valid[1]),
    .free_page      (free_page[1]),
    .free_ready     (free_ready[1]),
    .lease_valid    (lease_valid[1]),
    .lease_page     (lease_page[1]),
    .lease_ready    (lease_ready[1]),
    .ctl_req_valid  (ctl_link_req_valid[1]),
    .ctl_req_data   (ctl_link_req_data[1]),
    .ctl_rsp_valid  (ctl_link_rsp_valid[1]),
    .ctl_rsp_data   (ctl_link_rsp_data[1]),
    .pool_empty     (pool_empty),
    .ring_empty     (ring_empty[1]),
    .sweep_busy     (sweep_busy[1]),
    .error_event    (error_event[1]),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy[1]),
    .bist_fail      (bist_fail[1])
  );

  bmu_slice u_slice2 (
    .clk            (group_clk[1]),
    .rst_n          (slice_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'b0),
    .scan_out       (unused_slice_scan_out[2]),
    .req_valid      (req_valid[2]),
    .req_queue      (req_data[2][REQUEST_W-1 -: LQUEUE_W]),
    .req_copies     (req_data[2][1 +: COPIES_W]),
    .req_close      (req_data[2][0]),
    .req_ready      (req_ready[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_page       (rsp_data[2][RESPONSE_W-1 -: PAGE_W]),
    .rsp_cell       (rsp_data[2][STATUS_W +: CELL_W]),
    .rsp_status     (rsp_data[2][STATUS_W-1:0]),
    .rsp_ready      (rsp_ready[2]),
    .rls_valid      (rls_valid[2]),
    .rls_page       (rls_data[2][RELEASE_W-1 -: LPAGE_W]),
    .rls_cell       (rls_data[2][CELL_W-1:0]),
    .rls_ready      (rls_ready[2]),
    .cls_out_valid  (cls_out_valid[2]),
    .cls_out_page   (cls_out_data[2][CLOSE_SOURCE_W-1 -: PAGE_W]),
    .cls_out_copies (cls_out_data[2][CELLS_W +: ACC_W]),
    .cls_out_cells  (cls_out_data[2][CELLS_W-1:0]),
    .cls_out_ready  (cls_out_ready[2]),
    .cls_in_valid   (cls_in_valid[2]),
    .cls_in_page    (cls_in_data[2][CLOSE_UPDATE_W-1 -: LPAGE_W]),
    .cls_in_copies  (cls_in_data[2][CELLS_W +: ACC_W]),
    .cls_in_cells   (cls_in_data[2][CELLS_W-1:0]),
    .cls_in_ready   (cls_in_ready[2]),
    .free_valid     (free_valid[2]),
    .free_page      (free_page[2]),
    .free_ready     (free_ready[2]),
    .lease_valid    (lease_valid[2]),
    .lease_page     (lease_page[2]),
    .lease_ready    (lease_ready[2]),
    .ctl_req_valid  (ctl_link_req_valid[2]),
    .ctl_req_data   (ctl_link_req_data[2]),
    .ctl_rsp_valid  (ctl_link_rsp_valid[2]),
    .ctl_rsp_data   (ctl_link_rsp_data[2]),
    .pool_empty     (pool_empty),
    .ring_empty     (ring_empty[2]),
    .sweep_busy     (sweep_busy[2]),
    .error_event    (error_event[2]),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy[2]),
    .bist_fail      (bist_fail[2])
  );

  bmu_slice u_slice3 (
    .clk            (group_clk[1]),
    .rst_n          (slice_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'b0),
    .scan_out       (unused_slice_scan_out[3]),
    .req_valid      (req_valid[3]),
    .req_queue      (req_data[3][REQUEST_W-1 -: LQUEUE_W]),
    .req_copies     (req_data[3][1 +: COPIES_W]),
    .req_close      (req_data[3][0]),
    .req_ready      (req_ready[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_page       (rsp_data[3][RESPONSE_W-1 -: PAGE_W]),
    .rsp_cell       (rsp_data[3][STATUS_W +: CELL_W]),
    .rsp_status     (rsp_data[3][STATUS_W-1:0]),
    .rsp_ready      (rsp_ready[3]),
    .rls_valid      (rls_valid[3]),
    .rls_page       (rls_data[3][RELEASE_W-1 -: LPAGE_W]),
    .rls_cell       (rls_data[3][CELL_W-1:0]),
    .rls_ready      (rls_ready[3]),
    .cls_out_valid  (cls_out_valid[3]),
    .cls_out_page   (cls_out_data[3][CLOSE_SOURCE_W-1 -: PAGE_W]),
    .cls_out_copies (cls_out_data[3][CELLS_W +: ACC_W]),
    .cls_out_cells  (cls_out_data[3][CELLS_W-1:0]),
    .cls_out_ready  (cls_out_ready[3]),
    .cls_in_valid   (cls_in_valid[3]),
    .cls_in_page    (cls_in_data[3][CLOSE_UPDATE_W-1 -: LPAGE_W]),
    .cls_in_copies  (cls_in_data[3][CELLS_W +: ACC_W]),
    .cls_in_cells   (cls_in_data[3][CELLS_W-1:0]),
    .cls_in_ready   (cls_in_ready[3]),
    .free_valid     (free_valid[3]),
    .free_page      (free_page[3]),
    .free_ready     (free_ready[3]),
    .lease_valid    (lease_valid[3]),
    .lease_page     (lease_page[3]),
    .lease_ready    (lease_ready[3]),
    .ctl_req_valid  (ctl_link_req_valid[3]),
    .ctl_req_data   (ctl_link_req_data[3]),
    .ctl_rsp_valid  (ctl_link_rsp_valid[3]),
    .ctl_rsp_data   (ctl_link_rsp_data[3]),
    .pool_empty     (pool_empty),
    .ring_empty     (ring_empty[3]),
    .sweep_busy     (sweep_busy[3]),
    .error_event    (error_event[3]),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy[3]),
    .bist_fail      (bist_fail[3])
  );

  bmu_slice u_slice4 (
    .clk            (group_clk[2]),
    .rst_n          (slice_rst_n[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'b0),
    .scan_out       (unused_slice_scan_out[4]),
    .req_valid      (req_valid[4]),
    .req_queue      (req_data[4][REQUEST_W-1 -: LQUEUE_W]),
    .req_copies     (req_data[4][1 +: COPIES_W]),
    .req_close      (req_data[4][0]),
    .req_ready      (req_ready[4]),
    .rsp_valid      (rsp_valid[4]),
    .rsp_page       (rsp_data[4][RESPONSE_W-1 -: PAGE_W]),
    .rsp_cell       (rsp_data[4][STATUS_W +: CELL_W]),
    .rsp_status     (rsp_data[4][STATUS_W-1:0]),
    .rsp_ready      (rsp_ready[4]),
    .rls_valid      (rls_valid[4]),
    .rls_page       (rls_data[4][RELEASE_W-1 -: LPAGE_W]),
    .rls_cell       (rls_data[4][CELL_W-1:0]),
    .rls_ready      (rls_ready[4]),
    .cls_out_valid  (cls_out_valid[4]),
    .cls_out_page   (cls_out_data[4][CLOSE_SOURCE_W-1 -: PAGE_W]),
    .cls_out_copies (cls_out_data[4][CELLS_W +: ACC_W]),
    .cls_out_cells  (cls_out_data[4][CELLS_W-1:0]),
    .cls_out_ready  (cls_out_ready[4]),
    .cls_in_valid   (cls_in_valid[4]),
    .cls_in_page    (cls_in_data[4][CLOSE_UPDATE_W-1 -: LPAGE_W]),
    .cls_in_copies  (cls_in_data[4][CELLS_W +: ACC_W]),
    .cls_in_cells   (cls_in_data[4][CELLS_W-1:0]),
    .cls_in_ready   (cls_in_ready[4]),
    .free_valid     (free_valid[4]),
    .free_page      (free_page[4]),
    .free_ready     (free_ready[4]),
    .lease_valid    (lease_valid[4]),
    .lease_page     (lease_page[4]),
    .lease_ready    (lease_ready[4]),
    .ctl_req_valid  (ctl_link_req_valid[4]),
    .ctl_req_data   (ctl_link_req_data[4]),
    .ctl_rsp_valid  (ctl_link_rsp_valid[4]),
    .ctl_rsp_data   (ctl_link_rsp_data[4]),
    .pool_empty     (pool_empty),
    .ring_empty     (ring_empty[4]),
    .sweep_busy     (sweep_busy[4]),
    .error_event    (error_event[4]),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy[4]),
    .bist_fail      (bist_fail[4])
  );

  bmu_slice u_slice5 (
    .clk            (group_clk[2]),
    .rst_n          (slice_rst_n[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'b0),
    .scan_out       (unused_slice_scan_out[5]),
    .req_valid      (req_valid[5]),
    .req_queue      (req_data[5][REQUEST_W-1 -: LQUEUE_W]),
    .req_copies     (req_data[5][1 +: COPIES_W]),
    .req_close      (req_data[5][0]),
    .req_ready      (req_ready[5]),
    .rsp_valid      (rsp_valid[5]),
    .rsp_page       (rsp_data[5][RESPONSE_W-1 -: PAGE_W]),
    .rsp_cell       (rsp_data[5][STATUS_W +: CELL_W]),
    .rsp_status     (rsp_data[5][STATUS_W-1:0]),
    .rsp_ready      (rsp_ready[5]),
    .rls_valid      (rls_valid[5]),
    .rls_page       (rls_data[5][RELEASE_W-1 -: LPAGE_W]),
    .rls_cell       (rls_data[5][CELL_W-1:0]),
    .rls_ready      (rls_ready[5]),
    .cls_out_valid  (cls_out_valid[5]),
    .cls_out_page   (cls_out_data[5][CLOSE_SOURCE_W-1 -: PAGE_W]),
    .cls_out_copies (cls_out_data[5][CELLS_W +: ACC_W]),
    .cls_out_cells  (cls_out_data[5][CELLS_W-1:0]),
    .cls_out_ready  (cls_out_ready[5]),
    .cls_in_valid   (cls_in_valid[5]),
    .cls_in_page    (cls_in_data[5][CLOSE_UPDATE_W-1 -: LPAGE_W]),
    .cls_in_copies  (cls_in_data[5][CELLS_W +: ACC_W]),
    .cls_in_cells   (cls_in_data[5][CELLS_W-1:0]),
    .cls_in_ready   (cls_in_ready[5]),
    .free_valid     (free_valid[5]),
    .free_page      (free_page[5]),
    .free_ready     (free_ready[5]),
    .lease_valid    (lease_valid[5]),
    .lease_page     (lease_page[5]),
    .lease_ready    (lease_ready[5]),
    .ctl_req_valid  (ctl_link_req_valid[5]),
    .ctl_req_data   (ctl_link_req_data[5]),
    .ctl_rsp_valid  (ctl_link_rsp_valid[5]),
    .ctl_rsp_data   (ctl_link_rsp_data[5]),
    .pool_empty     (pool_empty),
    .ring_empty     (ring_empty[5]),
    .sweep_busy     (sweep_busy[5]),
    .error_event    (error_event[5]),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy[5]),
    .bist_fail      (bist_fail[5])
  );

  bmu_slice u_slice6 (
    .clk            (group_clk[3]),
    .rst_n          (slice_rst_n[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'b0),
    .scan_out       (unused_slice_scan_out[6]),
    .req_valid      (req_valid[6]),
    .req_queue      (req_data[6][REQUEST_W-1 -: LQUEUE_W]),
    .req_copies     (req_data[6][1 +: COPIES_W]),
    .req_close      (req_data[6][0]),
    .req_ready      (req_ready[6]),
    .rsp_valid      (rsp_valid[6]),
    .rsp_page       (rsp_data[6][RESPONSE_W-1 -: PAGE_W]),
    .rsp_cell       (rsp_data[6][STATUS_W +: CELL_W]),
    .rsp_status     (rsp_data[6][STATUS_W-1:0]),
    .rsp_ready      (rsp_ready[6]),
    .rls_valid      (rls_valid[6]),
    .rls_page       (rls_data[6][RELEASE_W-1 -: LPAGE_W]),
    .rls_cell       (rls_data[6][CELL_W-1:0]),
    .rls_ready      (rls_ready[6]),
    .cls_out_valid  (cls_out_valid[6]),
    .cls_out_page   (cls_out_data[6][CLOSE_SOURCE_W-1 -: PAGE_W]),
    .cls_out_copies (cls_out_data[6][CELLS_W +: ACC_W]),
    .cls_out_cells  (cls_out_data[6][CELLS_W-1:0]),
    .cls_out_ready  (cls_out_ready[6]),
    .cls_in_valid   (cls_in_valid[6]),
    .cls_in_page    (cls_in_data[6][CLOSE_UPDATE_W-1 -: LPAGE_W]),
    .cls_in_copies  (cls_in_data[6][CELLS_W +: ACC_W]),
    .cls_in_cells   (cls_in_data[6][CELLS_W-1:0]),
    .cls_in_ready   (cls_in_ready[6]),
    .free_valid     (free_valid[6]),
    .free_page      (free_page[6]),
    .free_ready     (free_ready[6]),
    .lease_valid    (lease_valid[6]),
    .lease_page     (lease_page[6]),
    .lease_ready    (lease_ready[6]),
    .ctl_req_valid  (ctl_link_req_valid[6]),
    .ctl_req_data   (ctl_link_req_data[6]),
    .ctl_rsp_valid  (ctl_link_rsp_valid[6]),
    .ctl_rsp_data   (ctl_link_rsp_data[6]),
    .pool_empty     (pool_empty),
    .ring_empty     (ring_empty[6]),
    .sweep_busy     (sweep_busy[6]),
    .error_event    (error_event[6]),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy[6]),
    .bist_fail      (bist_fail[6])
  );

  bmu_slice u_slice7 (
    .clk            (group_clk[3]),
    .rst_n          (slice_rst_n[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'b0),
    .scan_out       (unused_slice_scan_out[7]),
    .req_valid      (req_valid[7]),
    .req_queue      (req_data[7][REQUEST_W-1 -: LQUEUE_W]),
    .req_copies     (req_data[7][1 +: COPIES_W]),
    .req_close      (req_data[7][0]),
    .req_ready      (req_ready[7]),
    .rsp_valid      (rsp_valid[7]),
    .rsp_page       (rsp_data[7][RESPONSE_W-1 -: PAGE_W]),
    .rsp_cell       (rsp_data[7][STATUS_W +: CELL_W]),
    .rsp_status     (rsp_data[7][STATUS_W-1:0]),
    .rsp_ready      (rsp_ready[7]),
    .rls_valid      (rls_valid[7]),
    .rls_page       (rls_data[7][RELEASE_W-1 -: LPAGE_W]),
    .rls_cell       (rls_data[7][CELL_W-1:0]),
    .rls_ready      (rls_ready[7]),
    .cls_out_valid  (cls_out_valid[7]),
    .cls_out_page   (cls_out_data[7][CLOSE_SOURCE_W-1 -: PAGE_W]),
    .cls_out_copies (cls_out_data[7][CELLS_W +: ACC_W]),
    .cls_out_cells  (cls_out_data[7][CELLS_W-1:0]),
    .cls_out_ready  (cls_out_ready[7]),
    .cls_in_valid   (cls_in_valid[7]),
    .cls_in_page    (cls_in_data[7][CLOSE_UPDATE_W-1 -: LPAGE_W]),
    .cls_in_copies  (cls_in_data[7][CELLS_W +: ACC_W]),
    .cls_in_cells   (cls_in_data[7][CELLS_W-1:0]),
    .cls_in_ready   (cls_in_ready[7]),
    .free_valid     (free_valid[7]),
    .free_page      (free_page[7]),
    .free_ready     (free_ready[7]),
    .lease_valid    (lease_valid[7]),
    .lease_page     (lease_page[7]),
    .lease_ready    (lease_ready[7]),
    .ctl_req_valid  (ctl_link_req_valid[7]),
    .ctl_req_data   (ctl_link_req_data[7]),
    .ctl_rsp_valid  (ctl_link_rsp_valid[7]),
    .ctl_rsp_data   (ctl_link_rsp_data[7]),
    .pool_empty     (pool_empty),
    .ring_empty     (ring_empty[7]),
    .sweep_busy     (sweep_busy[7]),
    .error_event    (error_event[7]),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy[7]),
    .bist_fail      (bist_fail[7])
  );
  // test
  // the chains are stitched after synthesis, so the RTL ties the top's scan outputs and the
  // slices' scan inputs to zero
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule

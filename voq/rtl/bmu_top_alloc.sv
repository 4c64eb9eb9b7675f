module bmu_top_alloc
  import bmu_pkg::*;
#(
  parameter int ENTRY_W = QUEUE_W + COPIES_W + 1 + TAG_W,
  parameter int REQUEST_W = LQUEUE_W + COPIES_W + 1,
  parameter int RESPONSE_W = PAGE_W + CELL_W + STATUS_W,
  parameter int QUEUE_DEPTH = 3,
  parameter int RSP_DEPTH = 12
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   reset_early,
  input  logic                                   ports_open,
  input  logic                                   scan_en,

  // ingress ports
  input  logic [PORTS-1:0]                       port_req_valid,
  input  logic [PORTS-1:0][ENTRY_W-1:0]          port_req_data,
  output logic [PORTS-1:0]                       port_req_ready,
  output logic [PORTS-1:0]                       port_rsp_valid,
  output logic [PORTS-1:0][TAG_W+RESPONSE_W-1:0] port_rsp_data,

  // slice links
  output logic [SLICES-1:0]                      req_valid,
  output logic [SLICES-1:0][REQUEST_W-1:0]       req_data,
  input  logic [SLICES-1:0]                      req_ready,
  input  logic [SLICES-1:0]                      rsp_valid,
  input  logic [SLICES-1:0][RESPONSE_W-1:0]      rsp_data,
  output logic [SLICES-1:0]                      rsp_ready,

  output logic                                   idle
);

  localparam int PAYLOAD_W = REQUEST_W + TAG_W;
  localparam int QUEUE_STAMP_W = 6;
  localparam int RESPONSE_STAMP_W = 8;

  // queues, by port and by home
  logic [SLICES-1:0][QUEUE_STAMP_W-1:0]             queue_stamp;
  logic [PORTS-1:0][SLICES-1:0]                     port_enter;
  logic [PORTS-1:0][SLICES-1:0][PAYLOAD_W-1:0]      port_data;
  logic [PORTS-1:0][SLICES-1:0]                     port_after_valid;
  logic [PORTS-1:0][SLICES-1:0][QUEUE_STAMP_W-1:0]  port_after_stamp;
  logic [PORTS-1:0][SLICES-1:0]                     port_pop;
  logic [SLICES-1:0][PORTS-1:0]                     home_enter;
  logic [SLICES-1:0][PORTS-1:0][PAYLOAD_W-1:0]      home_data;
  logic [SLICES-1:0][PORTS-1:0]                     home_after_valid;
  logic [SLICES-1:0][PORTS-1:0][QUEUE_STAMP_W-1:0]  home_after_stamp;
  logic [SLICES-1:0][PORTS-1:0]                     home_grant;
  logic [PORTS-1:0]                                 port_empty;

  // responses, by slice and by port
  logic [PORTS-1:0][RESPONSE_STAMP_W-1:0]                response_stamp;
  logic [SLICES-1:0][PORTS-1:0]                          slice_after_valid;
  logic [SLICES-1:0][PORTS-1:0][RESPONSE_STAMP_W-1:0]    slice_after_stamp;
  logic [SLICES-1:0][PORTS-1:0]                          slice_arrival;
  logic [SLICES-1:0][PORTS-1:0]                          slice_enter;
  logic [SLICES-1:0][PORTS-1:0][TAG_W+RESPONSE_W-1:0]    slice_data;
  logic [SLICES-1:0][PORTS-1:0]                          slice_grant;
  logic [PORTS-1:0][SLICES-1:0]                          response_after_valid;
  logic [PORTS-1:0][SLICES-1:0][RESPONSE_STAMP_W-1:0]    response_after_stamp;
  logic [PORTS-1:0][SLICES-1:0]                          response_arrival;
  logic [PORTS-1:0][SLICES-1:0]                          response_enter;
  logic [PORTS-1:0][SLICES-1:0][TAG_W+RESPONSE_W-1:0]    response_data;
  logic [PORTS-1:0][SLICES-1:0]                          response_grant;

  logic [SLICES-1:0]                                slice_idle;
  logic                                             idle_q;

  // ingress ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    bmu_top_alloc_port #(
      .ENTRY_W          (ENTRY_W),
      .PAYLOAD_W        (PAYLOAD_W),
      .RESPONSE_W       (RESPONSE_W),
      .QUEUE_DEPTH      (QUEUE_DEPTH),
      .QUEUE_STAMP_W    (QUEUE_STAMP_W),
      .RESPONSE_STAMP_W (RESPONSE_STAMP_W)
    ) u_port (
      .clk                  (clk),
      .reset                (reset),
      .reset_early          (reset_early),
      .ports_open           (ports_open),
      .scan_en              (scan_en),
      .req_valid            (port_req_valid[p]),
      .req_data             (port_req_data[p]),
      .req_ready            (port_req_ready[p]),
      .queue_stamp          (queue_stamp),
      .queue_enter          (port_enter[p]),
      .queue_data           (port_data[p]),
      .queue_after_valid    (port_after_valid[p]),
      .queue_after_stamp    (port_after_stamp[p]),
      .queue_pop            (port_pop[p]),
      .empty                (port_empty[p]),
      .response_after_valid (response_after_valid[p]),
      .response_after_stamp (response_after_stamp[p]),
      .response_arrival     (response_arrival[p]),
      .response_enter       (response_enter[p]),
      .response_data        (response_data[p]),
      .response_grant       (response_grant[p]),
      .response_stamp       (response_stamp[p]),
      .rsp_valid            (port_rsp_valid[p]),
      .rsp_data             (port_rsp_data[p])
    );
  end

  // queues by home, grants by port
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        home_enter[s][p] = port_enter[p][s];
        home_data[s][p] = port_data[p][s];
        home_after_valid[s][p] = port_after_valid[p][s];
        home_after_stamp[s][p] = port_after_stamp[p][s];
        port_pop[p][s] = home_grant[s][p];
      end
    end
  end

  // responses by port, grants by slice
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        response_after_valid[p][s] = slice_after_valid[s][p];
        response_after_stamp[p][s] = slice_after_stamp[s][p];
        response_arrival[p][s] = slice_arrival[s][p];
        response_enter[p][s] = slice_enter[s][p];
        response_data[p][s] = slice_data[s][p];
        slice_grant[s][p] = response_grant[p][s];
      end
    end
  end

  // slice lanes
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    bmu_top_alloc_slice #(
      .REQUEST_W        (REQUEST_W),
      .RESPONSE_W       (RESPONSE_W),
      .RSP_DEPTH        (RSP_DEPTH),
      .QUEUE_STAMP_W    (QUEUE_STAMP_W),
      .RESPONSE_STAMP_W (RESPONSE_STAMP_W)
    ) u_slice (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .queue_enter          (home_enter[s]),
      .queue_data           (home_data[s]),
      .queue_after_valid    (home_after_valid[s]),
      .queue_after_stamp    (home_after_stamp[s]),
      .queue_pop            (home_grant[s]),
      .queue_stamp          (queue_stamp[s]),
      .req_valid            (req_valid[s]),
      .req_data             (req_data[s]),
      .req_ready            (req_ready[s]),
      .rsp_valid            (rsp_valid[s]),
      .rsp_data             (rsp_data[s]),
      .rsp_ready            (rsp_ready[s]),
      .response_stamp       (response_stamp),
      .response_grant       (slice_grant[s]),
      .response_data        (slice_data[s]),
      .response_after_valid (slice_after_valid[s]),
      .response_after_stamp (slice_after_stamp[s]),
      .response_arrival     (slice_arrival[s]),
      .response_enter       (slice_enter[s]),
      .idle                 (slice_idle[s])
    );
  end

  // drained for BIST
  // once every ready is low and no request is held, queued, on its way or stored, nothing
  // new can enter, so the flag stays true until the ports reopen
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= port_req_ready == '0 && port_empty == '1 && slice_idle == '1;
    end
  end

  assign idle = idle_q;

endmodule

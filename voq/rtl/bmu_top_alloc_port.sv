module bmu_top_alloc_port
  import bmu_pkg::*;
#(
  parameter int ENTRY_W = QUEUE_W + COPIES_W + 1 + TAG_W,
  parameter int PAYLOAD_W = ENTRY_W - $clog2(SLICES),
  parameter int RESPONSE_W = PAGE_W + CELL_W + STATUS_W,
  parameter int QUEUE_DEPTH = 3,
  parameter int QUEUE_STAMP_W = 6,
  parameter int RESPONSE_STAMP_W = 8
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     reset_early,
  input  logic                                     ports_open,
  input  logic                                     scan_en,

  // ingress request
  input  logic                                     req_valid,
  input  logic [ENTRY_W-1:0]                       req_data,
  output logic                                     req_ready,

  // one queue for each home
  input  logic [SLICES-1:0][QUEUE_STAMP_W-1:0]     queue_stamp,
  output logic [SLICES-1:0]                        queue_enter,
  output logic [SLICES-1:0][PAYLOAD_W-1:0]         queue_data,
  output logic [SLICES-1:0]                        queue_after_valid,
  output logic [SLICES-1:0][QUEUE_STAMP_W-1:0]     queue_after_stamp,
  input  logic [SLICES-1:0]                        queue_pop,
  output logic                                     empty,

  // every slice's oldest response for this port
  input  logic [SLICES-1:0]                        response_after_valid,
  input  logic [SLICES-1:0][RESPONSE_STAMP_W-1:0]  response_after_stamp,
  input  logic [SLICES-1:0]                        response_arrival,
  input  logic [SLICES-1:0]                        response_enter,
  input  logic [SLICES-1:0][TAG_W+RESPONSE_W-1:0]  response_data,
  output logic [SLICES-1:0]                        response_grant,
  output logic [RESPONSE_STAMP_W-1:0]              response_stamp,

  // ingress response
  output logic                                     rsp_valid,
  output logic [TAG_W+RESPONSE_W-1:0]              rsp_data
);

  logic [TAG_W+RESPONSE_W-1:0] selected;

  // port register and queues
  bmu_top_port_queues #(
    .WIDTH   (ENTRY_W),
    .DEPTH   (QUEUE_DEPTH),
    .STAMP_W (QUEUE_STAMP_W)
  ) u_queues (
    .clk         (clk),
    .reset       (reset),
    .reset_early (reset_early),
    .ports_open  (ports_open),
    .scan_en     (scan_en),
    .in_valid    (req_valid),
    .in_data     (req_data),
    .in_ready    (req_ready),
    .home_stamp  (queue_stamp),
    .enter       (queue_enter),
    .head_data   (queue_data),
    .after_valid (queue_after_valid),
    .after_stamp (queue_after_stamp),
    .pop         (queue_pop),
    .empty       (empty)
  );

  // response arbitration, oldest first
  // with nothing stored for this port, the responses reaching the input registers are the oldest
  bmu_top_oldest_arbiter #(
    .COUNT   (SLICES),
    .STAMP_W (RESPONSE_STAMP_W)
  ) u_arbiter (
    .clk         (clk),
    .reset       (reset),
    .enable      (1'b1),
    .advance     (response_enter != '0),
    .after_valid (response_after_valid),
    .after_stamp (response_after_stamp),
    .fallback    (response_arrival),
    .stamp       (response_stamp),
    .grant       (response_grant)
  );

  bmu_top_select #(
    .COUNT (SLICES),
    .WIDTH (TAG_W + RESPONSE_W)
  ) u_response_select (
    .select (response_grant),
    .data   (response_data),
    .out    (selected)
  );

  // response registers
  // valid clears with the synchronized reset already, one edge ahead of the traffic reset
  always_ff @(posedge clk) begin
    if (reset || reset_early) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= response_grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_grant != '0) begin
      rsp_data <= selected;
    end
  end

endmodule

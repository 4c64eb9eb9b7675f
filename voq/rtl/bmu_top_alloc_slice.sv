module bmu_top_alloc_slice
  import bmu_pkg::*;
#(
  parameter int REQUEST_W = LQUEUE_W + COPIES_W + 1,
  parameter int RESPONSE_W = PAGE_W + CELL_W + STATUS_W,
  parameter int RSP_DEPTH = 12,
  parameter int QUEUE_STAMP_W = 6,
  parameter int RESPONSE_STAMP_W = 8,
  parameter int PORT_W = $clog2(PORTS)
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // this home's queue at every port
  input  logic [PORTS-1:0]                       queue_enter,
  input  logic [PORTS-1:0][REQUEST_W+TAG_W-1:0]  queue_data,
  input  logic [PORTS-1:0]                       queue_after_valid,
  input  logic [PORTS-1:0][QUEUE_STAMP_W-1:0]    queue_after_stamp,
  output logic [PORTS-1:0]                       queue_pop,
  output logic [QUEUE_STAMP_W-1:0]               queue_stamp,

  // req link
  output logic                                   req_valid,
  output logic [REQUEST_W-1:0]                   req_data,
  input  logic                                   req_ready,

  // rsp link
  input  logic                                   rsp_valid,
  input  logic [RESPONSE_W-1:0]                  rsp_data,
  output logic                                   rsp_ready,

  // stored responses towards every port
  input  logic [PORTS-1:0][RESPONSE_STAMP_W-1:0] response_stamp,
  input  logic [PORTS-1:0]                       response_grant,
  output logic [PORTS-1:0][TAG_W+RESPONSE_W-1:0] response_data,
  output logic [PORTS-1:0]                       response_after_valid,
  output logic [PORTS-1:0][RESPONSE_STAMP_W-1:0] response_after_stamp,
  output logic [PORTS-1:0]                       response_arrival,
  output logic [PORTS-1:0]                       response_enter,

  output logic                                   idle
);

  logic                        link_ready;
  logic                        tag_room;
  logic [REQUEST_W+TAG_W-1:0]  granted_data;
  logic [PORT_W-1:0]           granted_port;
  logic                        granted;
  logic [PORT_W+TAG_W-1:0]     tag_head;
  logic [PORT_W+TAG_W-1:0]     tag_next;
  logic [PORT_W-1:0]           next_port;
  logic [TAG_W-1:0]            unused_next_tag;
  logic                        tag_pop;
  logic                        tags_empty;
  logic                        store_empty;

  // request arbitration, oldest head first
  // the tag FIFO covers more than the requests that can be on their way, so its room never
  // holds a grant back and only guards the binding of each response to its port
  bmu_top_oldest_arbiter #(
    .COUNT   (PORTS),
    .STAMP_W (QUEUE_STAMP_W)
  ) u_arbiter (
    .clk         (clk),
    .reset       (reset),
    .enable      (link_ready && tag_room),
    .advance     (queue_enter != '0),
    .after_valid (queue_after_valid),
    .after_stamp (queue_after_stamp),
    .fallback    ('0),
    .stamp       (queue_stamp),
    .grant       (queue_pop)
  );

  bmu_top_select #(
    .COUNT (PORTS),
    .WIDTH (REQUEST_W + TAG_W)
  ) u_request_select (
    .select (queue_pop),
    .data   (queue_data),
    .out    (granted_data)
  );

  always_comb begin
    granted_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (queue_pop[p]) begin
        granted_port = granted_port | PORT_W'(p);
      end
    end
  end

  assign granted = queue_pop != '0;

  bmu_link_out #(
    .WIDTH (REQUEST_W),
    .GATED (1'b1)
  ) u_req_link (
    .clk        (clk),
    .rst        (reset),
    .in_valid   (granted),
    .in_data    (granted_data[TAG_W +: REQUEST_W]),
    .in_ready   (link_ready),
    .link_valid (req_valid),
    .link_data  (req_data),
    .link_ready (req_ready)
  );

  // port and tag of every request on its way through the slice
  // the slice answers in request order, so the head belongs to the response in the input register
  bmu_top_tag_fifo #(
    .WIDTH (PORT_W + TAG_W),
    .DEPTH (16)
  ) u_tags (
    .clk       (clk),
    .reset     (reset),
    .push      (granted),
    .push_data ({granted_port, granted_data[TAG_W-1:0]}),
    .room      (tag_room),
    .head_data (tag_head),
    .head_next (tag_next),
    .pop       (tag_pop),
    .empty     (tags_empty)
  );

  assign {next_port, unused_next_tag} = tag_next;

  // response storage
  bmu_top_response_store #(
    .RESPONSE_W (RESPONSE_W),
    .DEPTH      (RSP_DEPTH),
    .SLACK      (5),
    .STAMP_W    (RESPONSE_STAMP_W)
  ) u_store (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .link_valid  (rsp_valid),
    .link_data   (rsp_data),
    .link_ready  (rsp_ready),
    .in_valid    (tag_pop),
    .in_port     (tag_head[TAG_W +: PORT_W]),
    .in_tag      (tag_head[TAG_W-1:0]),
    .next_port   (next_port),
    .port_stamp  (response_stamp),
    .grant       (response_grant),
    .offer_data  (response_data),
    .after_valid (response_after_valid),
    .after_stamp (response_after_stamp),
    .arrival     (response_arrival),
    .enter       (response_enter),
    .empty       (store_empty)
  );

  assign idle = tags_empty && store_empty;

endmodule

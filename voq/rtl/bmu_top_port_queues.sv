module bmu_top_port_queues
  import bmu_pkg::*;
#(
  parameter int WIDTH = QUEUE_W + COPIES_W + 1 + TAG_W,
  parameter int DEPTH = 3,
  parameter int STAMP_W = 6,
  parameter int HOME_W = $clog2(SLICES),
  parameter int PAYLOAD_W = WIDTH - HOME_W
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             reset_early,
  input  logic                             ports_open,
  input  logic                             scan_en,

  // port, with the home in the top bits of the data
  input  logic                             in_valid,
  input  logic [WIDTH-1:0]                 in_data,
  output logic                             in_ready,

  // one queue for each home
  input  logic [SLICES-1:0][STAMP_W-1:0]   home_stamp,
  output logic [SLICES-1:0]                enter,
  output logic [SLICES-1:0][PAYLOAD_W-1:0] head_data,
  output logic [SLICES-1:0]                after_valid,
  output logic [SLICES-1:0][STAMP_W-1:0]   after_stamp,
  input  logic [SLICES-1:0]                pop,

  output logic                             empty
);

  localparam int QUEUE_ENTRY_W = PAYLOAD_W + STAMP_W;

  logic                                   ready_q;
  logic                                   held_valid_q;
  logic [WIDTH-1:0]                       held_q;
  logic                                   take;
  logic [HOME_W-1:0]                      held_home;
  logic [HOME_W-1:0]                      offered_home;
  logic                                   held_enters;
  logic                                   held_valid_next;
  logic                                   room_next;
  logic [SLICES-1:0]                      full;
  logic [SLICES-1:0]                      full_next;
  logic [SLICES-1:0]                      queue_empty;
  logic [SLICES-1:0][QUEUE_ENTRY_W-1:0]   queue_head;
  logic [SLICES-1:0][QUEUE_ENTRY_W-1:0]   queue_after;

  // ready falls with the synchronized reset, one edge ahead of the reset itself
  assign in_ready = ready_q && !reset_early;
  assign take = in_valid && in_ready;
  assign offered_home = in_data[WIDTH-1 -: HOME_W];
  assign held_home = held_q[WIDTH-1 -: HOME_W];

  // port register
  always_ff @(posedge clk) begin
    if (take) begin
      held_q <= in_data;
    end
  end

  // the held request enters its queue at the first edge before which that queue has room
  always_comb begin
    for (int h = 0; h < SLICES; h++) begin
      enter[h] = held_valid_q && held_home == HOME_W'(h) && !full[h];
    end
  end

  assign held_enters = held_valid_q && !full[held_home];
  assign held_valid_next = take || (held_valid_q && !held_enters);

  // queues
  for (genvar h = 0; h < SLICES; h++) begin : g_queue
    bmu_top_home_queue #(
      .WIDTH (QUEUE_ENTRY_W),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .push        (enter[h]),
      .push_data   ({held_q[PAYLOAD_W-1:0], home_stamp[h]}),
      .pop         (pop[h]),
      .full        (full[h]),
      .full_next   (full_next[h]),
      .empty       (queue_empty[h]),
      .head_data   (queue_head[h]),
      .after_valid (after_valid[h]),
      .after_data  (queue_after[h])
    );

    assign head_data[h] = queue_head[h][STAMP_W +: PAYLOAD_W];
    assign after_stamp[h] = queue_after[h][STAMP_W-1:0];
  end

  // ready
  // a request taken at this edge stands in the port register after it, so the offered home
  // picks its queue's full flag straight from the input
  always_comb begin
    if (take) begin
      room_next = !full_next[offered_home];
    end else begin
      room_next = !held_valid_next || !full_next[held_home];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      held_valid_q <= held_valid_next;
      ready_q <= ports_open && room_next;
    end
  end

  assign empty = !held_valid_q && queue_empty == '1;

endmodule

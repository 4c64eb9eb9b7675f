module bmu_top_response_store
  import bmu_pkg::*;
#(
  parameter int RESPONSE_W = PAGE_W + CELL_W + STATUS_W,
  parameter int DEPTH = 12,
  parameter int SLACK = 5,
  parameter int STAMP_W = 8,
  parameter int PORT_W = $clog2(PORTS)
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // rsp link
  input  logic                                   link_valid,
  input  logic [RESPONSE_W-1:0]                  link_data,
  output logic                                   link_ready,

  // input register, with the port and tag of its response and the port of the next one
  output logic                                   in_valid,
  input  logic [PORT_W-1:0]                      in_port,
  input  logic [TAG_W-1:0]                       in_tag,
  input  logic [PORT_W-1:0]                      next_port,

  // this slice's candidate for each port
  input  logic [PORTS-1:0][STAMP_W-1:0]          port_stamp,
  input  logic [PORTS-1:0]                       grant,
  output logic [PORTS-1:0][TAG_W+RESPONSE_W-1:0] offer_data,
  output logic [PORTS-1:0]                       after_valid,
  output logic [PORTS-1:0][STAMP_W-1:0]          after_stamp,
  output logic [PORTS-1:0]                       arrival,
  output logic [PORTS-1:0]                       enter,

  output logic                                   empty
);

  localparam int DATA_W = TAG_W + RESPONSE_W;
  localparam int ENTRY_W = PORT_W + STAMP_W + DATA_W;
  localparam int OCCUPIED_W = $clog2(DEPTH + 1);
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  logic                              in_valid_q;
  logic [RESPONSE_W-1:0]             in_data_q;
  logic [DEPTH-1:0]                  valid_q;
  logic [DEPTH-1:0]                  valid_next;
  logic [PAIRS-1:0]                  ahead_q;
  logic [DEPTH-1:0][DEPTH-1:0]       older;
  logic [DEPTH-1:0][PORT_W-1:0]      entry_port;
  logic [DEPTH-1:0][STAMP_W-1:0]     entry_stamp;
  logic [DEPTH-1:0][DATA_W-1:0]      entry_data;
  logic [PORTS-1:0][DEPTH-1:0]       same_port;
  logic [PORTS-1:0][DEPTH-1:0]       first;
  logic [PORTS-1:0][DEPTH-1:0]       second;
  logic [PORTS-1:0]                  stored;
  logic [PORTS-1:0]                  has_second;
  logic [PORTS-1:0][STAMP_W-1:0]     first_stamp;
  logic [PORTS-1:0][STAMP_W-1:0]     second_stamp;
  logic [PORTS-1:0][DATA_W-1:0]      first_data;
  logic [PORTS-1:0]                  in_here;
  logic                              in_taken;
  logic                              in_stored;
  logic [DEPTH-1:0]                  removed;
  logic [DEPTH-1:0]                  free;
  logic [DEPTH-1:0]                  write;
  logic [ENTRY_W-1:0]                write_data;
  logic [OCCUPIED_W-1:0]                occupied;

  // bit of the age matrix that says whether entry i is older than entry j, for i < j
  function automatic int pair(int i, int j);
    return i * DEPTH - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // input register
  // every response leaves it at the next edge, to its port or into an entry
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      in_data_q <= link_data;
    end
  end

  assign in_valid = in_valid_q;

  // entries, each clocked only when written
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] data_q;

    bmu_icg u_clock_gate (
      .clk         (clk),
      .enable      (write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
    end

    assign entry_port[e] = data_q[ENTRY_W-1 -: PORT_W];
    assign entry_stamp[e] = data_q[DATA_W +: STAMP_W];
    assign entry_data[e] = data_q[DATA_W-1:0];
  end

  // age order of the entries
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          older[i][j] = ahead_q[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = !ahead_q[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // oldest and second oldest entry for each port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < DEPTH; e++) begin
        same_port[p][e] = valid_q[e] && entry_port[e] == PORT_W'(p);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < DEPTH; e++) begin
        first[p][e] = same_port[p][e];
        for (int j = 0; j < DEPTH; j++) begin
          if (same_port[p][j] && older[j][e]) begin
            first[p][e] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < DEPTH; e++) begin
        second[p][e] = same_port[p][e] && !first[p][e];
        for (int j = 0; j < DEPTH; j++) begin
          if (same_port[p][j] && !first[p][j] && older[j][e]) begin
            second[p][e] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      stored[p] = same_port[p] != '0;
      has_second[p] = second[p] != '0;
      first_stamp[p] = '0;
      second_stamp[p] = '0;
      first_data[p] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        first_stamp[p] = first_stamp[p] | (entry_stamp[e] & {STAMP_W{first[p][e]}});
        second_stamp[p] = second_stamp[p] | (entry_stamp[e] & {STAMP_W{second[p][e]}});
        first_data[p] = first_data[p] | (entry_data[e] & {DATA_W{first[p][e]}});
      end
    end
  end

  // candidates
  // a port sees the input register only while this slice stores nothing for it
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      in_here[p] = in_valid_q && in_port == PORT_W'(p);
      offer_data[p] = stored[p] ? first_data[p] : {in_tag, in_data_q};
      enter[p] = in_here[p] && !(grant[p] && !stored[p]);
      arrival[p] = link_valid && next_port == PORT_W'(p);
    end
  end

  assign in_taken = grant[in_port] && !stored[in_port];
  assign in_stored = in_valid_q && !in_taken;

  // candidates after the edge
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (stored[p] && !grant[p]) begin
        after_valid[p] = 1'b1;
        after_stamp[p] = first_stamp[p];
      end else if (stored[p] && has_second[p]) begin
        after_valid[p] = 1'b1;
        after_stamp[p] = second_stamp[p];
      end else begin
        after_valid[p] = enter[p];
        after_stamp[p] = port_stamp[p];
      end
    end
  end

  // removal and the entry written
  // a granted entry is free again at the same edge, so the entry written may be one just removed
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      removed[e] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        removed[e] = removed[e] || (grant[p] && first[p][e]);
      end
    end
  end

  assign free = ~valid_q | removed;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      write[e] = in_stored && free[e] && !found;
      found = found || free[e];
    end
  end

  assign write_data = {in_port, port_stamp[in_port], in_tag, in_data_q};
  assign valid_next = (valid_q & ~removed) | write;

  // valid bits and age matrix
  // a new entry is younger than every other, whatever those entries hold
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      ahead_q <= '0;
    end else begin
      valid_q <= valid_next;
      for (int e = 0; e < DEPTH; e++) begin
        if (write[e]) begin
          for (int i = 0; i < e; i++) begin
            ahead_q[pair(i, e)] <= 1'b1;
          end
          for (int j = e + 1; j < DEPTH; j++) begin
            ahead_q[pair(e, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // link ready
  // ready stays high while the slack fits, counted after the entries removed at the edge
  always_comb begin
    occupied = '0;
    for (int e = 0; e < DEPTH; e++) begin
      occupied = occupied + OCCUPIED_W'(valid_next[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= occupied <= OCCUPIED_W'(DEPTH - SLACK);
    end
  end

  assign empty = !in_valid_q && valid_q == '0;

endmodule

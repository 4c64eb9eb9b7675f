module bmu_top_release
  import bmu_pkg::*;
#(
  parameter int ENTRY_W = PAGE_W + CELL_W,
  parameter int RELEASE_W = LPAGE_W + CELL_W,
  parameter int QUEUE_DEPTH = 3
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          reset_early,
  input  logic                          ports_open,
  input  logic                          scan_en,

  // release ports
  input  logic [PORTS-1:0]              port_valid,
  input  logic [PORTS-1:0][ENTRY_W-1:0] port_data,
  output logic [PORTS-1:0]              port_ready,

  // rls links by home slice
  output logic [SLICES-1:0]                rls_valid,
  output logic [SLICES-1:0][RELEASE_W-1:0] rls_data,
  input  logic [SLICES-1:0]                rls_ready,

  output logic                          idle
);

  localparam int STAMP_W = 6;

  logic [SLICES-1:0][STAMP_W-1:0]                  home_stamp;
  logic [PORTS-1:0][SLICES-1:0]                    port_enter;
  logic [PORTS-1:0][SLICES-1:0][RELEASE_W-1:0]     port_head;
  logic [PORTS-1:0][SLICES-1:0]                    port_after_valid;
  logic [PORTS-1:0][SLICES-1:0][STAMP_W-1:0]       port_after_stamp;
  logic [PORTS-1:0][SLICES-1:0]                    port_pop;
  logic [SLICES-1:0][PORTS-1:0]                    home_enter;
  logic [SLICES-1:0][PORTS-1:0][RELEASE_W-1:0]     home_head;
  logic [SLICES-1:0][PORTS-1:0]                    home_after_valid;
  logic [SLICES-1:0][PORTS-1:0][STAMP_W-1:0]       home_after_stamp;
  logic [SLICES-1:0][PORTS-1:0]                    home_grant;
  logic [SLICES-1:0]                               link_ready;
  logic [SLICES-1:0][RELEASE_W-1:0]                selected;
  logic [PORTS-1:0]                                port_empty;
  logic                                            idle_q;

  // port registers and queues
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    bmu_top_port_queues #(
      .WIDTH   (ENTRY_W),
      .DEPTH   (QUEUE_DEPTH),
      .STAMP_W (STAMP_W)
    ) u_queues (
      .clk         (clk),
      .reset       (reset),
      .reset_early (reset_early),
      .ports_open  (ports_open),
      .scan_en     (scan_en),
      .in_valid    (port_valid[p]),
      .in_data     (port_data[p]),
      .in_ready    (port_ready[p]),
      .home_stamp  (home_stamp),
      .enter       (port_enter[p]),
      .head_data   (port_head[p]),
      .after_valid (port_after_valid[p]),
      .after_stamp (port_after_stamp[p]),
      .pop         (port_pop[p]),
      .empty       (port_empty[p])
    );
  end

  // queues by home, grants by port
  always_comb begin
    for (int h = 0; h < SLICES; h++) begin
      for (int p = 0; p < PORTS; p++) begin
        home_enter[h][p] = port_enter[p][h];
        home_head[h][p] = port_head[p][h];
        home_after_valid[h][p] = port_after_valid[p][h];
        home_after_stamp[h][p] = port_after_stamp[p][h];
        port_pop[p][h] = home_grant[h][p];
      end
    end
  end

  // one release a cycle to each home, oldest head first
  for (genvar h = 0; h < SLICES; h++) begin : g_home
    bmu_top_oldest_arbiter #(
      .COUNT   (PORTS),
      .STAMP_W (STAMP_W)
    ) u_arbiter (
      .clk         (clk),
      .reset       (reset),
      .enable      (link_ready[h]),
      .advance     (home_enter[h] != '0),
      .after_valid (home_after_valid[h]),
      .after_stamp (home_after_stamp[h]),
      .fallback    ('0),
      .stamp       (home_stamp[h]),
      .grant       (home_grant[h])
    );

    bmu_top_select #(
      .COUNT (PORTS),
      .WIDTH (RELEASE_W)
    ) u_select (
      .select (home_grant[h]),
      .data   (home_head[h]),
      .out    (selected[h])
    );

    bmu_link_out #(
      .WIDTH (RELEASE_W),
      .GATED (1'b1)
    ) u_rls_link (
      .clk        (clk),
      .rst        (reset),
      .in_valid   (home_grant[h] != '0),
      .in_data    (selected[h]),
      .in_ready   (link_ready[h]),
      .link_valid (rls_valid[h]),
      .link_data  (rls_data[h]),
      .link_ready (rls_ready[h])
    );
  end

  // drained for BIST
  // the sequencer waits for this as well as the allocation side, so that no release
  // reaches a slice once the slices' run has begun
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= port_ready == '0 && port_empty == '1 && rls_valid == '0;
    end
  end

  assign idle = idle_q;

endmodule

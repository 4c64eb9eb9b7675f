module bmu_top_oldest_arbiter #(
  parameter int COUNT = 8,
  parameter int STAMP_W = 6
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          enable,

  // arrivals and the heads that stand after the edge
  input  logic                          advance,
  input  logic [COUNT-1:0]              after_valid,
  input  logic [COUNT-1:0][STAMP_W-1:0] after_stamp,
  input  logic [COUNT-1:0]              fallback,

  output logic [STAMP_W-1:0]            stamp,
  output logic [COUNT-1:0]              grant
);

  logic [STAMP_W-1:0] counter_q;
  logic [COUNT-1:0]   oldest;
  logic [COUNT-1:0]   oldest_q;

  // a is older than b when b - a, taken modulo the stamp range, lies in its lower half
  function automatic logic older(logic [STAMP_W-1:0] a, logic [STAMP_W-1:0] b);
    logic [STAMP_W-1:0] difference;
    difference = b - a;
    return difference != '0 && !difference[STAMP_W-1];
  endfunction

  // oldest heads after the edge
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      oldest[i] = after_valid[i];
      for (int j = 0; j < COUNT; j++) begin
        if (j != i && after_valid[j] && older(after_stamp[j], after_stamp[i])) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  // arrival counter and oldest set
  always_ff @(posedge clk) begin
    if (reset) begin
      counter_q <= '0;
      oldest_q <= '0;
    end else begin
      if (advance) begin
        counter_q <= counter_q + 1'b1;
      end
      oldest_q <= (after_valid != '0) ? oldest : fallback;
    end
  end

  // round robin among heads of equal age
  bmu_top_arbiter #(
    .WIDTH (COUNT)
  ) u_round_robin (
    .clk     (clk),
    .reset   (reset),
    .enable  (enable),
    .request (oldest_q),
    .grant   (grant)
  );

  assign stamp = counter_q;

endmodule

module link_in_checks #(
  parameter int DEPTH = 8
) (
  input logic                       clk,
  input logic                       rst,
  input logic                       push,
  input logic                       pop,
  input logic [$clog2(DEPTH+1)-1:0] stored
);

  // armed at the first edge that sees the reset, set here rather than by an initial
  // value, which a random-state start does not keep
  bit armed;

  initial begin
    armed = 1'b0;
    @(posedge clk iff rst === 1'b1);
    armed = 1'b1;
  end

  always @(posedge clk) begin
    if (armed && rst === 1'b0) begin
      assert (!(push && !pop && stored == DEPTH)) else $error("link buffer overflow");
    end
  end

endmodule

bind bmu_link_in link_in_checks #(.DEPTH(DEPTH)) u_link_in_checks (
  .clk    (clk),
  .rst    (rst),
  .push   (push),
  .pop    (pop),
  .stored (stored)
);

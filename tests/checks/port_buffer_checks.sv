module port_buffer_checks (
  input logic clk,
  input logic reset,
  input logic push,
  input logic head_pop,
  input logic head_valid,
  input logic tail_valid
);

  // armed at the first edge that sees the reset, set here rather than by an initial
  // value, which a random-state start does not keep
  bit armed;

  initial begin
    armed = 1'b0;
    @(posedge clk iff reset === 1'b1);
    armed = 1'b1;
  end

  always @(posedge clk) begin
    if (armed && reset === 1'b0) begin
      assert (!(head_pop && !head_valid)) else $error("port buffer popped while empty");
      assert (!(push && tail_valid && !head_pop)) else $error("port buffer overflow");
    end
  end

endmodule

bind bmu_top_port_buffer port_buffer_checks u_port_buffer_checks (
  .clk        (clk),
  .reset      (reset),
  .push       (push),
  .head_pop   (head_pop),
  .head_valid (head_valid_q),
  .tail_valid (tail_valid_q)
);

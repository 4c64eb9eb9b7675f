module tag_fifo_checks (
  input logic clk,
  input logic reset,
  input logic push,
  input logic room,
  input logic pop,
  input logic head_valid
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
      assert (!(pop && !head_valid)) else $error("tag popped while none is waiting");
      assert (!(push && !room)) else $error("tag fifo overflow");
    end
  end

endmodule

bind bmu_top_tag_fifo tag_fifo_checks u_tag_fifo_checks (
  .clk        (clk),
  .reset      (reset),
  .push       (push),
  .room       (room),
  .pop        (pop),
  .head_valid (head_valid_q)
);

module slice_ring_checks #(
  parameter int WORDS = 256
) (
  input logic                   clk,
  input logic                   rst,
  input logic                   write_word,
  input logic [$clog2(WORDS):0] words,
  input logic                   read_pending,
  input logic                   move_direct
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
      assert (!(write_word && words == WORDS)) else $error("ring word overflow");
      assert (!(read_pending && move_direct)) else $error("direct move while a read is pending");
    end
  end

endmodule

bind bmu_slice_ring slice_ring_checks #(.WORDS(WORDS)) u_slice_ring_checks (
  .clk          (clk),
  .rst          (rst),
  .write_word   (write_word),
  .words        (words),
  .read_pending (read_pending),
  .move_direct  (move_direct)
);

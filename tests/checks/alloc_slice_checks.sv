module alloc_slice_checks (
  input logic clk,
  input logic reset,
  input logic response_valid,
  input logic tag_valid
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
      assert (!(response_valid && !tag_valid)) else $error("response without a request");
    end
  end

endmodule

// the tag's valid bit is the head register of the tag FIFO, which has no port for it
bind bmu_top_alloc_slice alloc_slice_checks u_alloc_slice_checks (
  .clk            (clk),
  .reset          (reset),
  .response_valid (response_valid),
  .tag_valid      (u_tags.head_valid_q)
);

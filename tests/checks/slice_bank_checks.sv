module slice_bank_checks #(
  parameter int BUFFER_DEPTH = 3
) (
  input logic       clk,
  input logic       rst,
  input logic       buffer_push,
  input logic       buffer_pop,
  input logic [1:0] buffer_count,
  input logic       head_valid,
  input logic       read_pending,
  input logic       result_dirty,
  input logic       return_valid,
  input logic       hit_result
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
      assert (!(buffer_push && buffer_count == 2'(BUFFER_DEPTH) && !buffer_pop))
        else $error("update queue overflow");
      assert (!(read_pending && (result_dirty || return_valid || !head_valid)))
        else $error("read pending with result dirty %b, return full %b, head valid %b",
                    result_dirty, return_valid, head_valid);
      assert (!(read_pending && hit_result)) else $error("read pending while the head hits the result");
    end
  end

endmodule

bind bmu_slice_bank slice_bank_checks #(.BUFFER_DEPTH(BUFFER_DEPTH)) u_slice_bank_checks (
  .clk          (clk),
  .rst          (rst),
  .buffer_push  (buffer_push),
  .buffer_pop   (buffer_pop),
  .buffer_count (buffer_count),
  .head_valid   (head_valid),
  .read_pending (read_pending),
  .result_dirty (result_dirty),
  .return_valid (return_valid),
  .hit_result   (hit_result)
);

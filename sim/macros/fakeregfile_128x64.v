// behavioural model of the kit's two-port register file, written for its
// Liberty and LEF pins: a read of the word written at the same edge returns the old word
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

`ifdef BMU_SRAM_BATCH
  // the bench's SRAM batch check
  bmu_sram_batch_probe u_sram_batch (
    .clk    (rclk),
    .enable (ren_in | wen_in)
  );
`endif

endmodule

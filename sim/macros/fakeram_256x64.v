// behavioural model of the kit's single-port SRAM: a write replaces the word,
// a read returns the old word, and the output holds while the enable is low
module fakeram_256x64 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

`ifdef BMU_SRAM_BATCH
  // the bench's SRAM batch check
  bmu_sram_batch_probe u_sram_batch (
    .clk    (clk),
    .enable (ce_in)
  );
`endif

endmodule

// the kit's 128x64 register file, with a cell that can be held stuck by memory_fault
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
  memory_fault::fault_t fault;

  initial fault = memory_fault::plant($sformatf("%m"), 128, 64);

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      // the stuck cell reads its own value whatever was written
      if (fault.planted && raddr_in == fault.word) begin
        rdata_out[fault.bit_index] <= fault.value;
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

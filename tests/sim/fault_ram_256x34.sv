// the kit's 256x34 SRAM, with a cell that can be held stuck by memory_fault
module fakeram7_256x34 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [33:0] wd_in,
  output reg  [33:0] rd_out
);

  reg [33:0] mem [0:255];
  memory_fault::fault_t fault;

  initial fault = memory_fault::plant($sformatf("%m"), 256, 34);

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      // the stuck cell reads its own value whatever was written
      if (fault.planted && addr_in == fault.word) begin
        rd_out[fault.bit_index] <= fault.value;
      end
    end
  end

endmodule

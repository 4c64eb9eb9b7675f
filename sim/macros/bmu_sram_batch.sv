// The bench's SRAM batch check. Each SRAM model holds a probe when the bench is built with
// BMU_SRAM_BATCH, so that the bench sees the enables at the macro pins in RTL and in netlists
// alike. Each SRAM is numbered as BIST_RESULT numbers it: page state 0 to 7, ring 8 and 9,
// open-page table 10 to 13.

package bmu_sram_batch_pkg;

  localparam int SLICES = 8;
  localparam int SRAMS = 14;

  // sweep and BIST batches
  localparam logic [SRAMS-1:0] BATCHES [5] = '{
    14'h000F,
    14'h00F0,
    14'h0C00,
    14'h3000,
    14'h0300
  };

  // SRAM power when accessed, in mW
  localparam int POWER_MW [SRAMS] = '{3, 3, 3, 3, 3, 3, 3, 3, 5, 5, 4, 4, 4, 4};

  // one entry an SRAM, slice by slice
  bit present [SLICES * SRAMS] = '{default: 0};
  bit enabled [SLICES * SRAMS] = '{default: 0};
  int unnamed = 0;

  function automatic int find(string text, string pattern, int from = 0);
    for (int index = from; index + pattern.len() <= text.len(); index++) begin
      if (text.substr(index, index + pattern.len() - 1) == pattern) return index;
    end
    return -1;
  endfunction

  function automatic int digit_after(string text, string pattern);
    int at;
    byte character;

    at = find(text, pattern);
    if (at < 0 || at + pattern.len() >= text.len()) return -1;
    character = text[at + pattern.len()];
    if (character < 8'd48 || character > 8'd57) return -1;
    return int'(character) - 48;
  endfunction

  // slice and SRAM number from an instance path, -1 where the name says neither
  function automatic void place(string path, output int slice, output int number);
    int index;

    slice = digit_after(path, "u_slice");
    number = -1;
    index = digit_after(path, "g_ps[");
    if (index >= 0 && index < 8) number = index;
    index = digit_after(path, "g_ring[");
    if (index >= 0 && index < 2) number = 8 + index;
    index = digit_after(path, "g_table[");
    if (index >= 0 && index < 4) number = 10 + index;
    if (slice < 0 || slice >= SLICES) number = -1;
  endfunction

endpackage

module bmu_sram_batch_probe (
  input logic clk,
  input logic enable
);

  int slice = -1;
  int number = -1;

  initial begin
    bmu_sram_batch_pkg::place($sformatf("%m"), slice, number);
    if (number < 0) begin
      bmu_sram_batch_pkg::unnamed++;
      $display("SRAM BATCH: no slice or SRAM number in the instance name %m");
    end else begin
      bmu_sram_batch_pkg::present[slice * bmu_sram_batch_pkg::SRAMS + number] = 1;
    end
  end

  always @(posedge clk) begin
    if (number >= 0 && enable === 1'b1) begin
      bmu_sram_batch_pkg::enabled[slice * bmu_sram_batch_pkg::SRAMS + number] = 1;
    end
  end

endmodule

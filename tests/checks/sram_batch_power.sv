module sram_batch_power #(
  parameter int LIMIT_MW = 12,
  parameter int PAGE_STATE_UW = 3000,
  parameter int RING_UW = 5000,
  parameter int TABLE_UW = 4000
) (
  input logic       clk,
  input logic       reset_request,
  input logic       sweep_busy,
  input logic       bist_busy,
  input logic       bist_sel,
  input logic [7:0] ps_ce,
  input logic [7:0] bist_ps_ce,
  input logic [1:0] ring_ce,
  input logic [1:0] bist_ring_ce,
  input logic [3:0] table_rd_en,
  input logic [3:0] table_write,
  input logic [3:0] bist_table_rd_en,
  input logic [3:0] bist_table_wr_en
);

  int power_uw;
  int peak_uw = 0;
  int sweep_peak_uw = 0;
  int bist_peak_uw = 0;
  int batch_cycles = 0;

  // power in microwatts, printed in mW with only the decimals it needs
  function automatic string milliwatts(int uw);
    if (uw % 1000 == 0) return $sformatf("%0d", uw / 1000);
    if (uw % 100 == 0) return $sformatf("%0d.%0d", uw / 1000, (uw % 1000) / 100);
    if (uw % 10 == 0) return $sformatf("%0d.%02d", uw / 1000, (uw % 1000) / 10);
    return $sformatf("%0d.%03d", uw / 1000, uw % 1000);
  endfunction

  always_comb begin
    power_uw = 0;
    for (int sram = 0; sram < 8; sram++) begin
      power_uw += PAGE_STATE_UW * int'(bist_sel ? bist_ps_ce[sram] : ps_ce[sram]);
    end
    for (int sram = 0; sram < 2; sram++) begin
      power_uw += RING_UW * int'(bist_sel ? bist_ring_ce[sram] : ring_ce[sram]);
    end
    for (int sram = 0; sram < 4; sram++) begin
      power_uw += TABLE_UW * int'(bist_sel ? (bist_table_rd_en[sram] || bist_table_wr_en[sram])
                                           : (table_rd_en[sram] || table_write[sram]));
    end
  end

  always @(posedge clk) begin
    if (!reset_request && (sweep_busy || bist_busy)) begin
      batch_cycles++;
      if (power_uw > peak_uw) peak_uw = power_uw;
      if (sweep_busy && power_uw > sweep_peak_uw) sweep_peak_uw = power_uw;
      if (bist_busy && power_uw > bist_peak_uw) bist_peak_uw = power_uw;
      if (power_uw > LIMIT_MW * 1000) begin
        $display("BATCH POWER FAIL %m: %s mW in a sweep or BIST batch, limit %0d mW", milliwatts(power_uw), LIMIT_MW);
        $fatal(1);
      end
    end
  end

  final begin
    $display("BATCH POWER %m: peak %s mW over %0d sweep and BIST cycles, limit %0d mW (sweep %s mW, BIST %s mW)",
             milliwatts(peak_uw), batch_cycles, LIMIT_MW, milliwatts(sweep_peak_uw), milliwatts(bist_peak_uw));
  end

endmodule

// the specification's figures at 800 MHz unless the build sets others
`ifndef BATCH_PAGE_STATE_UW
`define BATCH_PAGE_STATE_UW 3000
`endif
`ifndef BATCH_RING_UW
`define BATCH_RING_UW 5000
`endif
`ifndef BATCH_TABLE_UW
`define BATCH_TABLE_UW 4000
`endif

bind bmu_slice sram_batch_power #(
  .LIMIT_MW      (`BATCH_LIMIT_MW),
  .PAGE_STATE_UW (`BATCH_PAGE_STATE_UW),
  .RING_UW       (`BATCH_RING_UW),
  .TABLE_UW      (`BATCH_TABLE_UW)
) u_batch_power (
  .clk              (clk),
  .reset_request    (reset_request),
  .sweep_busy       (sweep_busy),
  .bist_busy        (bist_busy),
  .bist_sel         (bist_sel),
  .ps_ce            (ps_ce),
  .bist_ps_ce       (bist_ps_ce),
  .ring_ce          (ring_ce),
  .bist_ring_ce     (bist_ring_ce),
  .table_rd_en      (table_rd_en),
  .table_write      (table_write),
  .bist_table_rd_en (bist_table_rd_en),
  .bist_table_wr_en (bist_table_wr_en)
);

`timescale 1ns/1ps

module scan_shift_top;

  localparam real PERIOD = 5.0;

  logic [3:0]  scan_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bmu dut (
    .clk              (1'b0),
    .rst_n            (1'b1),
    .pclk             (1'b0),
    .presetn          (1'b1),
    .scan_clk0        (scan_clk[0]),
    .scan_clk1        (scan_clk[1]),
    .scan_clk2        (scan_clk[2]),
    .scan_clk3        (scan_clk[3]),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .alloc_req_valid  (8'd0),
    .alloc_req_queue  (96'd0),
    .alloc_req_copies (40'd0),
    .alloc_req_close  (8'd0),
    .alloc_req_tag    (48'd0),
    .alloc_req_ready  (),
    .alloc_rsp_valid  (),
    .alloc_rsp_page   (),
    .alloc_rsp_cell   (),
    .alloc_rsp_tag    (),
    .alloc_rsp_status (),
    .rel_valid        (8'd0),
    .rel_page         (112'd0),
    .rel_cell         (32'd0),
    .rel_ready        (),
    .apb_sel          (1'b0),
    .apb_enable       (1'b0),
    .apb_write        (1'b0),
    .apb_addr         (12'd0),
    .apb_wdata        (32'd0),
    .apb_rdata        (),
    .apb_ready        (),
    .apb_slverr       (),
    .apb_irq          ()
  );

  `include "scan_elements.svh"

  scan_shift_checker #(
    .CHAINS      (16),
    .GROUPS      (4),
    .PERIOD      (PERIOD),
    .ELEMENTS    (ELEMENTS),
    .ELEMENT_SET (ELEMENT_SET)
  ) u_checker (
    .clocks   (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .observed (observed)
  );

endmodule

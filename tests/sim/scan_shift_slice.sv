`timescale 1ns/1ps

module scan_shift_slice;

  localparam real PERIOD = 5.0;

  logic        clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bmu_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_queue      (9'd0),
    .req_copies     (5'd0),
    .req_close      (1'b0),
    .req_ready      (),
    .rsp_valid      (),
    .rsp_page       (),
    .rsp_cell       (),
    .rsp_status     (),
    .rsp_ready      (1'b0),
    .rls_valid      (1'b0),
    .rls_page       (11'd0),
    .rls_cell       (4'd0),
    .rls_ready      (),
    .cls_out_valid  (),
    .cls_out_page   (),
    .cls_out_copies (),
    .cls_out_cells  (),
    .cls_out_ready  (1'b0),
    .cls_in_valid   (1'b0),
    .cls_in_page    (11'd0),
    .cls_in_copies  (9'd0),
    .cls_in_cells   (5'd0),
    .cls_in_ready   (),
    .free_valid     (),
    .free_page      (),
    .free_ready     (1'b0),
    .lease_valid    (1'b0),
    .lease_page     (14'd0),
    .lease_ready    (),
    .ctl_req_valid  (1'b0),
    .ctl_req_data   (4'd0),
    .ctl_rsp_valid  (),
    .ctl_rsp_data   (),
    .pool_empty     (1'b0),
    .ring_empty     (),
    .sweep_busy     (),
    .error_event    (),
    .bist_start     (1'b0),
    .bist_busy      (),
    .bist_fail      ()
  );

  `include "scan_elements.svh"

  scan_shift_checker #(
    .CHAINS      (16),
    .GROUPS      (1),
    .PERIOD      (PERIOD),
    .ELEMENTS    (ELEMENTS),
    .ELEMENT_SET (ELEMENT_SET)
  ) u_checker (
    .clocks   (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .observed (observed)
  );

endmodule

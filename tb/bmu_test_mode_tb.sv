module bmu_test_mode_tb;

  import bmu_tb_pkg::*;

  localparam int OPEN_LIMIT = 4000;
  localparam int CLOCK_CLK = 4;
  localparam int CLOCK_PCLK = 5;

  real clk_period = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [3:0] scan_clk = 4'b0000;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic [7:0] alloc_req_valid = 8'h00;
  logic [95:0] alloc_req_queue = '0;
  logic [39:0] alloc_req_copies = '0;
  logic [7:0] alloc_req_close = 8'h00;
  logic [47:0] alloc_req_tag = '0;
  logic [7:0] alloc_req_ready;
  logic [7:0] alloc_rsp_valid;
  logic [111:0] alloc_rsp_page;
  logic [31:0] alloc_rsp_cell;
  logic [47:0] alloc_rsp_tag;
  logic [15:0] alloc_rsp_status;
  logic [7:0] rel_ready;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic apb_irq;
  logic [15:0] scan_out;

  bmu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_clk0        (scan_clk[0]),
    .scan_clk1        (scan_clk[1]),
    .scan_clk2        (scan_clk[2]),
    .scan_clk3        (scan_clk[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .alloc_req_valid  (alloc_req_valid),
    .alloc_req_queue  (alloc_req_queue),
    .alloc_req_copies (alloc_req_copies),
    .alloc_req_close  (alloc_req_close),
    .alloc_req_tag    (alloc_req_tag),
    .alloc_req_ready  (alloc_req_ready),
    .alloc_rsp_valid  (alloc_rsp_valid),
    .alloc_rsp_page   (alloc_rsp_page),
    .alloc_rsp_cell   (alloc_rsp_cell),
    .alloc_rsp_tag    (alloc_rsp_tag),
    .alloc_rsp_status (alloc_rsp_status),
    .rel_valid        (8'h00),
    .rel_page         (112'h0),
    .rel_cell         (32'h0),
    .rel_ready        (rel_ready),
    .apb_sel          (1'b0),
    .apb_enable       (1'b0),
    .apb_write        (1'b0),
    .apb_addr         (12'h000),
    .apb_wdata        (32'h0),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .apb_irq          (apb_irq)
  );

  task automatic fail(string message);
    $display("BENCH FAIL: %s", message);
    $fatal(1, "stopped at the first mismatch");
  endtask

  // functional clocks, pclk at an eighth of the rate and a quarter cycle off clk
  int functional_edges = 0;

  task automatic functional_cycles(int cycles);
    repeat (cycles) begin
      #(clk_period / 4.0);
      if (functional_edges % 4 == 0) pclk = ~pclk;
      functional_edges++;
      #(clk_period / 4.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  // one clock high for half of the 5 ns scan period, every other clock low
  task automatic pulse(int clock, int count = 1);
    repeat (count) begin
      #2.5;
      if (clock == CLOCK_CLK) clk = 1'b1;
      else if (clock == CLOCK_PCLK) pclk = 1'b1;
      else scan_clk[clock] = 1'b1;
      #2.5;
      clk = 1'b0;
      pclk = 1'b0;
      scan_clk = 4'b0000;
    end
  endtask

  task automatic expect_ports(logic [7:0] ready, string what);
    #0.5;
    if (alloc_req_ready !== ready || rel_ready !== ready) begin
      fail($sformatf("%s: alloc_req_ready %b rel_ready %b, expected %b", what, alloc_req_ready,
                     rel_ready, ready));
    end
  endtask

  task automatic expect_no_response(string what);
    if (alloc_rsp_valid !== 8'h00) begin
      fail($sformatf("%s: alloc_rsp_valid %b", what, alloc_rsp_valid));
    end
  endtask

  initial begin
    string test_name;
    int waited;

    void'($value$plusargs("period_ns=%f", clk_period));
    if (!$value$plusargs("test=%s", test_name)) test_name = "capture";
    $display("test %s clk %.3f ns", test_name, clk_period);

    // functional reset, sweep and open ports
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    functional_cycles(40);
    presetn = 1'b1;
    rst_n = 1'b1;
    waited = 0;
    while (alloc_req_ready !== 8'hFF || rel_ready !== 8'hFF) begin
      functional_cycles(1);
      waited++;
      if (waited > OPEN_LIMIT) fail("ports never opened after the reset");
    end
    functional_cycles(8);

    // capture mode entered with every clock low
    #5.0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    #5.0;
    expect_ports(8'hFF, "test_mode raised");
    expect_no_response("test_mode raised");

    // One request to home 2, in group 1, is passed on by one group at a time. The top takes
    // it in and sends it on scan_clk0 edges alone, and only scan_clk1 moves slice 2, which
    // the functional clocks and the other groups must leave where it is.
    alloc_req_valid[0] = 1'b1;
    alloc_req_queue[11:0] = make_queue(2, 77);
    alloc_req_copies[4:0] = 5'd1;
    alloc_req_tag[5:0] = 6'h2A;
    pulse(0);
    alloc_req_valid[0] = 1'b0;
    pulse(0);
    for (int clock = 2; clock <= CLOCK_PCLK; clock++) begin
      pulse(clock, 3);
      expect_no_response($sformatf("clock %0d pulsed with the request at slice 2", clock));
    end
    pulse(1, 3);
    expect_no_response("slice 2 answered, the top not clocked");
    pulse(0);
    expect_no_response("one scan_clk0 edge after slice 2 answered");
    pulse(0);
    #0.5;
    if (alloc_rsp_valid !== 8'h01 || alloc_rsp_tag[5:0] !== 6'h2A) begin
      fail($sformatf("no answer on port 0 two scan_clk0 edges after slice 2: alloc_rsp_valid %b tag %h",
                     alloc_rsp_valid, alloc_rsp_tag[5:0]));
    end

    // test_mode takes rst_n past the synchronizer, and the ready outputs fall at once
    rst_n = 1'b0;
    expect_ports(8'h00, "rst_n low in test mode, no edge");

    // neither functional clock nor groups 1 to 3 reach the top's registers
    for (int clock = 1; clock <= CLOCK_PCLK; clock++) begin
      pulse(clock, 4);
    end
    rst_n = 1'b1;
    expect_ports(8'hFF, "rst_n high again after every clock but scan_clk0");

    // scan_clk0 does, and two edges reset the ready registers
    rst_n = 1'b0;
    pulse(0, 2);
    rst_n = 1'b1;
    expect_ports(8'h00, "rst_n high again after two scan_clk0 edges");

    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #40000.0;
    fail("watchdog");
  end

endmodule

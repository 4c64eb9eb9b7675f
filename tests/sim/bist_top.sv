`timescale 1ns/1ps

module bist_top;

  localparam real CLK_PERIOD = 1.25;
  localparam real PCLK_PERIOD = 10.0;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] BIST_CTRL = 12'h040;
  localparam logic [11:0] BIST_STATUS = 12'h044;
  localparam int SLICES = 8;
  localparam int BIST_RESULT = 9;
  localparam int MARCH_CYCLES = 10240;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;

  logic [7:0]  alloc_req_ready;
  logic [7:0]  alloc_rsp_valid;
  logic [7:0]  rel_ready;

  int timeout_us;
  int mismatches;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // pclk is asynchronous to clk, so it starts off their common grid
  initial begin
    #0.3;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  bmu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_clk0        (1'b0),
    .scan_clk1        (1'b0),
    .scan_clk2        (1'b0),
    .scan_clk3        (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (),
    .alloc_req_valid  (8'd0),
    .alloc_req_queue  (96'd0),
    .alloc_req_copies (40'd0),
    .alloc_req_close  (8'd0),
    .alloc_req_tag    (48'd0),
    .alloc_req_ready  (alloc_req_ready),
    .alloc_rsp_valid  (alloc_rsp_valid),
    .alloc_rsp_page   (),
    .alloc_rsp_cell   (),
    .alloc_rsp_tag    (),
    .alloc_rsp_status (),
    .rel_valid        (8'd0),
    .rel_page         (112'd0),
    .rel_cell         (32'd0),
    .rel_ready        (rel_ready),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .apb_irq          (apb_irq)
  );

  function automatic string now();
    return $sformatf("%0.2f us", $realtime / 1000.0);
  endfunction

  task automatic fail(string message);
    $display("bist FAIL at %s: %s", now(), message);
    $fatal(1, "bist: FAIL");
  endtask

  // a result that differs from the expected one is listed, and the run goes on to read the rest
  function automatic void mismatch(string message);
    $display("bist FAIL at %s: %s", now(), message);
    mismatches++;
  endfunction

  function automatic logic [11:0] slice_register(int slice, int register);
    return 12'h100 + 12'(slice * 'h40) + 12'(register * 4);
  endfunction

  function automatic string memory_name(int index);
    if (index < 8) begin
      return $sformatf("page state %0d", index);
    end else if (index < 10) begin
      return $sformatf("ring %0d", index - 8);
    end
    return $sformatf("open-page table %0d", index - 10);
  endfunction

  function automatic string failed_memories(logic [13:0] fail_bits);
    string names;

    names = "";
    for (int index = 0; index < 14; index++) begin
      if (fail_bits[index]) begin
        names = {names, names == "" ? "" : ", ", memory_name(index)};
      end
    end
    return names == "" ? "clean" : {"failed ", names};
  endfunction

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;

    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if ($isunknown(apb_ready)) begin
        fail($sformatf("apb_ready unknown in an access to %h", address));
      end
      if (waits > 64) begin
        fail($sformatf("no apb_ready within 64 pclk cycles of an access to %h", address));
      end
    end while (apb_ready !== 1'b1);
    read_data = apb_rdata;
    error = apb_slverr;
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output logic error);
    apb_access(1'b0, address, '0, value, error);
  endtask

  task automatic wait_ports_open(string when);
    int cycles;

    cycles = 0;
    while (alloc_req_ready !== 8'hff || rel_ready !== 8'hff) begin
      @(posedge clk);
      cycles++;
      if (cycles > timeout_us * 1000.0 / CLK_PERIOD) begin
        fail($sformatf("ports not open %s within %0d us: alloc_req_ready %b rel_ready %b",
                       when, timeout_us, alloc_req_ready, rel_ready));
      end
    end
    $display("bist: ports open %s at %s", when, now());
  endtask

  // core_busy reaches the APB domain through a synchronizer, a few pclk cycles after the ports open
  task automatic wait_idle(string when);
    logic [31:0] value;
    logic        error;

    for (int reads = 0; reads < 16; reads++) begin
      read_register(STATUS, value, error);
      if (!error && value[1:0] === 2'b00) begin
        return;
      end
    end
    fail($sformatf("STATUS %h, slverr %b, %s", value, error, when));
  endtask

  initial begin
    logic [31:0] value;
    logic        error;
    int          closed_after;
    realtime     started;
    realtime     reopened;
    int          expected_slice;
    int          expected_memory;
    logic [7:0]  expected_fail;
    logic [13:0] expected_bits;
    logic [31:0] march_result [SLICES];
    int          march_reads [SLICES];
    logic        in_march;
    realtime     last_march_read;

    if (!$value$plusargs("timeout_us=%d", timeout_us)) begin
      timeout_us = 40;
    end

    // +expect_slice and +expect_memory name the one memory that must fail, by its BIST_RESULT bit
    expected_fail = '0;
    expected_slice = -1;
    expected_memory = -1;
    if ($value$plusargs("expect_slice=%d", expected_slice)
        != $value$plusargs("expect_memory=%d", expected_memory)) begin
      fail("+expect_slice and +expect_memory go together");
    end
    if (expected_slice >= 0) begin
      if (expected_slice >= SLICES || expected_memory < 0 || expected_memory > 13) begin
        fail($sformatf("no memory %0d in slice %0d", expected_memory, expected_slice));
      end
      expected_fail[expected_slice] = 1'b1;
      $display("bist: expected: slice %0d fails %s, every other memory clean", expected_slice,
               memory_name(expected_memory));
    end else begin
      $display("bist: expected: every slice clean");
    end
    mismatches = 0;

    repeat (8) @(posedge pclk);
    #1;
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_ports_open("after the reset");

    wait_idle("before the run");
    read_register(IRQ_STATUS, value, error);
    if (error || value !== 32'h0) begin
      fail($sformatf("IRQ_STATUS %h, slverr %b, before the run", value, error));
    end
    apb_access(1'b1, IRQ_ENABLE, 32'h100, value, error);
    if (error) begin
      fail("the write of IRQ_ENABLE ended with apb_slverr");
    end

    apb_access(1'b1, BIST_CTRL, 32'd1, value, error);
    if (error) begin
      fail("the write of BIST_CTRL ended with apb_slverr");
    end
    started = $realtime;
    $display("bist: BIST_CTRL written at %s", now());

    closed_after = 0;
    while (alloc_req_ready !== 8'h00 || rel_ready !== 8'h00) begin
      @(posedge clk);
      closed_after++;
      if (closed_after > 64) begin
        fail($sformatf("ports still open after the start: alloc_req_ready %b rel_ready %b",
                       alloc_req_ready, rel_ready));
      end
    end
    $display("bist: ports closed at %s", now());

    // The reset at the end of a run returns every slice register to its reset value, BIST_RESULT
    // included, so each slice's BIST_RESULT is read all through the March. Its fail bits only
    // gather within a run, and the reads are joined by OR, so a read that meets the reset adds nothing.
    // BIST_STATUS answers with apb_slverr while the closing sweep runs, and is read again.
    march_result = '{default: '0};
    march_reads = '{default: 0};
    in_march = 1'b1;
    do begin
      if (in_march) begin
        for (int slice = 0; slice < SLICES && in_march; slice++) begin
          read_register(slice_register(slice, BIST_RESULT), value, error);
          if (error) begin
            in_march = 1'b0;
          end else begin
            march_result[slice] |= value;
            march_reads[slice]++;
            last_march_read = $realtime;
          end
        end
      end else begin
        #1000;
      end
      read_register(BIST_STATUS, value, error);
      in_march &= !error && value[0] !== 1'b1;
      if ($realtime - started > timeout_us * 1000.0) begin
        fail($sformatf("BIST_STATUS %h without done after %0d us", value, timeout_us));
      end
    end while (error || value[0] !== 1'b1);
    $display("bist: BIST_STATUS %h, done, read at %s, %0.2f us after the start", value, now(),
             ($realtime - started) / 1000.0);
    if ($realtime - started < MARCH_CYCLES * CLK_PERIOD) begin
      fail($sformatf("done after %0.2f us, shorter than the %0d cycles of March C-", ($realtime - started) / 1000.0,
                     MARCH_CYCLES));
    end
    $display("bist: fail bits of slices 7 to 0: %b", value[15:8]);
    wait_ports_open("after the run");
    reopened = $realtime;
    if (value !== {16'h0, expected_fail, 8'h01}) begin
      mismatch($sformatf("BIST_STATUS fail bits %b, expected %b (BIST_STATUS %h)", value[15:8], expected_fail,
                         value));
    end

    // BIST_RESULT of every slice, in the March and after the run
    $display("bist: BIST_RESULT read in the March until %0.2f us", last_march_read / 1000.0);
    for (int slice = 0; slice < SLICES; slice++) begin
      expected_bits = '0;
      if (slice == expected_slice) begin
        expected_bits[expected_memory] = 1'b1;
      end
      read_register(slice_register(slice, BIST_RESULT), value, error);
      $display("bist: slice %0d BIST_RESULT %h in the March (%0d reads), %h after the run: %s", slice,
               march_result[slice], march_reads[slice], value, failed_memories(march_result[slice][13:0]));
      if (march_reads[slice] == 0) begin
        mismatch($sformatf("slice %0d BIST_RESULT never read in the March", slice));
      end else if (march_result[slice][31:16] !== '0 || march_result[slice][14] !== 1'b0
                   || march_result[slice][13:0] !== expected_bits) begin
        mismatch($sformatf("slice %0d BIST_RESULT %h in the March, expected %h (%s)", slice, march_result[slice],
                           32'(expected_bits), failed_memories(expected_bits)));
      end
      // after the run the reset value, or the result of the run with done set
      if (error || (value !== 32'h0 && value !== {16'h0, 2'b10, expected_bits})) begin
        mismatch($sformatf("slice %0d BIST_RESULT %h, slverr %b, after the run", slice, value, error));
      end
    end

    wait_idle("after the run");
    read_register(IRQ_STATUS, value, error);
    $display("bist: IRQ_STATUS %h, apb_irq %b", value, apb_irq);
    if (error || value !== 32'h100 || apb_irq !== 1'b1) begin
      mismatch($sformatf("IRQ_STATUS %h, slverr %b, apb_irq %b: expected the end of the run alone, flagged",
                         value, error, apb_irq));
    end
    apb_access(1'b1, IRQ_STATUS, 32'h100, value, error);
    read_register(IRQ_STATUS, value, error);
    if (error || value !== 32'h0 || apb_irq !== 1'b0) begin
      mismatch($sformatf("IRQ_STATUS %h, slverr %b, apb_irq %b, after clearing", value, error, apb_irq));
    end
    read_register(BIST_CTRL, value, error);
    if (error || value[0] !== 1'b0) begin
      fail($sformatf("BIST_CTRL %h, slverr %b, after the run", value, error));
    end

    if (mismatches != 0) begin
      $fatal(1, "bist: FAIL, %0d results differ from the expected ones", mismatches);
    end
    $display("bist: PASS at %s, %0.2f us from the start to the reopened ports", now(),
             (reopened - started) / 1000.0);
    $finish;
  end

endmodule

module bmu_top_home_queue #(
  parameter int WIDTH = 27,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             full,
  output logic             full_next,
  output logic             empty,
  output logic [WIDTH-1:0] head_data,

  // head that stands after the edge
  output logic             after_valid,
  output logic [WIDTH-1:0] after_data
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0]          count_q;
  logic [COUNT_W-1:0]          count_next;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            second_ptr;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [WIDTH-1:0]            second_data;
  logic                        head_stays;
  logic                        second_moves_up;

  function automatic logic [PTR_W-1:0] advance(logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // entries, each clocked only when written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write;
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    assign write = push && write_ptr == PTR_W'(i);

    bmu_icg u_clock_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entries[i] = data_q;
  end

  // head and the entry behind it
  assign second_ptr = advance(read_ptr);

  always_comb begin
    head_data = '0;
    second_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == PTR_W'(i)) begin
        head_data = entries[i];
      end
      if (second_ptr == PTR_W'(i)) begin
        second_data = entries[i];
      end
    end
  end

  // head after the edge
  assign head_stays = count_q != '0 && !pop;
  assign second_moves_up = count_q > COUNT_W'(1) && pop;
  assign after_valid = head_stays || second_moves_up || push;

  always_comb begin
    if (head_stays) begin
      after_data = head_data;
    end else if (second_moves_up) begin
      after_data = second_data;
    end else begin
      after_data = push_data;
    end
  end

  // count and pointers
  assign count_next = count_q + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      count_q <= count_next;
      if (push) begin
        write_ptr <= advance(write_ptr);
      end
      if (pop) begin
        read_ptr <= advance(read_ptr);
      end
    end
  end

  assign full = count_q == COUNT_W'(DEPTH);
  assign full_next = count_next == COUNT_W'(DEPTH);
  assign empty = count_q == '0;

endmodule

module bmu_top_tag_fifo #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,

  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] head_next,
  input  logic             pop,
  output logic             empty
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] outstanding_q;
  logic               head_valid_q;
  logic [WIDTH-1:0]   head_q;
  logic               storage_empty;
  logic               head_load;

  // storage behind a head register
  // the head register keeps the read multiplexer off the response path. Storage never
  // holds DEPTH entries while the head is loaded, so equal pointers always mean empty.
  assign storage_empty = write_ptr == read_ptr;
  assign head_load = !storage_empty && (!head_valid_q || pop);

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= push_data;
    end
  end

  // head after the edge, for the response that reaches the input register at that edge
  assign head_next = head_load ? entries[read_ptr] : head_q;

  always_ff @(posedge clk) begin
    head_q <= head_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      head_valid_q <= 1'b0;
      outstanding_q <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (head_load) begin
        read_ptr <= read_ptr + 1'b1;
      end
      head_valid_q <= head_load || (head_valid_q && !pop);
      outstanding_q <= outstanding_q + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign head_data = head_q;
  assign room = outstanding_q != COUNT_W'(DEPTH);
  assign empty = outstanding_q == '0;

endmodule

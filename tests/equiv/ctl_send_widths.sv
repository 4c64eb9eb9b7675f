module ctl_send_slice (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        link_valid,
  output logic [3:0]  link_data
);
  bmu_ctl_link_send #(.WIDTH(16), .BEAT(4)) u_send (.*);
endmodule

module ctl_send_top (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [23:0] in_data,
  output logic        link_valid,
  output logic [3:0]  link_data
);
  bmu_ctl_link_send #(.WIDTH(24), .BEAT(4)) u_send (.*);
endmodule

// Transform buffer groups

module duty_xbuf (
  input logic        clk,
  input logic [3:0]  read_u_hit,
  input logic [3:0]  read_v_hit,
  input logic [3:0]  write_u_hit,
  input logic [3:0]  write_v_hit,
  input logic [27:0] addresses,
  input logic [31:0] read_data_u,
  input logic [31:0] read_data_v
);

  // Bank port addresses
  duty_group #(.NAME("port_address_q"), .WIDTH(28)) address_group (
    .clk (clk), .load (|(read_u_hit | read_v_hit | write_u_hit | write_v_hit)), .value (addresses));

  // Read data registers, written every cycle
  duty_group #(.NAME("read_data_u, read_data_v"), .WIDTH(64), .LOADED(1'b0)) data_group (
    .clk (clk), .load (1'b1), .value ({read_data_u, read_data_v}));

endmodule

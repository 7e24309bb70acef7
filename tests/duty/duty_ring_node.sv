// Ring node groups

module duty_ring_node (
  input logic        clk,
  input logic        start,
  input logic        load_out,
  input logic        request_write,
  input logic [9:0]  request_address,
  input logic [31:0] request_data,
  input logic [47:0] out_data_q,
  input logic [1:0]  state_q,
  input logic        request_q,
  input logic        out_valid_q,
  input logic        ready_q
);

  // Request word, captured when a transfer starts
  duty_group #(.NAME("request_write/address/data"), .WIDTH(43)) request_group (
    .clk (clk), .load (start), .value ({request_write, request_address, request_data}));

  // Output packet
  duty_group #(.NAME("out_data_q"), .WIDTH(48)) packet_group (
    .clk (clk), .load (load_out), .value (out_data_q));

  // Handshake state, written every cycle
  duty_group #(.NAME("state_q, request_q, out_valid_q, ready_q"), .WIDTH(5), .LOADED(1'b0)) handshake_group (
    .clk (clk), .load (1'b1), .value ({state_q, request_q, out_valid_q, ready_q}));

endmodule

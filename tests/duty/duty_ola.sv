// Window and overlap-add groups

module duty_ola (
  input logic         clk,
  input logic         reset,
  input logic         restart,
  input logic         phase_done,
  input logic         read_slot,
  input logic         write_slot,
  input logic         tail_loaded_q,
  input logic [10:4]  valid_q,
  input logic [7:0]   read_count_q,
  input logic [7:0]   write_count_q,
  input logic [7:0]   phase_count_q,
  input logic         tail_known_q,
  input logic         half_q,
  input logic [6:0]   tail_address,
  input logic [63:0]  tail_word_q,
  input logic [63:0]  phase_write_data,
  input logic [6:0]   phase_write_address,
  input logic [135:0] weights,
  input logic [159:0] parts,
  input logic [119:0] sums,
  input logic [95:0]  products
);

  // Sample counters, written every cycle
  duty_group #(.NAME("read/write/phase_count_q"), .WIDTH(24), .LOADED(1'b0)) count_group (
    .clk (clk), .load (1'b1), .value ({read_count_q, write_count_q, phase_count_q}));

  // Tail state
  duty_group #(.NAME("tail_known_q, half_q"), .WIDTH(2)) state_group (
    .clk (clk), .load (reset | restart | phase_done), .value ({tail_known_q, half_q}));

  // Tail port and captured tail
  duty_group #(.NAME("tail_address"), .WIDTH(7)) address_group (
    .clk (clk), .load (read_slot | write_slot), .value (tail_address));

  duty_group #(.NAME("tail_word_q"), .WIDTH(64)) tail_group (
    .clk (clk), .load (tail_loaded_q), .value (tail_word_q));

  // Phase word and address
  duty_group #(.NAME("phase_write_data"), .WIDTH(64)) phase_group (
    .clk (clk), .load (valid_q[10]), .value (phase_write_data));

  duty_group #(.NAME("phase_write_address"), .WIDTH(7), .LOADED(1'b0)) phase_address_group (
    .clk (clk), .load (1'b1), .value (phase_write_address));

  // Window pipeline, written every cycle
  duty_group #(.NAME("window weights, parts, sums, products"), .WIDTH(512), .LOADED(1'b0)) window_group (
    .clk (clk), .load (1'b1), .value ({weights, parts, sums, products}));

endmodule

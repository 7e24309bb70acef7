// Register file groups

module duty_regs
  import pni_pkg::*;
(
  input logic        clk,
  input logic        reset,
  input logic [7:0]  write_select,
  input logic        status_clear,
  input logic        underflow,
  input logic        capture,
  input logic        table_start,
  input logic        finish,
  input logic        enable,
  input logic [31:0] freq,
  input logic [31:0] phase_start,
  input logic [24:0] step,
  input logic [31:0] matrix_i,
  input logic [31:0] matrix_q,
  input logic [31:0] dc,
  input logic        captured_write_q,
  input logic [9:0]  captured_address_q,
  input logic [31:0] captured_data_q,
  input logic [1:0]  table_select,
  input logic        table_write,
  input logic [7:0]  table_address,
  input logic [31:0] table_write_data,
  input logic        response_error,
  input logic [31:0] response_data,
  input logic        underflow_q,
  input logic [31:0] underflow_count_q,
  input logic [1:0]  state_q,
  input logic [1:0]  phase_q,
  input logic        acknowledge_q
);

  // Coefficients, each loaded by its own address
  duty_group #(.NAME("ctrl (enable)"), .WIDTH(1)) ctrl_group (
    .clk (clk), .load (reset | (write_select == ADDR_CTRL[7:0])), .value (enable));

  duty_group #(.NAME("freq"), .WIDTH(32)) freq_group (
    .clk (clk), .load (reset | (write_select == ADDR_FREQ[7:0])), .value (freq));

  duty_group #(.NAME("phase_start"), .WIDTH(32)) phase_start_group (
    .clk (clk), .load (reset | (write_select == ADDR_PHASE_START[7:0])), .value (phase_start));

  duty_group #(.NAME("step"), .WIDTH(25)) step_group (
    .clk (clk), .load (reset | (write_select == ADDR_STEP[7:0])), .value (step));

  duty_group #(.NAME("matrix_i"), .WIDTH(32)) matrix_i_group (
    .clk (clk), .load (reset | (write_select == ADDR_MATRIX_I[7:0])), .value (matrix_i));

  duty_group #(.NAME("matrix_q"), .WIDTH(32)) matrix_q_group (
    .clk (clk), .load (reset | (write_select == ADDR_MATRIX_Q[7:0])), .value (matrix_q));

  duty_group #(.NAME("dc"), .WIDTH(32)) dc_group (
    .clk (clk), .load (reset | (write_select == ADDR_DC[7:0])), .value (dc));

  // Underflow status
  duty_group #(.NAME("underflow_q, underflow_count_q"), .WIDTH(33)) underflow_group (
    .clk (clk), .load (reset | status_clear | underflow), .value ({underflow_q, underflow_count_q}));

  // Captured request
  duty_group #(.NAME("captured_write/address/data_q"), .WIDTH(43)) captured_group (
    .clk (clk), .load (capture), .value ({captured_write_q, captured_address_q, captured_data_q}));

  // Table staging
  duty_group #(.NAME("table_select/write/address/write_data"), .WIDTH(43)) table_group (
    .clk (clk), .load (table_start), .value ({table_select, table_write, table_address, table_write_data}));

  // Response word
  duty_group #(.NAME("response_error, response_data"), .WIDTH(33)) response_group (
    .clk (clk), .load (finish), .value ({response_error, response_data}));

  // Handshake state, written every cycle
  duty_group #(.NAME("state_q, phase_q, acknowledge_q"), .WIDTH(5), .LOADED(1'b0)) handshake_group (
    .clk (clk), .load (1'b1), .value ({state_q, phase_q, acknowledge_q}));

endmodule

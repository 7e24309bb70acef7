// Oscillator groups

module duty_nco (
  input logic        clk,
  input logic        reset,
  input logic        sample_valid,
  input logic        sample_sync,
  input logic [31:0] freq_q,
  input logic [31:0] phase_start_q,
  input logic        sync_pending_q,
  input logic [31:0] accumulator_q
);

  // Coefficient copies, written every cycle
  duty_group #(.NAME("freq_q, phase_start_q"), .WIDTH(64), .LOADED(1'b0)) copy_group (
    .clk (clk), .load (1'b1), .value ({freq_q, phase_start_q}));

  // Sync and accumulator
  duty_group #(.NAME("sync_pending_q"), .WIDTH(1)) sync_group (
    .clk (clk), .load (reset | sample_valid | sample_sync), .value (sync_pending_q));

  duty_group #(.NAME("accumulator_q"), .WIDTH(32)) accumulator_group (
    .clk (clk), .load (reset | sample_valid), .value (accumulator_q));

endmodule

// Noise unit groups

module duty_noise (
  input logic         clk,
  input logic         reset,
  input logic         restart,
  input logic         loaded_q,
  input logic         captured_q,
  input logic [7:0]   mask_count_q,
  input logic [31:0]  mask_word_q,
  input logic [31:0]  staging_q,
  input logic [15:0]  magnitude_low_q,
  input logic [15:0]  magnitude_high_q,
  input logic [495:0] lfsr,
  input logic [55:0]  gauss,
  input logic [255:0] scaled
);

  // Mask counter, written every cycle
  duty_group #(.NAME("mask_count_q"), .WIDTH(8), .LOADED(1'b0)) count_group (
    .clk (clk), .load (1'b1), .value (mask_count_q));

  // Mask word and staging register
  duty_group #(.NAME("mask_word_q"), .WIDTH(32)) word_group (
    .clk (clk), .load (loaded_q), .value (mask_word_q));

  duty_group #(.NAME("staging_q"), .WIDTH(32)) staging_group (
    .clk (clk), .load (captured_q), .value (staging_q));

  // LFSRs
  duty_group #(.NAME("lfsr_q"), .WIDTH(496)) lfsr_group (
    .clk (clk), .load (reset | restart | captured_q), .value (lfsr));

  // Gaussian sums and scaling, written every cycle
  duty_group #(.NAME("gauss_q"), .WIDTH(56), .LOADED(1'b0)) gauss_group (
    .clk (clk), .load (1'b1), .value (gauss));

  duty_group #(.NAME("magnitude_low/high_q, scaled_q"), .WIDTH(288), .LOADED(1'b0)) scaled_group (
    .clk (clk), .load (1'b1), .value ({magnitude_low_q, magnitude_high_q, scaled}));

endmodule

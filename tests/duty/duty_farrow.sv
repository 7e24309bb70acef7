// Farrow groups

module duty_farrow (
  input logic         clk,
  input logic         clear,
  input logic         interpolate,
  input logic         hold,
  input logic         block_done,
  input logic         release_half,
  input logic         fetch,
  input logic         cross_word,
  input logic         read_done_q,
  input logic         noise_update,
  input logic [24:0]  step_q,
  input logic [8:0]   position_q,
  input logic [23:0]  fraction_q,
  input logic [1:0]   usable_q,
  input logic [1:0]   written_q,
  input logic         done_half_q,
  input logic [2:0]   usable_count_q,
  input logic         usable_half_q,
  input logic [6:0]   fetch_address_q,
  input logic [6:0]   read_address_q,
  input logic [191:0] words,
  input logic [15:0]  phase_noise
);

  // Step copy, written every cycle
  duty_group #(.NAME("step_q"), .WIDTH(25), .LOADED(1'b0)) step_group (
    .clk (clk), .load (1'b1), .value (step_q));

  // Position
  duty_group #(.NAME("position_q, fraction_q"), .WIDTH(33)) position_group (
    .clk (clk), .load (clear | interpolate | hold), .value ({position_q, fraction_q}));

  // Block state between blocks
  duty_group #(.NAME("usable/written/done_half/usable_count"), .WIDTH(9)) block_group (
    .clk (clk), .load (clear | block_done | (usable_count_q != 3'd0) | release_half),
    .value ({usable_q, written_q, done_half_q, usable_count_q, usable_half_q}));

  // Phase buffer reads
  duty_group #(.NAME("fetch_address_q, read_address_q"), .WIDTH(14)) fetch_group (
    .clk (clk), .load (clear | fetch), .value ({fetch_address_q, read_address_q}));

  duty_group #(.NAME("word_q"), .WIDTH(192)) word_group (
    .clk (clk), .load (cross_word | read_done_q), .value (words));

  // Phase noise output
  duty_group #(.NAME("phase_noise"), .WIDTH(16)) noise_group (
    .clk (clk), .load (noise_update), .value (phase_noise));

endmodule

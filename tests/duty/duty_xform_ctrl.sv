// Transform control groups

module duty_xform_ctrl (
  input logic        clk,
  input logic        reset,
  input logic        start,
  input logic        running_q,
  input logic        block_done,
  input logic [3:0]  stage_q,
  input logic [8:0]  slot_q,
  input logic [15:0] cycle_count_q,
  input logic [15:0] block_cycles_max,
  input logic [8:0]  read_address_u,
  input logic [8:0]  read_address_v,
  input logic [7:0]  issue_twiddle_address_q,
  input logic        issue_fold_q,
  input logic [7:0]  twiddle_address,
  input logic [8:0]  write_address_u,
  input logic [8:0]  write_address_v
);

  // Stage and slot counters, written every cycle
  duty_group #(.NAME("stage_q, slot_q"), .WIDTH(13), .LOADED(1'b0)) stage_group (
    .clk (clk), .load (1'b1), .value ({stage_q, slot_q}));

  // Block length counter and its maximum
  duty_group #(.NAME("cycle_count_q"), .WIDTH(16)) cycle_group (
    .clk (clk), .load (reset | start | running_q), .value (cycle_count_q));

  duty_group #(.NAME("block_cycles_max"), .WIDTH(16)) maximum_group (
    .clk (clk), .load (reset | (block_done & (cycle_count_q > block_cycles_max))), .value (block_cycles_max));

  // Address registers, written every cycle
  duty_group #(.NAME("read and twiddle address registers"), .WIDTH(35), .LOADED(1'b0)) read_group (
    .clk (clk), .load (1'b1),
    .value ({read_address_u, read_address_v, issue_twiddle_address_q, issue_fold_q, twiddle_address}));

  duty_group #(.NAME("write_address_u, write_address_v"), .WIDTH(18), .LOADED(1'b0)) write_group (
    .clk (clk), .load (1'b1), .value ({write_address_u, write_address_v}));

endmodule

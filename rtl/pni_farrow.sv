// Farrow interpolator

module pni_farrow
  import pni_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic               enable,
  input  logic               sample_valid,
  input  logic               sample_enable,
  input  logic               sync_applies,
  input  logic [24:0]        step,
  input  logic               block_done,
  input  logic               phase_write,
  output logic               phase_read,
  output logic [6:0]         phase_read_address,
  input  logic [63:0]        phase_read_data,
  output logic               block_request,
  output logic               underflow,
  output logic               running,
  output logic signed [15:0] phase_noise
);

  // Clock gate
  // The gate stays open while ENABLE is set and until the last enabled slot has left the
  // pipeline, so the state is cleared and the stage flags are flushed before it closes.
  logic [8:1] slot_enable_q;
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = reset | enable | sample_enable | (|slot_enable_q);

  pni_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Clear the state while ENABLE is clear
  logic clear;

  assign clear = reset | ~enable;

  // Step, taken at the sample's own edge
  logic [24:0] step_q;
  logic [24:0] step_limited;

  always_ff @(posedge gated_clk) begin
    step_q <= step;
  end

  assign step_limited = step_q[24] ? 25'h100_0000 : step_q;

  // Position and block state
  // The position is held as m = n - 1 modulo 512, which is also the phase buffer sample
  // address. first marks the start, where P(n - 1) is the zero before block 0.
  logic [8:0] position_q;
  logic [23:0] fraction_q;
  logic first_q;
  logic running_q;
  logic [1:0] usable_q;
  logic [1:0] written_q;
  logic done_half_q;
  logic [2:0] usable_count_q;
  logic usable_half_q;

  // Decide for the sample in the input register
  logic slot_valid;
  logic runs;
  logic last_half;
  logic window_usable;
  logic interpolate;
  logic hold;
  logic [23:0] fraction_start;
  logic [24:0] fraction_sum;
  logic advance;
  logic cross_word;
  logic release_half;

  assign slot_valid = sample_valid & sample_enable;
  assign runs = running_q | usable_q[0];
  assign last_half = position_q[8] ^ (position_q[7:0] >= 8'd253);
  assign window_usable = usable_q[last_half] & (first_q | usable_q[position_q[8]]);
  assign interpolate = slot_valid & runs & window_usable;
  assign hold = slot_valid & runs & ~window_usable;
  assign fraction_start = sync_applies ? 24'd0 : fraction_q;
  assign fraction_sum = {1'b0, fraction_start} + step_limited;
  assign advance = interpolate & fraction_sum[24];
  assign cross_word = advance & (position_q[1:0] == 2'd3);
  assign release_half = advance & (position_q[7:0] == 8'hFF) & ~first_q;

  assign underflow = hold;
  assign block_request = release_half & enable;
  assign running = running_q & enable;

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      position_q <= 9'h1FF;
      fraction_q <= 24'd0;
      first_q <= 1'b1;
      running_q <= 1'b0;
    end else begin
      if (interpolate) begin
        position_q <= position_q + 9'(fraction_sum[24]);
        fraction_q <= fraction_sum[23:0];
      end else if (hold) begin
        fraction_q <= fraction_start;
      end
      if (advance) begin
        first_q <= 1'b0;
      end
      if (slot_valid && runs) begin
        running_q <= 1'b1;
      end
    end
  end

  // Mark halves written at the done edge and usable USABLE_DELAY edges after it
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      usable_q <= 2'b00;
      written_q <= 2'b00;
      done_half_q <= 1'b0;
      usable_count_q <= 3'd0;
      usable_half_q <= 1'b0;
    end else begin
      if (block_done) begin
        written_q[done_half_q] <= 1'b1;
        usable_half_q <= done_half_q;
        usable_count_q <= 3'(USABLE_DELAY - 1);
        done_half_q <= ~done_half_q;
      end else if (usable_count_q != 3'd0) begin
        usable_count_q <= usable_count_q - 3'd1;
      end
      if (usable_count_q == 3'd1) begin
        usable_q[usable_half_q] <= 1'b1;
      end
      if (release_half) begin
        usable_q[position_q[8]] <= 1'b0;
        written_q[position_q[8]] <= 1'b0;
      end
    end
  end

  // Phase buffer words
  // Word 0 holds P(n - 1). Up to two more words are fetched ahead, so a read that loses the
  // port to an overlap-add write and is repeated still arrives before it is needed.
  logic [63:0] word_q [3];
  logic [1:0] word_count_q;
  logic [1:0] word_slot;
  logic read_q;
  logic [6:0] read_address_q;
  logic read_done_q;
  logic [6:0] fetch_address_q;
  logic read_waits;
  logic [2:0] words_after;
  logic fetch;

  assign word_slot = word_count_q - 2'(cross_word);
  assign read_waits = read_q & phase_write;
  assign words_after = 3'(word_slot) + 3'(read_done_q) + 3'(read_q);
  assign fetch = ~read_waits & (words_after < 3'd3) & written_q[fetch_address_q[6]];

  assign phase_read = read_q & ~phase_write;
  assign phase_read_address = read_address_q;

  // Word group clock
  // The gate takes the unit gate's enable as well and the ungated clock, so that it hangs on the
  // core tree beside the unit gate and not below it.
  // The words and the fetch addresses change only at a fetch, a word crossing, an arriving
  // word and while clear, which also holds the reset.
  logic word_clock_enable;
  logic word_clk;

  assign word_clock_enable = clear | fetch | cross_word | read_done_q;

  pni_clock_gate u_word_clock_gate (
    .clk         (clk),
    .enable      (clock_enable & word_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      word_count_q <= 2'd1;
      read_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      word_count_q <= word_slot + 2'(read_done_q);
      read_done_q <= phase_read;
      if (fetch) begin
        read_q <= 1'b1;
      end else if (!read_waits) begin
        read_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge word_clk) begin
    if (clear) begin
      fetch_address_q <= 7'd0;
    end else if (fetch) begin
      fetch_address_q <= fetch_address_q + 7'd1;
    end
  end

  always_ff @(posedge word_clk) begin
    if (fetch) begin
      read_address_q <= fetch_address_q;
    end
  end

  // Shift the words when P(n - 1) moves to the next word, then take the arriving word
  always_ff @(posedge word_clk) begin
    if (cross_word) begin
      word_q[0] <= word_q[1];
      word_q[1] <= word_q[2];
    end
    if (read_done_q) begin
      word_q[word_slot] <= phase_read_data;
    end
  end

  // Select P(n - 1) to P(n + 2) from the two words
  logic [15:0] lane [8];
  logic signed [15:0] y_before;
  logic signed [15:0] y_zero;
  logic signed [15:0] y_one;
  logic signed [15:0] y_two;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane[k] = word_q[0][16*k +: 16];
      lane[k+4] = word_q[1][16*k +: 16];
    end
    case (position_q[1:0])
      2'd0: {y_before, y_zero, y_one, y_two} = {lane[0], lane[1], lane[2], lane[3]};
      2'd1: {y_before, y_zero, y_one, y_two} = {lane[1], lane[2], lane[3], lane[4]};
      2'd2: {y_before, y_zero, y_one, y_two} = {lane[2], lane[3], lane[4], lane[5]};
      default: {y_before, y_zero, y_one, y_two} = {lane[3], lane[4], lane[5], lane[6]};
    endcase
    if (first_q) begin
      y_before = 16'sd0;
    end
  end

  // Stage flags
  // interpolate_q marks a sample that interpolates, zero_q a sample whose phase noise is 0.
  // A held sample has neither and keeps the previous phase noise.
  logic [8:1] interpolate_q;
  logic [8:1] zero_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      slot_enable_q <= '0;
      interpolate_q <= '0;
      zero_q <= '0;
    end else begin
      slot_enable_q <= {slot_enable_q[7:1], sample_enable};
      interpolate_q <= {interpolate_q[7:1], interpolate};
      zero_q <= {zero_q[7:1], sample_valid & ~(sample_enable & runs)};
    end
  end

  // Add three words into a sum word and a carry word
  function automatic logic [71:0] carry_save(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // Multiply by a fraction nibble as four shifted rows
  function automatic logic signed [24:0] times_nibble(input logic signed [20:0] value, input logic [3:0] nibble);
    logic [35:0] row [4];
    logic [71:0] first;
    logic [71:0] second;
    for (int j = 0; j < 4; j++) begin
      row[j] = nibble[j] ? 36'(value) << j : 36'd0;
    end
    first = carry_save(row[0], row[1], row[2]);
    second = carry_save(first[35:0], first[71:36], row[3]);
    return 25'(second[35:0] + second[71:36]);
  endfunction

  // Add the four partial products and an integer term, then take floor(value / 65536)
  // The low four bits of the lowest partial product carry into nothing, so they are dropped.
  function automatic logic signed [20:0] horner_step(input logic signed [24:0] part0, input logic signed [24:0] part1, input logic signed [24:0] part2, input logic signed [24:0] part3, input logic signed [20:0] term);
    logic [71:0] first;
    logic [71:0] second;
    logic [71:0] third;
    logic signed [35:0] total;
    first = carry_save(36'(part0 >>> 4), 36'(part1), 36'(part2) << 4);
    second = carry_save(36'(part3) << 8, 36'(term) << 12, first[35:0]);
    third = carry_save(first[71:36], second[35:0], second[71:36]);
    total = signed'(third[35:0] + third[71:36]);
    return 21'(total >>> 12);
  endfunction

  // Stage 1: differences from y(0), and 2 y(0) + 1
  logic signed [16:0] before_q;
  logic signed [16:0] one_q;
  logic signed [16:0] two_q;
  logic signed [17:0] twice_zero_q [1:7];
  logic [15:0] mu_q [1:7];

  always_ff @(posedge gated_clk) begin
    before_q <= 17'(y_before) - 17'(y_zero);
    one_q <= 17'(y_one) - 17'(y_zero);
    two_q <= 17'(y_two) - 17'(y_zero);
    twice_zero_q[1] <= 18'(signed'({y_zero, 1'b1}));
    mu_q[1] <= fraction_start[23:8];
  end

  // Stage 2: polynomial coefficients
  // With g, h and k the differences of y(-1), y(1) and y(2) from y(0):
  // e1 = h - g, e2 = 2g + 4h - k and e3 = k + h - g - 4h. Each subtracted word enters
  // inverted, and its 1 goes into the free low bit of a carry word.
  logic [71:0] e2_save;
  logic [71:0] e3_first;
  logic [71:0] e3_second;
  logic signed [16:0] e1_q [2:5];
  logic signed [19:0] e2_q [2:3];
  logic signed [18:0] e3_q;

  assign e2_save = carry_save(36'(before_q) << 1, 36'(one_q) << 2, ~36'(two_q));
  assign e3_first = carry_save(36'(two_q), 36'(one_q), ~36'(before_q));
  assign e3_second = carry_save(e3_first[35:0], {e3_first[71:37], 1'b1}, ~(36'(one_q) << 2));

  always_ff @(posedge gated_clk) begin
    e1_q[2] <= one_q - before_q;
    e2_q[2] <= 20'(e2_save[35:0] + {e2_save[71:37], 1'b1});
    e3_q <= 19'(e3_second[35:0] + {e3_second[71:37], 1'b1});
    twice_zero_q[2] <= twice_zero_q[1];
    mu_q[2] <= mu_q[1];
  end

  // Stage 3: e3 times the fraction, one partial product a nibble
  logic signed [24:0] e3_part_q [4];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      e3_part_q[k] <= times_nibble(21'(e3_q), mu_q[2][4*k +: 4]);
    end
    e2_q[3] <= e2_q[2];
    e1_q[3] <= e1_q[2];
    twice_zero_q[3] <= twice_zero_q[2];
    mu_q[3] <= mu_q[2];
  end

  // Stage 4: h2
  logic signed [20:0] h2_q;

  always_ff @(posedge gated_clk) begin
    h2_q <= horner_step(e3_part_q[0], e3_part_q[1], e3_part_q[2], e3_part_q[3], 21'(e2_q[3]));
    e1_q[4] <= e1_q[3];
    twice_zero_q[4] <= twice_zero_q[3];
    mu_q[4] <= mu_q[3];
  end

  // Stage 5: h2 times the fraction
  logic signed [24:0] h2_part_q [4];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      h2_part_q[k] <= times_nibble(h2_q, mu_q[4][4*k +: 4]);
    end
    e1_q[5] <= e1_q[4];
    twice_zero_q[5] <= twice_zero_q[4];
    mu_q[5] <= mu_q[4];
  end

  // Stage 6: h1
  logic signed [20:0] h1_q;

  always_ff @(posedge gated_clk) begin
    h1_q <= horner_step(h2_part_q[0], h2_part_q[1], h2_part_q[2], h2_part_q[3], 21'(e1_q[5]));
    twice_zero_q[6] <= twice_zero_q[5];
    mu_q[6] <= mu_q[5];
  end

  // Stage 7: h1 times the fraction
  logic signed [24:0] h1_part_q [4];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      h1_part_q[k] <= times_nibble(h1_q, mu_q[6][4*k +: 4]);
    end
    twice_zero_q[7] <= twice_zero_q[6];
    mu_q[7] <= mu_q[6];
  end

  // Stage 8: h0 + 1
  logic signed [20:0] h0_q;

  always_ff @(posedge gated_clk) begin
    h0_q <= horner_step(h1_part_q[0], h1_part_q[1], h1_part_q[2], h1_part_q[3], 21'(twice_zero_q[7]));
  end

  // Stage 9: halve, saturate and hold
  logic signed [19:0] half;
  logic signed [15:0] saturated;

  assign half = 20'(h0_q >>> 1);
  assign saturated = (half > 20'sd32767) ? 16'sh7FFF : (half < -20'sd32768) ? 16'sh8000 : half[15:0];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      phase_noise <= 16'sd0;
    end else if (interpolate_q[8]) begin
      phase_noise <= saturated;
    end else if (zero_q[8]) begin
      phase_noise <= 16'sd0;
    end
  end

  // Check that an interpolating sample finds its words loaded
  always @(posedge gated_clk) begin
    if (!reset) begin
      window_loaded: assert (!interpolate || position_q[1:0] == 2'd0 || word_count_q >= 2'd2);
      word_held: assert (word_clock_enable === 1'b1 || test_enable === 1'b1 || (!fetch && !cross_word && !read_done_q && (!clear || fetch_address_q === 7'd0)));
      word_needed: assert (word_clock_enable !== 1'b1 || clear || fetch || cross_word || read_done_q);
    end
  end

endmodule

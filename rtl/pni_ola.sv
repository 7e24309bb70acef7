// Window and overlap-add

module pni_ola
  import pni_pkg::*;
#(
  parameter int WIDTH = XFORM_WIDTH
) (
  input  logic                 clk,
  input  logic                 free_clk,
  input  logic                 unit_clock_enable,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 enable,
  input  logic                 restart,
  input  logic                 window_valid,
  input  logic signed [16:0]   window_cosine,
  input  logic [WIDTH-1:0]     sample_early,
  input  logic [WIDTH-1:0]     sample_late,
  output logic                 tail_read,
  output logic                 tail_write,
  output logic [6:0]           tail_address,
  output logic [63:0]          tail_write_data,
  input  logic [63:0]          tail_read_data,
  output logic                 phase_write,
  output logic [6:0]           phase_write_address,
  output logic [63:0]          phase_write_data,
  output logic                 phase_done
);

  localparam int SHIFT = WIDTH - 15;

  logic clear;

  assign clear = reset | ~enable;

  // Follow each sample pair down the pipeline
  // Stage i holds sample n in cycle i after the cycle of its butterfly's twiddle port.
  logic [10:4] valid_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[9:4], window_valid};
    end
  end

  // Stage-9 group clock
  // The counters, the tail address and the captured words change only while samples pass the
  // counting stages and while clear, which also holds the reset.
  // The gate takes the ungated clock and the unit gate's enable, so that it hangs on the core
  // tree beside the unit gate and not below it.
  logic stage9_clock_enable;
  logic stage9_clk;
  logic tail_loaded_q;

  assign stage9_clock_enable = clear | valid_q[7] | valid_q[9] | valid_q[10] | tail_loaded_q;

  pni_clock_gate u_stage9_clock_gate (
    .clk         (free_clk),
    .enable      (unit_clock_enable & stage9_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (stage9_clk)
  );

  // Count samples at the tail read, tail write and phase stages
  logic [7:0] read_count_q;
  logic [7:0] write_count_q;
  logic [7:0] phase_count_q;

  always_ff @(posedge stage9_clk) begin
    if (clear) begin
      read_count_q <= '0;
      write_count_q <= '0;
      phase_count_q <= '0;
    end else begin
      read_count_q <= read_count_q + 8'(valid_q[7]);
      write_count_q <= write_count_q + 8'(valid_q[9]);
      phase_count_q <= phase_count_q + 8'(valid_q[10]);
    end
  end

  // Take the stored tail as zero until a block has completed
  logic tail_known_q;
  logic half_q;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      tail_known_q <= 1'b0;
      half_q <= 1'b0;
    end else if (phase_done) begin
      tail_known_q <= 1'b1;
      half_q <= ~half_q;
    end
  end

  // Form window weights
  // wa = 65536 - c and wb = 65536 + c lie in 1 to 131071.
  logic [16:0] weight_early_q [4:7];
  logic [16:0] weight_late_q [4:7];

  always_ff @(posedge clk) begin
    weight_early_q[4] <= 17'(18'sd65536 - 18'(window_cosine));
    weight_late_q[4] <= 17'(18'sd65536 + 18'(window_cosine));
    for (int i = 5; i <= 7; i++) begin
      weight_early_q[i] <= weight_early_q[i-1];
      weight_late_q[i] <= weight_late_q[i-1];
    end
  end

  // Multiply in four parts
  // With x = 1024 x_high + x_low and w = 512 w_high + w_low, index 0 to 3 is low-low,
  // low-high, high-low and high-high (sample part first).
  logic signed [10:0] early_low;
  logic signed [10:0] late_low;
  logic signed [WIDTH-11:0] early_high;
  logic signed [WIDTH-11:0] late_high;
  logic signed [9:0] weight_early_low;
  logic signed [8:0] weight_early_high;
  logic signed [9:0] weight_late_low;
  logic signed [8:0] weight_late_high;
  logic signed [19:0] early_part_q [4];
  logic signed [19:0] late_part_q [4];

  assign early_low = signed'({1'b0, sample_early[9:0]});
  assign late_low = signed'({1'b0, sample_late[9:0]});
  assign early_high = sample_early[WIDTH-1:10];
  assign late_high = sample_late[WIDTH-1:10];
  assign weight_early_low = signed'({1'b0, weight_early_q[7][8:0]});
  assign weight_early_high = signed'({1'b0, weight_early_q[7][16:9]});
  assign weight_late_low = signed'({1'b0, weight_late_q[7][8:0]});
  assign weight_late_high = signed'({1'b0, weight_late_q[7][16:9]});

  always_ff @(posedge clk) begin
    early_part_q[0] <= 20'(early_low) * 20'(weight_early_low);
    early_part_q[1] <= 20'(early_low) * 20'(weight_early_high);
    early_part_q[2] <= 20'(early_high) * 20'(weight_early_low);
    early_part_q[3] <= 20'(early_high) * 20'(weight_early_high);
    late_part_q[0] <= 20'(late_low) * 20'(weight_late_low);
    late_part_q[1] <= 20'(late_low) * 20'(weight_late_high);
    late_part_q[2] <= 20'(late_high) * 20'(weight_late_low);
    late_part_q[3] <= 20'(late_high) * 20'(weight_late_high);
  end

  // Gather low and high sample halves
  logic signed [29:0] early_low_sum_q;
  logic signed [29:0] early_high_sum_q;
  logic signed [29:0] late_low_sum_q;
  logic signed [29:0] late_high_sum_q;

  always_ff @(posedge clk) begin
    early_low_sum_q <= 30'(early_part_q[0]) + (30'(early_part_q[1]) <<< 9);
    early_high_sum_q <= 30'(early_part_q[2]) + (30'(early_part_q[3]) <<< 9);
    late_low_sum_q <= 30'(late_part_q[0]) + (30'(late_part_q[1]) <<< 9);
    late_high_sum_q <= 30'(late_part_q[2]) + (30'(late_part_q[3]) <<< 9);
  end

  // Add halves and scale to 32 bits
  logic signed [40:0] early_product;
  logic signed [40:0] late_product;
  logic signed [31:0] windowed_q;
  logic signed [31:0] new_tail_q;
  logic signed [31:0] new_tail_hold_q;

  assign early_product = 41'(early_low_sum_q) + (41'(early_high_sum_q) <<< 10);
  assign late_product = 41'(late_low_sum_q) + (41'(late_high_sum_q) <<< 10);

  always_ff @(posedge clk) begin
    windowed_q <= 32'(early_product >>> SHIFT);
    new_tail_q <= 32'(late_product >>> SHIFT);
    new_tail_hold_q <= new_tail_q;
  end

  // Read old tails, two to a word
  // Tail n sits in word n / 2, even n in the low half. Reads fall on even samples and writes on
  // odd ones two stages further on, so the port never takes both in one cycle.
  logic read_slot;
  logic write_slot;

  assign read_slot = valid_q[7] & ~read_count_q[0] & tail_known_q;
  assign write_slot = valid_q[9] & write_count_q[0];

  logic tail_read_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      tail_read_q <= 1'b0;
      tail_write <= 1'b0;
    end else begin
      tail_read_q <= read_slot;
      tail_write <= write_slot;
    end
  end

  // Let a write mask a read, which only a random start can bring together
  assign tail_read = tail_read_q & ~tail_write;

  always_ff @(posedge stage9_clk) begin
    if (read_slot) begin
      tail_address <= read_count_q[7:1];
    end else if (write_slot) begin
      tail_address <= write_count_q[7:1];
    end
  end

  assign tail_write_data = {new_tail_q, new_tail_hold_q};

  // Capture old tails
  logic [63:0] tail_word_q;
  logic signed [31:0] old_tail;

  always_ff @(posedge clk) begin
    if (clear) begin
      tail_loaded_q <= 1'b0;
    end else begin
      tail_loaded_q <= tail_read;
    end
  end

  always_ff @(posedge stage9_clk) begin
    if (tail_loaded_q) begin
      tail_word_q <= tail_read_data;
    end
  end

  assign old_tail = !tail_known_q ? 32'sd0 : phase_count_q[0] ? tail_word_q[63:32] : tail_word_q[31:0];

  // Overlap, round and saturate
  logic signed [33:0] overlap;
  logic signed [17:0] phase_wide;
  logic signed [15:0] phase_sample;

  assign overlap = 34'(windowed_q) + 34'(old_tail) + 34'sd32768;
  assign phase_wide = 18'(overlap >>> 16);
  assign phase_sample = (phase_wide > 18'sd32767) ? 16'sh7FFF : (phase_wide < -18'sd32768) ? 16'sh8000 : phase_wide[15:0];

  // Gather four samples a word
  // Sample 4q + i goes to bits 16i + 15 to 16i of word q in the block's half.
  logic phase_write_q;
  logic phase_last_q;

  always_ff @(posedge stage9_clk) begin
    if (valid_q[10]) begin
      phase_write_data <= {phase_sample, phase_write_data[63:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      phase_write_q <= 1'b0;
      phase_last_q <= 1'b0;
    end else begin
      phase_write_q <= valid_q[10] & (phase_count_q[1:0] == 2'd3);
      phase_last_q <= valid_q[10] & (phase_count_q == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    phase_write_address <= {half_q, phase_count_q[7:2]};
  end

  // Stop writing as soon as enable falls
  assign phase_write = phase_write_q & enable;
  assign phase_done = phase_write & phase_last_q;

  // Check the stage-9 group on the ungated clock
  // A closed gate must hold every register of the group, and an open one needs a reason.
  always @(posedge clk) begin
    if (!reset) begin
      stage9_held: assert (stage9_clock_enable === 1'b1 || test_enable === 1'b1 || (read_count_q + 8'(valid_q[7]) === read_count_q && write_count_q + 8'(valid_q[9]) === write_count_q && phase_count_q + 8'(valid_q[10]) === phase_count_q && !read_slot && !write_slot && (!tail_loaded_q || tail_read_data === tail_word_q) && (!valid_q[10] || {phase_sample, phase_write_data[63:16]} === phase_write_data)));
      stage9_needed: assert (stage9_clock_enable !== 1'b1 || clear || valid_q[7] || valid_q[9] || valid_q[10] || tail_loaded_q);
    end
  end

endmodule

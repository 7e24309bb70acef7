// Noise generator

module pni_noise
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
  input  logic                 stage1_window,
  output logic                 mask_read,
  output logic [7:0]           mask_address,
  input  logic [31:0]          mask_read_data,
  output logic [2*WIDTH-1:0]   noise_u,
  output logic [2*WIDTH-1:0]   noise_v
);

  localparam int SHIFT = 30 - WIDTH;

  logic clear;

  assign clear = reset | ~enable;

  // Stage-1 group clock
  // The mask counter, the mask words and the LFSRs change only in stage 1, at a restart and
  // while clear, which also holds the reset.
  // The gate takes the ungated clock and the unit gate's enable, so that it hangs on the core
  // tree beside the unit gate and not below it.
  logic stage1_clock_enable;
  logic stage1_clk;
  logic loaded_q;
  logic captured_q;

  assign stage1_clock_enable = clear | restart | stage1_window | loaded_q | captured_q;

  pni_clock_gate u_stage1_clock_gate (
    .clk         (free_clk),
    .enable      (unit_clock_enable & stage1_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  // Load mask port
  // Word t is loaded at an even edge of the window and word t + 128 at the next one.
  logic [7:0] mask_count_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      mask_read <= 1'b0;
    end else begin
      mask_read <= stage1_window;
    end
  end

  always_ff @(posedge stage1_clk) begin
    if (clear) begin
      mask_count_q <= '0;
    end else begin
      mask_count_q <= mask_count_q + 8'(stage1_window);
    end
  end

  always_ff @(posedge clk) begin
    mask_address <= {mask_count_q[0], mask_count_q[7:1]};
  end

  // Follow each read to its capture
  logic read_upper_q;
  logic loaded_upper_q;
  logic captured_upper_q;
  logic pair_high_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_upper_q <= 1'b0;
      loaded_q <= 1'b0;
      loaded_upper_q <= 1'b0;
      captured_q <= 1'b0;
      captured_upper_q <= 1'b0;
      pair_high_q <= 1'b0;
    end else begin
      read_upper_q <= mask_count_q[0];
      loaded_q <= mask_read;
      loaded_upper_q <= read_upper_q;
      captured_q <= loaded_q;
      captured_upper_q <= loaded_q & loaded_upper_q;
      pair_high_q <= captured_q & captured_upper_q;
    end
  end

  // Capture mask word
  logic [31:0] mask_word_q;

  always_ff @(posedge stage1_clk) begin
    if (loaded_q) begin
      mask_word_q <= mask_read_data;
    end
  end

  // Stage lower word and pair the magnitudes
  // With the upper word captured, the low halves of both words give bins k and k + 256 of
  // an even k. The high halves move into the staging register for the odd k that follows.
  logic [31:0] staging_q;
  logic [15:0] magnitude_low_q;
  logic [15:0] magnitude_high_q;
  logic magnitude_valid_q;

  always_ff @(posedge stage1_clk) begin
    if (captured_q && !captured_upper_q) begin
      staging_q <= mask_word_q;
    end else if (captured_q && captured_upper_q) begin
      staging_q <= {mask_word_q[31:16], staging_q[31:16]};
    end
  end

  always_ff @(posedge clk) begin
    magnitude_low_q <= staging_q[15:0];
    magnitude_high_q <= pair_high_q ? staging_q[31:16] : mask_word_q[15:0];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      magnitude_valid_q <= 1'b0;
    end else begin
      magnitude_valid_q <= (captured_q & captured_upper_q) | pair_high_q;
    end
  end

  // Leap each LFSR twelve steps
  // Step n shifts in s[31 - n] ^ s[28 - n] of the old state, for n = 1 to 12.
  function automatic logic [30:0] leap(input logic [30:0] state);
    logic [11:0] feedback;
    for (int n = 1; n <= 12; n++) begin
      feedback[12 - n] = state[31 - n] ^ state[28 - n];
    end
    return {state[18:0], feedback};
  endfunction

  function automatic logic [30:0] seed(input int index);
    return 31'(32'(index + 1) * 32'h9E37_79B1);
  endfunction

  // Step LFSRs once per stage-1 butterfly
  logic [15:0][30:0] lfsr_q;
  logic [15:0][30:0] lfsr_next;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (reset || restart) begin
        lfsr_next[j] = seed(j);
      end else if (captured_q) begin
        lfsr_next[j] = leap(lfsr_q[j]);
      end else begin
        lfsr_next[j] = lfsr_q[j];
      end
    end
  end

  always_ff @(posedge stage1_clk) begin
    lfsr_q <= lfsr_next;
  end

  // Sum four uniforms per component
  logic signed [13:0] gauss_q [4];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      gauss_q[c] <= 14'(lfsr_q[4*c][11:0]) + 14'(lfsr_q[4*c+1][11:0]) + 14'(lfsr_q[4*c+2][11:0]) + 14'(lfsr_q[4*c+3][11:0]) - 14'd8190;
    end
  end

  // Scale by magnitude in four parts
  // Components 0 and 1 take bin k's magnitude, 2 and 3 bin k + 256's. With g = 128 g_high + g_low
  // and m = 256 m_high + m_low, index 0 to 3 is low-low, low-high, high-low and high-high.
  logic [15:0] magnitude [4];
  logic signed [15:0] scaled_q [4][4];
  logic product_valid_q;

  assign magnitude[0] = magnitude_low_q;
  assign magnitude[1] = magnitude_low_q;
  assign magnitude[2] = magnitude_high_q;
  assign magnitude[3] = magnitude_high_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      scaled_q[c][0] <= 16'(gauss_q[c][6:0]) * 16'(magnitude[c][7:0]);
      scaled_q[c][1] <= 16'(gauss_q[c][6:0]) * 16'(magnitude[c][15:8]);
      scaled_q[c][2] <= 16'(signed'(gauss_q[c][13:7])) * 16'(signed'({1'b0, magnitude[c][7:0]}));
      scaled_q[c][3] <= 16'(signed'(gauss_q[c][13:7])) * 16'(signed'({1'b0, magnitude[c][15:8]}));
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= magnitude_valid_q;
    end
  end

  // Add parts and drop the fraction
  // Outputs are zero outside stage 1, because the butterfly ORs its sources.
  logic signed [31:0] bin_value [4];
  logic [WIDTH-1:0] bin_field [4];

  for (genvar c = 0; c < 4; c++) begin : gen_bin
    assign bin_value[c] = (32'(signed'({1'b0, scaled_q[c][0]})) + (32'(signed'({1'b0, scaled_q[c][1]})) <<< 8) + (32'(scaled_q[c][2]) <<< 7) + (32'(scaled_q[c][3]) <<< 15)) >>> SHIFT;
    assign bin_field[c] = bin_value[c][WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (clear || !product_valid_q) begin
      noise_u <= '0;
      noise_v <= '0;
    end else begin
      noise_u <= {bin_field[1], bin_field[0]};
      noise_v <= {bin_field[3], bin_field[2]};
    end
  end

  // Check the stage-1 group on the ungated clock
  // A closed gate must hold every register of the group, and an open one needs a reason.
  always @(posedge clk) begin
    if (!reset) begin
      stage1_held: assert (stage1_clock_enable === 1'b1 || test_enable === 1'b1 || (lfsr_next === lfsr_q && (clear ? 8'd0 : mask_count_q + 8'(stage1_window)) === mask_count_q && (!loaded_q || mask_read_data === mask_word_q) && !captured_q));
      stage1_needed: assert (stage1_clock_enable !== 1'b1 || clear || restart || stage1_window || loaded_q || captured_q);
    end
  end

endmodule

// Elche-PNI top

module elche_pni
  import pni_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   sync,
  input  logic                   iq_in_valid,
  input  logic [15:0]            iq_in_i,
  input  logic [15:0]            iq_in_q,
  output logic                   iq_out_valid,
  output logic [15:0]            iq_out_i,
  output logic [15:0]            iq_out_q,
  input  logic                   ring_in_valid,
  input  logic [47:0]            ring_in_data,
  output logic                   ring_in_ready,
  output logic                   ring_out_valid,
  output logic [47:0]            ring_out_data,
  input  logic                   ring_out_ready,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic reset_async_n;
  logic reset;
  logic ring_reset_async_n;
  logic ring_reset;

  pni_reset_sync u_reset_sync (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .reset_async_n (reset_async_n),
    .reset         (reset)
  );

  pni_reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .reset_in_n    (ring_rst_n),
    .reset_async_n (ring_reset_async_n),
    .reset         (ring_reset)
  );

  // Ring node
  logic request;
  logic request_write;
  logic [9:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic alive;
  logic response_error;
  logic [31:0] response_data;

  pni_ring_node u_ring_node (
    .clk             (ring_clk),
    .reset           (ring_reset),
    .reset_async_n   (ring_reset_async_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_ready   (ring_in_ready),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_ready  (ring_out_ready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .alive           (alive),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // Registers
  logic enable;
  logic [31:0] freq;
  logic [31:0] phase_start;
  logic [24:0] step;
  logic [31:0] matrix_i;
  logic [31:0] matrix_q;
  logic [31:0] dc;
  logic running;
  logic busy;
  logic underflow;
  logic [15:0] block_cycles_max;
  logic stage1_window;
  logic table_access;
  table_select_t table_select;
  logic table_write;
  logic [7:0] table_address;
  logic [31:0] table_write_data;
  logic [31:0] mask_read_data;
  logic [31:0] twiddle_read_data;
  logic [31:0] sine_read_data_a;
  logic [31:0] sine_read_data_b;

  pni_regs u_regs (
    .clk               (clk),
    .reset             (reset),
    .reset_async_n     (reset_async_n),
    .test_enable       (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .alive             (alive),
    .response_error    (response_error),
    .response_data     (response_data),
    .enable            (enable),
    .freq              (freq),
    .phase_start       (phase_start),
    .step              (step),
    .matrix_i          (matrix_i),
    .matrix_q          (matrix_q),
    .dc                (dc),
    .running           (running),
    .busy              (busy),
    .underflow         (underflow),
    .block_cycles_max  (block_cycles_max),
    .stage1_window     (stage1_window),
    .table_access      (table_access),
    .table_select      (table_select),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .mask_read_data    (mask_read_data),
    .twiddle_read_data (twiddle_read_data),
    .sine_read_data    (sine_read_data_a)
  );

  // Input register at the west edge
  // Each slot also takes the ENABLE that applies to it.
  logic sample_valid;
  logic sample_sync;
  logic sample_enable;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_sync <= 1'b0;
      sample_enable <= 1'b0;
    end else begin
      sample_valid <= iq_in_valid;
      sample_sync <= sync;
      sample_enable <= enable;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= iq_in_i;
    sample_q <= iq_in_q;
  end

  // Farrow interpolator and phase buffer
  logic block_request;
  logic block_done;
  logic phase_write;
  logic [6:0] phase_write_address;
  logic [63:0] phase_write_data;
  logic farrow_read;
  logic [6:0] farrow_read_address;
  logic [63:0] phase_read_data;
  logic sync_applies;
  logic signed [15:0] phase_noise;

  pni_farrow u_farrow (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .enable             (enable),
    .sample_valid       (sample_valid),
    .sample_enable      (sample_enable),
    .sync_applies       (sync_applies),
    .step               (step),
    .block_done         (block_done),
    .phase_write        (phase_write),
    .phase_read         (farrow_read),
    .phase_read_address (farrow_read_address),
    .phase_read_data    (phase_read_data),
    .block_request      (block_request),
    .underflow          (underflow),
    .running            (running),
    .phase_noise        (phase_noise)
  );

  // Phase buffer port
  // The overlap-add write takes the port. The Farrow holds a blocked read and repeats it.
  logic [6:0] phase_port_address;

  assign phase_port_address = phase_write ? phase_write_address : farrow_read_address;

  pni_sram_128x64 u_obuf_phase (
    .clk        (clk),
    .test_enable (scan_en),
    .read       (farrow_read),
    .write      (phase_write),
    .address    (phase_port_address),
    .write_data (phase_write_data),
    .read_data  (phase_read_data)
  );

  // Oscillator and sine tables
  logic nco_sine_read;
  logic [7:0] nco_sine_address_a;
  logic [7:0] nco_sine_address_b;
  logic signed [17:0] sine;
  logic signed [17:0] cosine;
  logic cs_valid;
  logic cs_enable;

  pni_nco u_nco (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .enable           (enable),
    .freq             (freq),
    .phase_start      (phase_start),
    .sample_valid     (sample_valid),
    .sample_sync      (sample_sync),
    .sample_enable    (sample_enable),
    .sync_applies     (sync_applies),
    .phase_noise      (phase_noise),
    .sine_read        (nco_sine_read),
    .sine_address_a   (nco_sine_address_a),
    .sine_address_b   (nco_sine_address_b),
    .sine_read_data_a (sine_read_data_a),
    .sine_read_data_b (sine_read_data_b),
    .sine             (sine),
    .cosine           (cosine),
    .slot_valid       (cs_valid),
    .slot_enable      (cs_enable)
  );

  // Sine table ports
  // A ring access comes only while ENABLE is clear, after the last lookup, and takes both
  // copies. A ring read uses copy A alone.
  logic sine_table_access;
  logic sine_a_port_read;
  logic sine_b_port_read;
  logic sine_port_write;
  logic [7:0] sine_a_port_address;
  logic [7:0] sine_b_port_address;

  assign sine_table_access = table_access & (table_select == TABLE_SINE);
  assign sine_a_port_read = sine_table_access ? ~table_write : nco_sine_read;
  assign sine_b_port_read = ~sine_table_access & nco_sine_read;
  assign sine_port_write = sine_table_access & table_write;
  assign sine_a_port_address = sine_table_access ? table_address : nco_sine_address_a;
  assign sine_b_port_address = sine_table_access ? table_address : nco_sine_address_b;

  pni_sram_256x32 u_sine_a (
    .clk        (clk),
    .test_enable (scan_en),
    .read       (sine_a_port_read),
    .write      (sine_port_write),
    .address    (sine_a_port_address),
    .write_data (table_write_data),
    .read_data  (sine_read_data_a)
  );

  pni_sram_256x32 u_sine_b (
    .clk        (clk),
    .test_enable (scan_en),
    .read       (sine_b_port_read),
    .write      (sine_port_write),
    .address    (sine_b_port_address),
    .write_data (table_write_data),
    .read_data  (sine_read_data_b)
  );

  // Rotator
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic rotated_valid;
  logic rotated_enable;

  pni_rotator u_rotator (
    .clk            (clk),
    .reset          (reset),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sine           (sine),
    .cosine         (cosine),
    .slot_valid     (cs_valid),
    .slot_enable    (cs_enable),
    .rotated_i      (rotated_i),
    .rotated_q      (rotated_q),
    .rotated_valid  (rotated_valid),
    .rotated_enable (rotated_enable)
  );

  // Matrix, DC offset and output register
  logic out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;

  pni_iq_corr u_iq_corr (
    .clk            (clk),
    .reset          (reset),
    .rotated_i      (rotated_i),
    .rotated_q      (rotated_q),
    .rotated_valid  (rotated_valid),
    .rotated_enable (rotated_enable),
    .matrix_i       (matrix_i),
    .matrix_q       (matrix_q),
    .dc             (dc),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q)
  );

  // Force the output low at once in a core reset
  assign iq_out_valid = out_valid & reset_async_n;
  assign iq_out_i = out_i & {16{iq_out_valid}};
  assign iq_out_q = out_q & {16{iq_out_valid}};

  // Transform clock gates
  // One gate for each unit, all on the same enable, so that each gate sits among its own
  // registers and the tree below it stays local.
  logic xform_clock_enable;
  logic xform_clk_control;
  logic xform_clk_noise;
  logic xform_clk_buffer_a;
  logic xform_clk_buffer_b;
  logic xform_clk_butterfly;
  logic xform_clk_overlap;

  pni_clock_gate u_xform_gate_control (
    .clk         (clk),
    .enable      (xform_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (xform_clk_control)
  );

  pni_clock_gate u_xform_gate_noise (
    .clk         (clk),
    .enable      (xform_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (xform_clk_noise)
  );

  pni_clock_gate u_xform_gate_buffer_a (
    .clk         (clk),
    .enable      (xform_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (xform_clk_buffer_a)
  );

  pni_clock_gate u_xform_gate_buffer_b (
    .clk         (clk),
    .enable      (xform_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (xform_clk_buffer_b)
  );

  pni_clock_gate u_xform_gate_butterfly (
    .clk         (clk),
    .enable      (xform_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (xform_clk_butterfly)
  );

  pni_clock_gate u_xform_gate_overlap (
    .clk         (clk),
    .enable      (xform_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (xform_clk_overlap)
  );

  // Transform sequencer
  logic xform_restart;
  logic xform_phase_done;
  logic xbuf_a_read;
  logic xbuf_b_read;
  logic [8:0] xbuf_read_address_u;
  logic [8:0] xbuf_read_address_v;
  logic xbuf_a_write;
  logic xbuf_b_write;
  logic [8:0] xbuf_write_address_u;
  logic [8:0] xbuf_write_address_v;
  logic xform_twiddle_read;
  logic [7:0] xform_twiddle_address;
  logic xform_twiddle_fold;
  logic xform_unit_twiddle;
  logic xform_window_valid;

  pni_xform_ctrl u_xform_ctrl (
    .clk              (xform_clk_control),
    .reset            (reset),
    .enable           (enable),
    .block_request    (block_request),
    .phase_done       (xform_phase_done),
    .clock_enable     (xform_clock_enable),
    .restart          (xform_restart),
    .stage1_window    (stage1_window),
    .busy             (busy),
    .block_done       (block_done),
    .block_cycles_max (block_cycles_max),
    .buffer_a_read    (xbuf_a_read),
    .buffer_b_read    (xbuf_b_read),
    .read_address_u   (xbuf_read_address_u),
    .read_address_v   (xbuf_read_address_v),
    .buffer_a_write   (xbuf_a_write),
    .buffer_b_write   (xbuf_b_write),
    .write_address_u  (xbuf_write_address_u),
    .write_address_v  (xbuf_write_address_v),
    .twiddle_read     (xform_twiddle_read),
    .twiddle_address  (xform_twiddle_address),
    .twiddle_fold     (xform_twiddle_fold),
    .unit_twiddle     (xform_unit_twiddle),
    .window_valid     (xform_window_valid)
  );

  // Mask table port
  // A ring access takes the port. The noise unit reads it only inside the stage-1 window,
  // where pni_regs starts no mask access.
  logic mask_table_access;
  logic noise_mask_read;
  logic [7:0] noise_mask_address;
  logic mask_port_read;
  logic mask_port_write;
  logic [7:0] mask_port_address;

  assign mask_table_access = table_access & (table_select == pni_pkg::TABLE_MASK);
  assign mask_port_read = mask_table_access ? ~table_write : noise_mask_read;
  assign mask_port_write = mask_table_access & table_write;
  assign mask_port_address = mask_table_access ? table_address : noise_mask_address;

  pni_sram_256x32 u_mask (
    .clk        (clk),
    .test_enable (scan_en),
    .read       (mask_port_read),
    .write      (mask_port_write),
    .address    (mask_port_address),
    .write_data (table_write_data),
    .read_data  (mask_read_data)
  );

  // Twiddle table port
  // Ring accesses come only while enable is clear and the transform is idle.
  logic twiddle_table_access;
  logic twiddle_port_read;
  logic twiddle_port_write;
  logic [7:0] twiddle_port_address;

  assign twiddle_table_access = table_access & (table_select == pni_pkg::TABLE_TWIDDLE);
  assign twiddle_port_read = twiddle_table_access ? ~table_write : xform_twiddle_read;
  assign twiddle_port_write = twiddle_table_access & table_write;
  assign twiddle_port_address = twiddle_table_access ? table_address : xform_twiddle_address;

  pni_sram_256x32 u_twiddle (
    .clk        (clk),
    .test_enable (scan_en),
    .read       (twiddle_port_read),
    .write      (twiddle_port_write),
    .address    (twiddle_port_address),
    .write_data (table_write_data),
    .read_data  (twiddle_read_data)
  );

  // Noise unit
  logic [2*pni_pkg::XFORM_WIDTH-1:0] noise_u;
  logic [2*pni_pkg::XFORM_WIDTH-1:0] noise_v;

  pni_noise u_noise (
    .clk            (xform_clk_noise),
    .free_clk       (clk),
    .unit_clock_enable (xform_clock_enable),
    .reset          (reset),
    .test_enable    (scan_en),
    .enable         (enable),
    .restart        (xform_restart),
    .stage1_window  (stage1_window),
    .mask_read      (noise_mask_read),
    .mask_address   (noise_mask_address),
    .mask_read_data (mask_read_data),
    .noise_u        (noise_u),
    .noise_v        (noise_v)
  );

  // Transform buffers
  logic [2*pni_pkg::XFORM_WIDTH-1:0] butterfly_u;
  logic [2*pni_pkg::XFORM_WIDTH-1:0] butterfly_v;
  logic [2*pni_pkg::XFORM_WIDTH-1:0] xbuf_a_u;
  logic [2*pni_pkg::XFORM_WIDTH-1:0] xbuf_a_v;
  logic [2*pni_pkg::XFORM_WIDTH-1:0] xbuf_b_u;
  logic [2*pni_pkg::XFORM_WIDTH-1:0] xbuf_b_v;

  pni_xbuf u_xbuf_a (
    .clk             (xform_clk_buffer_a),
    .reset           (reset),
    .test_enable     (scan_en),
    .read            (xbuf_a_read),
    .read_address_u  (xbuf_read_address_u),
    .read_address_v  (xbuf_read_address_v),
    .write           (xbuf_a_write),
    .write_address_u (xbuf_write_address_u),
    .write_address_v (xbuf_write_address_v),
    .write_data_u    (butterfly_u),
    .write_data_v    (butterfly_v),
    .read_data_u     (xbuf_a_u),
    .read_data_v     (xbuf_a_v)
  );

  pni_xbuf u_xbuf_b (
    .clk             (xform_clk_buffer_b),
    .reset           (reset),
    .test_enable     (scan_en),
    .read            (xbuf_b_read),
    .read_address_u  (xbuf_read_address_u),
    .read_address_v  (xbuf_read_address_v),
    .write           (xbuf_b_write),
    .write_address_u (xbuf_write_address_u),
    .write_address_v (xbuf_write_address_v),
    .write_data_u    (butterfly_u),
    .write_data_v    (butterfly_v),
    .read_data_u     (xbuf_b_u),
    .read_data_v     (xbuf_b_v)
  );

  // Butterfly
  logic signed [16:0] window_cosine;

  pni_butterfly u_butterfly (
    .clk               (xform_clk_butterfly),
    .buffer_a_u        (xbuf_a_u),
    .buffer_a_v        (xbuf_a_v),
    .buffer_b_u        (xbuf_b_u),
    .buffer_b_v        (xbuf_b_v),
    .noise_u           (noise_u),
    .noise_v           (noise_v),
    .unit_twiddle      (xform_unit_twiddle),
    .twiddle_read_data (twiddle_read_data),
    .twiddle_fold      (xform_twiddle_fold),
    .window_cosine     (window_cosine),
    .result_u          (butterfly_u),
    .result_v          (butterfly_v)
  );

  // Window and overlap-add
  logic tail_read;
  logic tail_write;
  logic [6:0] tail_address;
  logic [63:0] tail_write_data;
  logic [63:0] tail_read_data;

  pni_ola u_ola (
    .clk                 (xform_clk_overlap),
    .free_clk            (clk),
    .unit_clock_enable   (xform_clock_enable),
    .reset               (reset),
    .test_enable         (scan_en),
    .enable              (enable),
    .restart             (xform_restart),
    .window_valid        (xform_window_valid),
    .window_cosine       (window_cosine),
    .sample_early        (butterfly_u[pni_pkg::XFORM_WIDTH-1:0]),
    .sample_late         (butterfly_v[pni_pkg::XFORM_WIDTH-1:0]),
    .tail_read           (tail_read),
    .tail_write          (tail_write),
    .tail_address        (tail_address),
    .tail_write_data     (tail_write_data),
    .tail_read_data      (tail_read_data),
    .phase_write         (phase_write),
    .phase_write_address (phase_write_address),
    .phase_write_data    (phase_write_data),
    .phase_done          (xform_phase_done)
  );

  pni_sram_128x64 u_obuf_tail (
    .clk        (xform_clk_overlap),
    .test_enable (scan_en),
    .read       (tail_read),
    .write      (tail_write),
    .address    (tail_address),
    .write_data (tail_write_data),
    .read_data  (tail_read_data)
  );

endmodule

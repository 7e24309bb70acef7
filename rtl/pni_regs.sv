// Register file and core side of the ring crossing

module pni_regs
  import pni_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_async_n,
  input  logic          test_enable,
  input  logic          request,
  input  logic          request_write,
  input  logic [9:0]    request_address,
  input  logic [31:0]   request_data,
  output logic          acknowledge,
  output logic          alive,
  output logic          response_error,
  output logic [31:0]   response_data,
  output logic          enable,
  output logic [31:0]   freq,
  output logic [31:0]   phase_start,
  output logic [24:0]   step,
  output logic [31:0]   matrix_i,
  output logic [31:0]   matrix_q,
  output logic [31:0]   dc,
  input  logic          running,
  input  logic          busy,
  input  logic          underflow,
  input  logic [15:0]   block_cycles_max,
  input  logic          stage1_window,
  output logic          table_access,
  output table_select_t table_select,
  output logic          table_write,
  output logic [7:0]    table_address,
  output logic [31:0]   table_write_data,
  input  logic [31:0]   mask_read_data,
  input  logic [31:0]   twiddle_read_data,
  input  logic [31:0]   sine_read_data
);

  typedef enum logic [1:0] {
    WAIT_REQ_LOW = 2'd0,
    IDLE = 2'd1,
    ACCESS = 2'd2,
    ACK = 2'd3
  } core_state_t;

  typedef enum logic [1:0] {
    TABLE_NONE = 2'd0,
    TABLE_LOADED = 2'd1,
    TABLE_ACTED = 2'd2
  } table_phase_t;

  // Ring request into the core domain
  logic request_sync;

  pni_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Access group clock
  // The gate opens in every cycle that moves the handshake. That includes the drop of a
  // deferred mask access when the synchronized request falls, since a missed drop would
  // perform the access later with the old address and data.
  logic access_clock_enable;
  logic access_clk;
  logic leave_wait;
  logic capture;
  logic drop;
  logic advance;
  logic table_start;
  logic finish;
  logic release_acknowledge;

  assign access_clock_enable = reset | leave_wait | capture | drop | advance | table_start | finish | release_acknowledge | table_access;

  pni_clock_gate u_access_clock_gate (
    .clk         (clk),
    .enable      (access_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  // Captured request
  logic captured_write_q;
  logic [9:0] captured_address_q;
  logic [31:0] captured_data_q;

  always_ff @(posedge access_clk) begin
    if (capture) begin
      captured_write_q <= request_write;
      captured_address_q <= request_address;
      captured_data_q <= request_data;
    end
  end

  // Decode the captured address
  logic is_register;
  logic register_exists;
  logic register_read_only;
  logic [1:0] table_number;

  assign table_number = captured_address_q[9:8];
  assign is_register = table_number == 2'd3;
  assign register_exists = captured_address_q <= ADDR_BLOCK_CYCLES_MAX;
  assign register_read_only = captured_address_q >= ADDR_UNDERFLOW_COUNT;

  // Register read values
  logic underflow_q;
  logic [31:0] underflow_count_q;
  logic [31:0] register_value;

  always_comb begin
    case (captured_address_q)
      ADDR_CTRL: register_value = {31'd0, enable};
      ADDR_STATUS: register_value = {29'd0, busy, running, underflow_q};
      ADDR_FREQ: register_value = freq;
      ADDR_PHASE_START: register_value = phase_start;
      ADDR_STEP: register_value = {7'd0, step};
      ADDR_MATRIX_I: register_value = matrix_i;
      ADDR_MATRIX_Q: register_value = matrix_q;
      ADDR_DC: register_value = dc;
      ADDR_UNDERFLOW_COUNT: register_value = underflow_count_q;
      ADDR_BLOCK_CYCLES_MAX: register_value = {16'd0, block_cycles_max};
      default: register_value = 32'd0;
    endcase
  end

  // Table read value, captured two edges after the port is loaded
  logic [31:0] table_value;

  always_comb begin
    case (table_select)
      TABLE_MASK: table_value = mask_read_data;
      TABLE_TWIDDLE: table_value = twiddle_read_data;
      default: table_value = sine_read_data;
    endcase
  end

  // Access decision
  core_state_t state_q;
  core_state_t state_next;
  table_phase_t phase_q;
  table_phase_t phase_next;
  logic acknowledge_q;
  logic acknowledge_next;
  logic alive_q;
  logic finish_error;
  logic [31:0] finish_data;
  logic register_write;

  always_comb begin
    state_next = state_q;
    phase_next = phase_q;
    acknowledge_next = acknowledge_q;
    leave_wait = 1'b0;
    capture = 1'b0;
    drop = 1'b0;
    advance = 1'b0;
    release_acknowledge = 1'b0;
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = 32'd0;
    table_start = 1'b0;
    register_write = 1'b0;
    case (state_q)
      WAIT_REQ_LOW: begin
        if (!request_sync) begin
          leave_wait = 1'b1;
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_sync) begin
          capture = 1'b1;
          phase_next = TABLE_NONE;
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (!request_sync) begin
          drop = 1'b1;
          phase_next = TABLE_NONE;
          state_next = IDLE;
        end else if (phase_q == TABLE_LOADED) begin
          advance = 1'b1;
          phase_next = TABLE_ACTED;
        end else if (phase_q == TABLE_ACTED) begin
          finish = 1'b1;
          finish_data = captured_write_q ? captured_data_q : table_value;
        end else if (is_register) begin
          finish = 1'b1;
          if (!register_exists) begin
            finish_error = 1'b1;
          end else if (!captured_write_q) begin
            finish_data = register_value;
          end else if (register_read_only) begin
            finish_error = 1'b1;
          end else begin
            register_write = 1'b1;
            finish_data = captured_data_q;
          end
        end else if (table_number == 2'd0) begin
          if (!stage1_window) begin
            table_start = 1'b1;
            phase_next = TABLE_LOADED;
          end
        end else if (enable) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else begin
          table_start = 1'b1;
          phase_next = TABLE_LOADED;
        end
        if (finish) begin
          acknowledge_next = 1'b1;
          phase_next = TABLE_NONE;
          state_next = ACK;
        end
      end
      ACK: begin
        if (!request_sync) begin
          release_acknowledge = 1'b1;
          acknowledge_next = 1'b0;
          state_next = IDLE;
        end
      end
      default: begin
        state_next = WAIT_REQ_LOW;
      end
    endcase
  end

  always_ff @(posedge access_clk) begin
    if (reset) begin
      state_q <= WAIT_REQ_LOW;
      phase_q <= TABLE_NONE;
      acknowledge_q <= 1'b0;
    end else begin
      state_q <= state_next;
      phase_q <= phase_next;
      acknowledge_q <= acknowledge_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alive_q <= 1'b0;
    end else begin
      alive_q <= 1'b1;
    end
  end

  // Crossing outputs, forced low at once by the core reset
  assign acknowledge = acknowledge_q & reset_async_n;
  assign alive = alive_q & reset_async_n;

  // Response word
  // Neither reset clears it, and it changes only when an access ends.
  always_ff @(posedge access_clk) begin
    if (finish) begin
      response_error <= finish_error;
      response_data <= finish_data;
    end
  end

  // Table port
  always_ff @(posedge access_clk) begin
    if (reset) begin
      table_access <= 1'b0;
    end else begin
      table_access <= table_start;
    end
  end

  always_ff @(posedge access_clk) begin
    if (table_start) begin
      table_select <= table_select_t'(table_number);
      table_write <= captured_write_q;
      table_address <= captured_address_q[7:0];
      table_write_data <= captured_data_q;
    end
  end

  // Control group clock
  // Coefficient writes, STATUS clears and underflows are the only changes outside reset.
  logic [7:0] write_select;
  logic coefficient_write;
  logic status_clear;
  logic control_clock_enable;
  logic control_clk;

  assign write_select = register_write ? captured_address_q[7:0] : 8'hFF;
  assign status_clear = write_select == ADDR_STATUS[7:0];
  assign control_clock_enable = reset | coefficient_write | status_clear | underflow;

  pni_clock_gate u_control_clock_gate (
    .clk         (clk),
    .enable      (control_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // Next control values
  logic enable_next;
  logic [31:0] freq_next;
  logic [31:0] phase_start_next;
  logic [24:0] step_next;
  logic [31:0] matrix_i_next;
  logic [31:0] matrix_q_next;
  logic [31:0] dc_next;

  always_comb begin
    enable_next = enable;
    freq_next = freq;
    phase_start_next = phase_start;
    step_next = step;
    matrix_i_next = matrix_i;
    matrix_q_next = matrix_q;
    dc_next = dc;
    coefficient_write = 1'b0;
    case (write_select)
      ADDR_CTRL[7:0]: begin
        coefficient_write = 1'b1;
        enable_next = captured_data_q[0];
      end
      ADDR_FREQ[7:0]: begin
        coefficient_write = 1'b1;
        freq_next = captured_data_q;
      end
      ADDR_PHASE_START[7:0]: begin
        coefficient_write = 1'b1;
        phase_start_next = captured_data_q;
      end
      ADDR_STEP[7:0]: begin
        coefficient_write = 1'b1;
        step_next = captured_data_q[24:0];
      end
      ADDR_MATRIX_I[7:0]: begin
        coefficient_write = 1'b1;
        matrix_i_next = captured_data_q;
      end
      ADDR_MATRIX_Q[7:0]: begin
        coefficient_write = 1'b1;
        matrix_q_next = captured_data_q;
      end
      ADDR_DC[7:0]: begin
        coefficient_write = 1'b1;
        dc_next = captured_data_q;
      end
      default: begin
      end
    endcase
    if (reset) begin
      enable_next = 1'b0;
      freq_next = 32'd0;
      phase_start_next = 32'd0;
      step_next = STEP_RESET;
      matrix_i_next = MATRIX_I_RESET;
      matrix_q_next = MATRIX_Q_RESET;
      dc_next = 32'd0;
    end
  end

  // Control registers
  always_ff @(posedge control_clk) begin
    enable <= enable_next;
    freq <= freq_next;
    phase_start <= phase_start_next;
    step <= step_next;
    matrix_i <= matrix_i_next;
    matrix_q <= matrix_q_next;
    dc <= dc_next;
  end

  // Next underflow status
  // A STATUS write wins over the count from the sample taken just before it.
  logic underflow_next;
  logic [31:0] underflow_count_next;

  always_comb begin
    underflow_next = underflow_q;
    underflow_count_next = underflow_count_q;
    if (reset || status_clear) begin
      underflow_next = 1'b0;
      underflow_count_next = 32'd0;
    end else if (underflow) begin
      underflow_next = 1'b1;
      if (underflow_count_q != 32'hFFFF_FFFF) begin
        underflow_count_next = underflow_count_q + 32'd1;
      end
    end
  end

  // Underflow status
  always_ff @(posedge control_clk) begin
    underflow_q <= underflow_next;
    underflow_count_q <= underflow_count_next;
  end

  // Check the gated groups on the ungated clock
  // A closed gate must hold every register of its group, and an open one needs a reason.
  always @(posedge clk) begin
    if (!reset) begin
      access_held: assert (access_clock_enable === 1'b1 || test_enable === 1'b1 || (state_next === state_q && phase_next === phase_q && acknowledge_next === acknowledge_q && table_start === table_access && (!capture || {request_write, request_address, request_data} === {captured_write_q, captured_address_q, captured_data_q}) && (!finish || {finish_error, finish_data} === {response_error, response_data}) && (!table_start || {table_number, captured_write_q, captured_address_q[7:0], captured_data_q} === {table_select, table_write, table_address, table_write_data})));
      access_needed: assert (access_clock_enable !== 1'b1 || leave_wait || capture || drop || advance || table_start || finish || release_acknowledge || table_access);
      control_held: assert (control_clock_enable === 1'b1 || test_enable === 1'b1 || ({enable_next, freq_next, phase_start_next, step_next, matrix_i_next, matrix_q_next, dc_next, underflow_next, underflow_count_next} === {enable, freq, phase_start, step, matrix_i, matrix_q, dc, underflow_q, underflow_count_q}));
      control_needed: assert (control_clock_enable !== 1'b1 || coefficient_write || status_clear || underflow);
    end
  end

endmodule

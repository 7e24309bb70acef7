// Transform buffer

module pni_xbuf
  import pni_pkg::*;
#(
  parameter int WIDTH = XFORM_WIDTH
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 read,
  input  logic [8:0]           read_address_u,
  input  logic [8:0]           read_address_v,
  input  logic                 write,
  input  logic [8:0]           write_address_u,
  input  logic [8:0]           write_address_v,
  input  logic [2*WIDTH-1:0]   write_data_u,
  input  logic [2*WIDTH-1:0]   write_data_v,
  output logic [2*WIDTH-1:0]   read_data_u,
  output logic [2*WIDTH-1:0]   read_data_v
);

  // Find banks
  // Word i lives in bank {i[8], parity(i)} at row i[7:1].
  logic [1:0] read_bank_u;
  logic [1:0] read_bank_v;
  logic [1:0] write_bank_u;
  logic [1:0] write_bank_v;

  assign read_bank_u = {read_address_u[8], ^read_address_u};
  assign read_bank_v = {read_address_v[8], ^read_address_v};
  assign write_bank_u = {write_address_u[8], ^write_address_u};
  assign write_bank_v = {write_address_v[8], ^write_address_v};

  // Decode requests to banks
  logic [3:0] read_u_hit;
  logic [3:0] read_v_hit;
  logic [3:0] write_u_hit;
  logic [3:0] write_v_hit;

  for (genvar b = 0; b < 4; b++) begin : gen_decode
    assign read_u_hit[b] = read && (read_bank_u == 2'(b));
    assign read_v_hit[b] = read && (read_bank_v == 2'(b));
    assign write_u_hit[b] = write && (write_bank_u == 2'(b));
    assign write_v_hit[b] = write && (write_bank_v == 2'(b));
  end

  // Register bank ports
  logic [3:0] port_read_u_q;
  logic [3:0] port_read_v_q;
  logic [3:0] port_write_q;
  logic [3:0] port_select_v_q;
  logic [6:0] port_address_q [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      port_read_u_q <= '0;
      port_read_v_q <= '0;
      port_write_q <= '0;
    end else begin
      port_read_u_q <= read_u_hit;
      port_read_v_q <= read_v_hit;
      port_write_q <= write_u_hit | write_v_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_u_hit[b]) begin
        port_address_q[b] <= read_address_u[7:1];
      end else if (read_v_hit[b]) begin
        port_address_q[b] <= read_address_v[7:1];
      end else if (write_u_hit[b]) begin
        port_address_q[b] <= write_address_u[7:1];
      end else if (write_v_hit[b]) begin
        port_address_q[b] <= write_address_v[7:1];
      end
      port_select_v_q[b] <= write_v_hit[b];
    end
  end

  // Let a write mask a read
  // The two never meet in operation, only from a random start before reset has acted.
  logic [3:0] bank_read;

  assign bank_read = (port_read_u_q | port_read_v_q) & ~port_write_q;

  // Steer write data
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_read_data [4];

  for (genvar b = 0; b < 4; b++) begin : gen_write_data
    assign bank_write_data[b] = 64'(port_select_v_q[b] ? write_data_v : write_data_u);
  end

  // Banks
  pni_sram_128x64 bank0 (
    .clk        (clk),
    .test_enable (test_enable),
    .read       (bank_read[0]),
    .write      (port_write_q[0]),
    .address    (port_address_q[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  pni_sram_128x64 bank1 (
    .clk        (clk),
    .test_enable (test_enable),
    .read       (bank_read[1]),
    .write      (port_write_q[1]),
    .address    (port_address_q[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  pni_sram_128x64 bank2 (
    .clk        (clk),
    .test_enable (test_enable),
    .read       (bank_read[2]),
    .write      (port_write_q[2]),
    .address    (port_address_q[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  pni_sram_128x64 bank3 (
    .clk        (clk),
    .test_enable (test_enable),
    .read       (bank_read[3]),
    .write      (port_write_q[3]),
    .address    (port_address_q[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // Track which bank holds each operand
  logic [3:0] select_u_q;
  logic [3:0] select_v_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_u_q <= '0;
      select_v_q <= '0;
    end else begin
      select_u_q <= port_read_u_q;
      select_v_q <= port_read_v_q;
    end
  end

  // Capture read data
  // The one-hot select gives zero when nothing was read, which the butterfly relies on.
  logic [2*WIDTH-1:0] masked_u [4];
  logic [2*WIDTH-1:0] masked_v [4];
  logic [2*WIDTH-1:0] selected_u;
  logic [2*WIDTH-1:0] selected_v;

  for (genvar b = 0; b < 4; b++) begin : gen_read_select
    assign masked_u[b] = {(2 * WIDTH){select_u_q[b]}} & bank_read_data[b][2*WIDTH-1:0];
    assign masked_v[b] = {(2 * WIDTH){select_v_q[b]}} & bank_read_data[b][2*WIDTH-1:0];
  end

  assign selected_u = masked_u[0] | masked_u[1] | masked_u[2] | masked_u[3];
  assign selected_v = masked_v[0] | masked_v[1] | masked_v[2] | masked_v[3];

  always_ff @(posedge clk) begin
    read_data_u <= selected_u;
    read_data_v <= selected_v;
  end

  // Check bank use
  always @(posedge clk) begin
    if (!reset) begin
      operands_apart: assert (!(read === 1'b1) || read_bank_u != read_bank_v);
      results_apart: assert (!(write === 1'b1) || write_bank_u != write_bank_v);
      read_or_write: assert (!(read === 1'b1 && write === 1'b1));
    end
  end

endmodule

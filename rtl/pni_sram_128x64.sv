// SRAM wrapper, 128 x 64

module pni_sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Stop the macro clock in idle cycles
  logic access;
  logic gated_clk;

  assign access = read | write;

  pni_clock_gate #(
    .DRIVE (8)
  ) u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Macro
  fakeram7_128x64 u_ram (
    .clk     (gated_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Check single port use and the gate
  always @(posedge clk) begin
    single_port: assert (!(read === 1'b1 && write === 1'b1));
    sram_gate_needed: assert (access !== 1'b1 || read === 1'b1 || write === 1'b1);
  end

endmodule

// SRAM access duty

module duty_sram #(
  parameter int ADDRESS_BITS = 7
) (
  input logic                    clk,
  input logic                    ce,
  input logic                    write_enable,
  input logic [ADDRESS_BITS-1:0] address,
  input logic                    macro_clk
);

  // Counts, whole run [0] and window [1]
  longint edges [2];
  longint accesses [2];
  longint reads [2];
  longint writes [2];
  longint repeats [2];
  longint macro_edges [2];
  longint off_reads [2];
  logic [ADDRESS_BITS-1:0] last_address;
  bit last_valid = 1'b0;
  string row;

  initial begin
    row = duty_pkg::rtl_path($sformatf("%m"));
  end

  // Count accesses on the wrapper's clock
  // A repeat is a read of the word read last, with no write since.
  always @(posedge clk) begin
    int span;
    span = duty_pkg::in_window($time) ? 2 : 1;
    for (int w = 0; w < span; w++) begin
      edges[w]++;
      if (ce === 1'b1) begin
        accesses[w]++;
        if (write_enable === 1'b1) begin
          writes[w]++;
        end else begin
          reads[w]++;
          if (last_valid && address === last_address) begin
            repeats[w]++;
          end
          if (!duty_pkg::enabled) begin
            off_reads[w]++;
          end
        end
      end
    end
    if (ce === 1'b1) begin
      last_valid = (write_enable !== 1'b1);
      last_address = address;
      duty_pkg::sram_live[row] = accesses[0];
    end
  end

  // Count edges at the macro's own clock pin
  always @(posedge macro_clk) begin
    int span;
    span = duty_pkg::in_window($time) ? 2 : 1;
    for (int w = 0; w < span; w++) begin
      macro_edges[w]++;
    end
  end

  // Publish just before the report
  initial begin
    wait (duty_pkg::end_ps > 0);
    #(duty_pkg::end_ps - 2 - $time);
    duty_pkg::sram_rows[row] = 1;
    duty_pkg::put(row, "edges", edges[0], edges[1]);
    duty_pkg::put(row, "accesses", accesses[0], accesses[1]);
    duty_pkg::put(row, "reads", reads[0], reads[1]);
    duty_pkg::put(row, "writes", writes[0], writes[1]);
    duty_pkg::put(row, "repeats", repeats[0], repeats[1]);
    duty_pkg::put(row, "macro_edges", macro_edges[0], macro_edges[1]);
    duty_pkg::put(row, "off_reads", off_reads[0], off_reads[1]);
  end

endmodule

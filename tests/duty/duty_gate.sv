// Clock gate duty

module duty_gate (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  // Counts, whole run [0] and window [1]
  longint edges [2];
  longint opens [2];
  longint gated_edges [2];

  always @(posedge clk) begin
    int span;
    span = duty_pkg::in_window($time) ? 2 : 1;
    for (int w = 0; w < span; w++) begin
      edges[w]++;
      if (enable === 1'b1 || test_enable === 1'b1) begin
        opens[w]++;
      end
    end
  end

  always @(posedge gated_clk) begin
    int span;
    span = duty_pkg::in_window($time) ? 2 : 1;
    for (int w = 0; w < span; w++) begin
      gated_edges[w]++;
    end
  end

  // Name the row by the gate's RTL path
  string row;

  initial begin
    row = duty_pkg::rtl_path($sformatf("%m"));
  end

  // Publish just before the report
  initial begin
    wait (duty_pkg::end_ps > 0);
    #(duty_pkg::end_ps - 2 - $time);
    duty_pkg::gate_rows[row] = 1;
    duty_pkg::put(row, "edges", edges[0], edges[1]);
    duty_pkg::put(row, "opens", opens[0], opens[1]);
    duty_pkg::put(row, "gated_edges", gated_edges[0], gated_edges[1]);
  end

endmodule

// Register group duty

module duty_group #(
  parameter string NAME = "",
  parameter int WIDTH = 1,
  parameter bit LOADED = 1'b1
) (
  input logic             clk,
  input logic             load,
  input logic [WIDTH-1:0] value
);

  // Count edges, loads and changes, whole run [0] and window [1]
  longint edges [2];
  longint loads [2];
  longint changes [2];
  logic [WIDTH-1:0] last_value;
  bit seen = 1'b0;

  always @(posedge clk) begin
    int span;
    span = duty_pkg::in_window($time) ? 2 : 1;
    for (int w = 0; w < span; w++) begin
      edges[w]++;
      if (load === 1'b1) begin
        loads[w]++;
      end
      if (seen && value !== last_value) begin
        changes[w]++;
      end
    end
    last_value = value;
    seen = 1'b1;
  end

  // Name the row by the unit's RTL path and the group
  string row;

  initial begin
    row = {duty_pkg::parent(duty_pkg::rtl_path($sformatf("%m"))), ".", NAME};
  end

  // Publish just before the report
  initial begin
    wait (duty_pkg::end_ps > 0);
    #(duty_pkg::end_ps - 2 - $time);
    duty_pkg::group_rows[row] = 1;
    duty_pkg::group_bits[row] = WIDTH;
    duty_pkg::group_loaded[row] = LOADED;
    duty_pkg::put(row, "edges", edges[0], edges[1]);
    duty_pkg::put(row, "loads", loads[0], loads[1]);
    duty_pkg::put(row, "changes", changes[0], changes[1]);
  end

endmodule

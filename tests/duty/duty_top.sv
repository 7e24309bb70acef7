// Duty monitor window and report

module duty_top (
  input logic clk,
  input logic ring_clk,
  input logic enable,
  input logic xform_clock_enable,
  input logic block_done
);

  localparam int BLOCK_PERIOD = 2560;

  // Clock counts, whole run [0] and window [1]
  longint clk_cycles [2];
  longint ring_cycles [2];
  longint enable_cycles [2];
  longint xform_cycles [2];
  longint blocks [2];

  // Read the window start and the run's end
  // The end comes from the same timing file that the bench reads, so the report lands one
  // picosecond before the bench's own verdict.
  initial begin : settings
    string test_name;
    string header;
    int handle;
    int count;
    longint clk_period;
    longint clk_first;
    longint ring_period;
    longint ring_first;
    longint total;
    real from_ns;

    if (!$value$plusargs("duty_from_ns=%f", from_ns)) begin
      from_ns = 0.0;
      $display("DUTY note: no +duty_from_ns, so the window is the whole run");
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("DUTY FAIL no +test, so the run's end is unknown");
      disable settings;
    end
    handle = $fopen({"tests/cases/vectors/", test_name, "/timing.txt"}, "r");
    if (handle == 0) begin
      $display("DUTY FAIL cannot open tests/cases/vectors/%s/timing.txt", test_name);
      disable settings;
    end
    count = $fgets(header, handle);
    count = $fscanf(handle, "%d %d %d %d %d", clk_period, clk_first, ring_period, ring_first, total);
    $fclose(handle);
    if (count != 5) begin
      $display("DUTY FAIL timing.txt unreadable");
      disable settings;
    end
    duty_pkg::from_ps = longint'(from_ns * 1000.0);
    duty_pkg::end_ps = total;
    $display("DUTY window %0.3f ns to %0.3f ns, run %s", duty_pkg::from_ps / 1000.0, total / 1000.0, test_name);

    // Report just before the bench ends
    #(total - 1);
    report();
  end

  // Follow ENABLE for the SRAM monitors
  always @(enable) begin
    duty_pkg::enabled = (enable === 1'b1);
  end

  // Count clock cycles
  always @(posedge clk) begin
    int span;
    span = duty_pkg::in_window($time) ? 2 : 1;
    for (int w = 0; w < span; w++) begin
      clk_cycles[w]++;
      if (enable === 1'b1) begin
        enable_cycles[w]++;
      end
      if (xform_clock_enable === 1'b1) begin
        xform_cycles[w]++;
      end
    end
  end

  always @(posedge ring_clk) begin
    int span;
    span = duty_pkg::in_window($time) ? 2 : 1;
    for (int w = 0; w < span; w++) begin
      ring_cycles[w]++;
    end
  end

  // Print each block's accesses as it completes
  longint last_block_cycle = 0;
  longint last_access [string];

  always @(posedge clk) begin
    if (block_done === 1'b1) begin
      string text;
      string since;
      text = "";
      since = "last block";
      if (blocks[0] == 0) begin
        since = "start";
      end
      foreach (duty_pkg::sram_live[row]) begin
        longint previous;
        previous = last_access.exists(row) ? last_access[row] : 0;
        text = {text, $sformatf(" %s %0d", row, duty_pkg::sram_live[row] - previous)};
        last_access[row] = duty_pkg::sram_live[row];
      end
      $display("DUTY block %0d done at %0.3f ns, %0d clk cycles since the %s, accesses:%s", blocks[0] + 1,
               $time / 1000.0, clk_cycles[0] - last_block_cycle, since, text);
      last_block_cycle = clk_cycles[0];
      blocks[0]++;
      if (duty_pkg::in_window($time)) begin
        blocks[1]++;
      end
    end
  end

  // Print the tables
  task automatic report();
    longint window_cycles;
    window_cycles = clk_cycles[1];
    $display("DUTY clocks: window %0d clk cycles, %0d ring_clk cycles, %0d blocks done; whole run %0d clk cycles, %0d ring_clk cycles, %0d blocks",
             clk_cycles[1], ring_cycles[1], blocks[1], clk_cycles[0], ring_cycles[0], blocks[0]);
    $display("DUTY ENABLE high %0.2f%% of window cycles, transform clock enable %0.2f%%",
             duty_pkg::percent(enable_cycles[1], clk_cycles[1]), duty_pkg::percent(xform_cycles[1], clk_cycles[1]));

    // SRAMs over clk cycles
    $display("DUTY ");
    $display("DUTY SRAM access duty, ce_in high over clk cycles, in the window unless marked whole run");
    $display("DUTY A repeat reads the word read last with no write since. Off reads come while ENABLE is clear.");
    $display("DUTY %-16s %8s %8s %8s %7s %9s %8s %7s %10s %7s %9s", "sram", "accesses", "reads", "writes", "duty%",
             "per 2560", "repeats", "clock%", "whole run", "duty%", "off reads");
    foreach (duty_pkg::sram_rows[row]) begin
      longint accesses;
      accesses = duty_pkg::get(row, "accesses", 1);
      $display("DUTY %-16s %s %s %s %7.2f %9.1f %s %7.2f %s %7.2f %s", row, duty_pkg::count(accesses, 8),
               duty_pkg::count(duty_pkg::get(row, "reads", 1), 8), duty_pkg::count(duty_pkg::get(row, "writes", 1), 8),
               duty_pkg::percent(accesses, window_cycles),
               (window_cycles == 0) ? 0.0 : real'(accesses) * BLOCK_PERIOD / real'(window_cycles),
               duty_pkg::count(duty_pkg::get(row, "repeats", 1), 8),
               duty_pkg::percent(duty_pkg::get(row, "macro_edges", 1), window_cycles),
               duty_pkg::count(duty_pkg::get(row, "accesses", 0), 10),
               duty_pkg::percent(duty_pkg::get(row, "accesses", 0), clk_cycles[0]),
               duty_pkg::count(duty_pkg::get(row, "off_reads", 0), 9));
    end

    // Fail a macro that sees more clock edges than accesses
    // Only a gate opened without an access gives one, which changes no port.
    foreach (duty_pkg::sram_rows[row]) begin
      if (duty_pkg::get(row, "macro_edges", 1) != duty_pkg::get(row, "accesses", 1)) begin
        $display("DUTY FAIL %s: %0d clock edges at the macro against %0d accesses in the window", row,
                 duty_pkg::get(row, "macro_edges", 1), duty_pkg::get(row, "accesses", 1));
      end
    end

    // Register groups over their own clock's edges
    $display("DUTY ");
    $display("DUTY Register groups, load condition and any change over the edges of the unit's clock port");
    $display("DUTY %-48s %5s %9s %7s %8s %7s %8s", "group", "bits", "edges", "load%", "change%", "whole", "change%");
    foreach (duty_pkg::group_rows[row]) begin
      longint edges;
      string load;
      string whole_load;
      edges = duty_pkg::get(row, "edges", 1);
      load = duty_pkg::group_loaded[row] ? $sformatf("%7.2f", duty_pkg::percent(duty_pkg::get(row, "loads", 1), edges))
                                         : "  every";
      whole_load = duty_pkg::group_loaded[row]
                   ? $sformatf("%7.2f", duty_pkg::percent(duty_pkg::get(row, "loads", 0), duty_pkg::get(row, "edges", 0)))
                   : "  every";
      $display("DUTY %-48s %s %s %7s %8.2f %7s %8.2f", row, duty_pkg::count(duty_pkg::group_bits[row], 5),
               duty_pkg::count(edges, 9), load,
               duty_pkg::percent(duty_pkg::get(row, "changes", 1), edges), whole_load,
               duty_pkg::percent(duty_pkg::get(row, "changes", 0), duty_pkg::get(row, "edges", 0)));
    end

    // Clock gates over their own input clock's edges
    $display("DUTY ");
    $display("DUTY Clock gates, enable or test enable high, and gated edges, over the input clock's edges");
    $display("DUTY %-36s %9s %7s %7s %10s %7s", "gate", "edges", "open%", "edges%", "whole", "open%");
    foreach (duty_pkg::gate_rows[row]) begin
      longint edges;
      edges = duty_pkg::get(row, "edges", 1);
      $display("DUTY %-36s %s %7.2f %7.2f %s %7.2f", row, duty_pkg::count(edges, 9),
               duty_pkg::percent(duty_pkg::get(row, "opens", 1), edges),
               duty_pkg::percent(duty_pkg::get(row, "gated_edges", 1), edges),
               duty_pkg::count(duty_pkg::get(row, "edges", 0), 10),
               duty_pkg::percent(duty_pkg::get(row, "opens", 0), duty_pkg::get(row, "edges", 0)));
    end
    $display("DUTY end: %0d SRAMs, %0d register groups, %0d clock gates", duty_pkg::sram_rows.num(),
             duty_pkg::group_rows.num(), duty_pkg::gate_rows.num());
  endtask

endmodule

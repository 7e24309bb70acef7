// Duty monitor store

package duty_pkg;

  // Window start and run end in ps, set by duty_top at time 0
  longint from_ps = 0;
  longint end_ps = 0;

  // ENABLE as the design holds it, kept by duty_top
  bit enabled = 1'b0;

  // Published counts by row and field, whole run and window
  longint whole [string];
  longint window [string];

  // Rows of each table
  int sram_rows [string];
  int group_rows [string];
  int gate_rows [string];
  int group_bits [string];
  bit group_loaded [string];

  // Running access counts for the block lines
  longint sram_live [string];

  // Check the window at an edge
  function automatic bit in_window(longint now);
    return end_ps > 0 && now >= from_ps;
  endfunction

  // Turn a monitor's scope into the RTL path it watches
  // The bench and design instances and every u_duty level are dropped.
  function automatic string rtl_path(string scope);
    string parts [$];
    string part;
    string path;
    part = "";
    for (int i = 0; i < scope.len(); i++) begin
      if (scope.getc(i) == ".") begin
        parts.push_back(part);
        part = "";
      end else begin
        part = {part, string'(scope.getc(i))};
      end
    end
    parts.push_back(part);
    path = "";
    for (int i = 2; i < parts.size(); i++) begin
      if (parts[i] != "u_duty") begin
        path = (path == "") ? parts[i] : {path, ".", parts[i]};
      end
    end
    return (path == "") ? "top" : path;
  endfunction

  // Drop the last level of a path
  function automatic string parent(string path);
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path.getc(i) == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return "top";
  endfunction

  // Store one field of a row
  function automatic void put(string row, string field, longint whole_count, longint window_count);
    whole[{row, " ", field}] = whole_count;
    window[{row, " ", field}] = window_count;
  endfunction

  // Read one field of a row
  function automatic longint get(string row, string field, bit in_window_only);
    string key;
    key = {row, " ", field};
    if (in_window_only) begin
      return window.exists(key) ? window[key] : 0;
    end
    return whole.exists(key) ? whole[key] : 0;
  endfunction

  // Right-align a count
  function automatic string count(longint value, int width);
    string text;
    text = $sformatf("%0d", value);
    while (text.len() < width) begin
      text = {" ", text};
    end
    return text;
  endfunction

  // Give a share in percent
  function automatic real percent(longint part, longint total);
    return (total == 0) ? 0.0 : 100.0 * real'(part) / real'(total);
  endfunction

endpackage

// Stitched netlist with short chains

module elche_pni (clk, rst_n, ring_clk, ring_rst_n, sync, iq_in_valid, iq_in_i, iq_in_q, iq_out_valid,
                  iq_out_i, iq_out_q, ring_in_valid, ring_in_data, ring_in_ready, ring_out_valid,
                  ring_out_data, ring_out_ready, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input sync;
  input iq_in_valid;
  input [15:0] iq_in_i;
  input [15:0] iq_in_q;
  output iq_out_valid;
  output [15:0] iq_out_i;
  output [15:0] iq_out_q;
  input ring_in_valid;
  input [47:0] ring_in_data;
  output ring_in_ready;
  output ring_out_valid;
  output [47:0] ring_out_data;
  input ring_out_ready;
  input scan_en;
  input [19:0] scan_in;
  output [19:0] scan_out;

  wire low;
  wire gated_clk;
  wire [2:0] state;
  wire state_buffered;
  wire [1:0] count;
  wire [1:0] ring_state;
  wire spare_low;

  TIELOx1_ASAP7_75t_L tie_low (.L(low));

  // Chain 0, its middle flop behind a clock gate and a buffer after it
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L \u_a.state_q[0]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(state[0]));
  SDFHx1_ASAP7_75t_L \u_a.state_q[1]  (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(state[0]), .QN(state[1]));
  BUFx2_ASAP7_75t_SL hold_buffer (.A(state[1]), .Y(state_buffered));
  SDFHx1_ASAP7_75t_L \u_a.state_q[2]  (.CLK(clk), .D(low), .SE(scan_en), .SI(state_buffered), .QN(state[2]));
  assign scan_out[0] = state[2];

  // Chain 1
  SDFHx1_ASAP7_75t_L \u_b.count_q[0]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(count[0]));
  SDFHx1_ASAP7_75t_L \u_b.count_q[1]  (.CLK(clk), .D(low), .SE(scan_en), .SI(count[0]), .QN(count[1]));
  assign scan_out[1] = count[1];

  // Chains 2 to 18, one flop each
  SDFHx1_ASAP7_75t_L \u_c.flag_q[2]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[3]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[4]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[5]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[6]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[7]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[8]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[9]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[10]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[11]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[12]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[13]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[14]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[15]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[16]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[16]), .QN(scan_out[16]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[17]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[17]), .QN(scan_out[17]));
  SDFHx1_ASAP7_75t_L \u_c.flag_q[18]  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[18]), .QN(scan_out[18]));

  // Chain 19 on the ring clock
  SDFHx1_ASAP7_75t_L \u_ring.state_q[0]  (.CLK(ring_clk), .D(low), .SE(scan_en), .SI(scan_in[19]), .QN(ring_state[0]));
  SDFHx1_ASAP7_75t_L \u_ring.state_q[1]  (.CLK(ring_clk), .D(low), .SE(scan_en), .SI(ring_state[0]), .QN(ring_state[1]));
  assign scan_out[19] = ring_state[1];

  // A spare flop, tied low and in no chain
  TIELOx1_ASAP7_75t_L spare_00_tie0 (.L(spare_low));
  SDFHx1_ASAP7_75t_L spare_00_flop0 (.CLK(clk), .D(spare_low), .SE(spare_low), .SI(spare_low));

  // Functional outputs
  assign iq_out_valid = low;
  assign iq_out_i = {16{low}};
  assign iq_out_q = {16{low}};
  assign ring_in_ready = low;
  assign ring_out_valid = low;
  assign ring_out_data = {48{low}};

endmodule

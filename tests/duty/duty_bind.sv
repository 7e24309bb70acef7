// Duty monitor binds

// Window, clocks and report
bind elche_pni duty_top u_duty (.*);

// Every SRAM wrapper and clock gate
bind pni_sram_128x64 duty_sram #(.ADDRESS_BITS(7)) u_duty (
  .clk (clk), .ce (u_ram.ce_in), .write_enable (u_ram.we_in), .address (u_ram.addr_in), .macro_clk (u_ram.clk));

bind pni_sram_256x32 duty_sram #(.ADDRESS_BITS(8)) u_duty (
  .clk (clk), .ce (u_ram.ce_in), .write_enable (u_ram.we_in), .address (u_ram.addr_in), .macro_clk (u_ram.clk));

bind pni_clock_gate duty_gate u_duty (.*);

// Register groups
bind pni_regs duty_regs u_duty (.*);

bind pni_ring_node duty_ring_node u_duty (.*);

bind pni_xform_ctrl duty_xform_ctrl u_duty (.*);

bind pni_noise duty_noise u_duty (.*,
  .lfsr ({lfsr_q[15], lfsr_q[14], lfsr_q[13], lfsr_q[12], lfsr_q[11], lfsr_q[10], lfsr_q[9], lfsr_q[8],
          lfsr_q[7], lfsr_q[6], lfsr_q[5], lfsr_q[4], lfsr_q[3], lfsr_q[2], lfsr_q[1], lfsr_q[0]}),
  .gauss ({gauss_q[3], gauss_q[2], gauss_q[1], gauss_q[0]}),
  .scaled ({scaled_q[3][3], scaled_q[3][2], scaled_q[3][1], scaled_q[3][0], scaled_q[2][3], scaled_q[2][2],
            scaled_q[2][1], scaled_q[2][0], scaled_q[1][3], scaled_q[1][2], scaled_q[1][1], scaled_q[1][0],
            scaled_q[0][3], scaled_q[0][2], scaled_q[0][1], scaled_q[0][0]}));

bind pni_ola duty_ola u_duty (.*,
  .weights ({weight_early_q[4], weight_early_q[5], weight_early_q[6], weight_early_q[7],
             weight_late_q[4], weight_late_q[5], weight_late_q[6], weight_late_q[7]}),
  .parts ({early_part_q[0], early_part_q[1], early_part_q[2], early_part_q[3],
           late_part_q[0], late_part_q[1], late_part_q[2], late_part_q[3]}),
  .sums ({early_low_sum_q, early_high_sum_q, late_low_sum_q, late_high_sum_q}),
  .products ({windowed_q, new_tail_q, new_tail_hold_q}));

bind pni_farrow duty_farrow u_duty (.*,
  .noise_update (interpolate_q[8] | zero_q[8]),
  .words ({word_q[2], word_q[1], word_q[0]}));

bind pni_nco duty_nco u_duty (.*);

bind pni_xbuf duty_xbuf u_duty (.*,
  .addresses ({port_address_q[3], port_address_q[2], port_address_q[1], port_address_q[0]}));

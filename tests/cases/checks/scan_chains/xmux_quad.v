module xmux_quad (fwd_clk, core_clk, scan_en, scan_in, scan_out);
  input fwd_clk;
  input core_clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire low;
  wire high;
  wire fwd_leaf;
  wire core_leaf;
  wire gated_clock;
  wire chain0_q0;
  wire chain0_q1;
  wire chain1_q0;
  wire chain1_q1;
  wire chain1_q2;
  wire chain2_q0;
  wire chain2_q1;
  wire chain2_q2;
  wire chain3_q0;
  wire chain3_q1;
  wire chain3_q2;
  wire chain4_q0;
  wire chain4_l0;
  wire chain4_q1;
  wire chain4_q2;
  wire chain5_q0;
  wire chain5_q1;
  wire chain5_q2;
  wire chain6_q0;
  wire chain6_q1;
  wire chain6_q2;
  wire chain7_q0;
  wire chain7_q1;
  wire chain7_q2;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));
  sky130_fd_sc_hd__clkbuf_4 fwd_buffer (.A(fwd_clk), .X(fwd_leaf));
  sky130_fd_sc_hd__clkbuf_4 core_buffer (.A(core_clk), .X(core_leaf));
  sky130_fd_sc_hd__sdlclkp_1 gate (.GCLK(gated_clock), .CLK(core_leaf), .GATE(low), .SCE(scan_en));

  // chain 0 has no lockup latch at its end
  sky130_fd_sc_hd__sdfxtp_1 chain0_flop0 (.Q(chain0_q0), .CLK(fwd_leaf), .D(low), .SCD(scan_in[0]), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain0_flop1 (.Q(chain0_q1), .CLK(fwd_leaf), .D(low), .SCD(chain0_q0), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain0_flop2 (.Q(scan_out[0]), .CLK(fwd_leaf), .D(low), .SCD(chain0_q1), .SCE(scan_en));

  // chain 1 changes from fwd_clk to core_clk without a lockup latch
  sky130_fd_sc_hd__sdfxtp_1 chain1_flop0 (.Q(chain1_q0), .CLK(fwd_leaf), .D(low), .SCD(scan_in[1]), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain1_flop1 (.Q(chain1_q1), .CLK(fwd_leaf), .D(low), .SCD(chain1_q0), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain1_flop2 (.Q(chain1_q2), .CLK(core_leaf), .D(low), .SCD(chain1_q1), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain1_lockup (.Q(scan_out[1]), .GATE_N(core_leaf), .D(chain1_q2));

  // chain 2 ends on a synchronizer's first stage
  sky130_fd_sc_hd__sdfxtp_1 chain2_flop0 (.Q(chain2_q0), .CLK(fwd_leaf), .D(low), .SCD(scan_in[2]), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain2_flop1 (.Q(chain2_q1), .CLK(fwd_leaf), .D(low), .SCD(chain2_q0), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 \u_fwd_reset.sync_stage1$_DFF_PN0_  (.Q(chain2_q2), .CLK(fwd_leaf), .D(high), .SCD(chain2_q1), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain2_lockup (.Q(scan_out[2]), .GATE_N(fwd_leaf), .D(chain2_q2));

  // chain 3 is cut by a scan input tied low
  sky130_fd_sc_hd__sdfxtp_1 chain3_flop0 (.Q(chain3_q0), .CLK(core_leaf), .D(low), .SCD(scan_in[3]), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain3_flop1 (.Q(chain3_q1), .CLK(core_leaf), .D(low), .SCD(low), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain3_flop2 (.Q(chain3_q2), .CLK(core_leaf), .D(low), .SCD(chain3_q1), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain3_lockup (.Q(scan_out[3]), .GATE_N(core_leaf), .D(chain3_q2));

  // chain 4 has its lockup latch on the clock after the change
  sky130_fd_sc_hd__sdfxtp_1 chain4_flop0 (.Q(chain4_q0), .CLK(fwd_leaf), .D(low), .SCD(scan_in[4]), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain4_change (.Q(chain4_l0), .GATE_N(core_leaf), .D(chain4_q0));
  sky130_fd_sc_hd__sdfxtp_1 chain4_flop1 (.Q(chain4_q1), .CLK(core_leaf), .D(low), .SCD(chain4_l0), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain4_flop2 (.Q(chain4_q2), .CLK(core_leaf), .D(low), .SCD(chain4_q1), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain4_lockup (.Q(scan_out[4]), .GATE_N(core_leaf), .D(chain4_q2));

  sky130_fd_sc_hd__sdfxtp_1 chain5_flop0 (.Q(chain5_q0), .CLK(gated_clock), .D(low), .SCD(scan_in[5]), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain5_flop1 (.Q(chain5_q1), .CLK(gated_clock), .D(low), .SCD(chain5_q0), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain5_flop2 (.Q(chain5_q2), .CLK(core_leaf), .D(low), .SCD(chain5_q1), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain5_lockup (.Q(scan_out[5]), .GATE_N(core_leaf), .D(chain5_q2));

  // chain 6 has a flop whose clock is tied low
  sky130_fd_sc_hd__sdfxtp_1 chain6_flop0 (.Q(chain6_q0), .CLK(core_leaf), .D(low), .SCD(scan_in[6]), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain6_flop1 (.Q(chain6_q1), .CLK(low), .D(low), .SCD(chain6_q0), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain6_flop2 (.Q(chain6_q2), .CLK(core_leaf), .D(low), .SCD(chain6_q1), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain6_lockup (.Q(scan_out[6]), .GATE_N(core_leaf), .D(chain6_q2));

  sky130_fd_sc_hd__sdfxtp_1 chain7_flop0 (.Q(chain7_q0), .CLK(core_leaf), .D(low), .SCD(scan_in[7]), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain7_flop1 (.Q(chain7_q1), .CLK(core_leaf), .D(low), .SCD(chain7_q0), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 chain7_flop2 (.Q(chain7_q2), .CLK(core_leaf), .D(low), .SCD(chain7_q1), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain7_lockup (.Q(scan_out[7]), .GATE_N(core_leaf), .D(chain7_q2));
endmodule

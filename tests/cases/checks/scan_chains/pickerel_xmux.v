module pickerel_xmux (core_clk, fwd_clk0, fwd_clk1, fwd_clk2, bx_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input fwd_clk0;
  input fwd_clk1;
  input fwd_clk2;
  input bx_clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire low;
  wire high;
  wire [7:0] link0;
  wire [7:0] link1;
  wire [7:0] link2;
  wire chain0_q0;
  wire chain1_q0;
  wire chain2_q0;
  wire chain3_q0;
  wire chain4_q0;
  wire chain5_q0;
  wire chain6_q0;
  wire chain7_q0;
  wire chain5_q1;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));
  xmux_quad u_quad0 (.fwd_clk(fwd_clk0), .core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(link0));
  xmux_quad u_quad1 (.fwd_clk(fwd_clk1), .core_clk(core_clk), .scan_en(scan_en), .scan_in(link0), .scan_out(link1));
  xmux_quad u_quad2 (.fwd_clk(fwd_clk2), .core_clk(core_clk), .scan_en(scan_en), .scan_in(link1), .scan_out(link2));

  sky130_fd_sc_hd__sdfxtp_1 chain0_flop0 (.Q(chain0_q0), .CLK(core_clk), .D(low), .SCD(link2[0]), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain0_lockup (.Q(scan_out[0]), .GATE_N(core_clk), .D(chain0_q0));

  sky130_fd_sc_hd__sdfxtp_1 chain1_flop0 (.Q(chain1_q0), .CLK(core_clk), .D(low), .SCD(link2[1]), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain1_lockup (.Q(scan_out[1]), .GATE_N(core_clk), .D(chain1_q0));

  sky130_fd_sc_hd__sdfxtp_1 chain2_flop0 (.Q(chain2_q0), .CLK(core_clk), .D(low), .SCD(link2[2]), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain2_lockup (.Q(scan_out[2]), .GATE_N(core_clk), .D(chain2_q0));

  sky130_fd_sc_hd__sdfxtp_1 chain3_flop0 (.Q(chain3_q0), .CLK(core_clk), .D(low), .SCD(link2[3]), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain3_lockup (.Q(scan_out[3]), .GATE_N(core_clk), .D(chain3_q0));

  sky130_fd_sc_hd__sdfxtp_1 chain4_flop0 (.Q(chain4_q0), .CLK(core_clk), .D(low), .SCD(link2[4]), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain4_lockup (.Q(scan_out[4]), .GATE_N(core_clk), .D(chain4_q0));

  // chain 5 ends on a synchronizer's first stage
  sky130_fd_sc_hd__sdfxtp_1 chain5_flop0 (.Q(chain5_q0), .CLK(core_clk), .D(low), .SCD(link2[5]), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 \u_core_reset/sync_stage1$_DFF_PN0_  (.Q(chain5_q1), .CLK(core_clk), .D(high), .SCD(chain5_q0), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain5_lockup (.Q(scan_out[5]), .GATE_N(core_clk), .D(chain5_q1));

  sky130_fd_sc_hd__sdfxtp_1 chain6_flop0 (.Q(chain6_q0), .CLK(core_clk), .D(low), .SCD(link2[6]), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain6_lockup (.Q(scan_out[6]), .GATE_N(core_clk), .D(chain6_q0));

  sky130_fd_sc_hd__sdfxtp_1 chain7_flop0 (.Q(chain7_q0), .CLK(core_clk), .D(low), .SCD(link2[7]), .SCE(scan_en));
  sky130_fd_sc_hd__dlxtn_1 chain7_lockup (.Q(scan_out[7]), .GATE_N(core_clk), .D(chain7_q0));
endmodule

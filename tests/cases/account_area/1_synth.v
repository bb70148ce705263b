module account_case (clk, enable, d, q, tied);
  input clk;
  input enable;
  input d;
  output q;
  output tied;
  wire gated;
  wire buffered;

  sky130_fd_sc_hd__sdlclkp_2 gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated));
  sky130_fd_sc_hd__buf_2 buffer (.A(d), .X(buffered));
  sky130_fd_sc_hd__dfxtp_1 flop (.CLK(gated), .D(buffered), .Q(q));
  sky130_fd_sc_hd__conb_1 tie (.HI(tied));
endmodule

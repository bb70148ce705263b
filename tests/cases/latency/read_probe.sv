// The read probe of a lane reader, for the project's latency check; the
// sign-off bench may not reach inside the design and is built without it.
// second_pop is combinational in the cycle of the second-beat read and is
// sampled in the middle of it; the word and its crossing are registered at
// the end of that cycle and are taken in the middle of the next.
module xmux_read_probe (
  input wire        clk,
  input wire        second_pop,
  input wire [31:0] word,
  input wire [11:0] word_crossing
);

  int     lane;
  bit     popped;
  longint pop_ps;

  initial begin
    popped = 0;
    lane = xmux_model::probe_lane($sformatf("%m"));
    xmux_model::read_probes.push_back(lane);
  end

  always @(negedge clk) begin
    if (popped && lane >= 0)
      xmux_model::lane_reads.push_back('{lane: lane, time_ps: pop_ps, word: word, crossing: word_crossing});
    popped = second_pop === 1'b1;
    pop_ps = longint'($realtime * 1000.0);
  end

endmodule

bind xmux_lane_reader xmux_read_probe u_read_probe (
  .clk           (clk),
  .second_pop    (second_pop),
  .word          (word),
  .word_crossing (word_crossing)
);

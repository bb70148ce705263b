`timescale 1ns / 1ps

module scan_shift_bench;

  localparam integer CHAINS = 8;
  localparam integer PATTERN_BITS = 256;
  localparam integer MAX_LENGTH = 16384;
  localparam integer MAX_CYCLES = MAX_LENGTH + PATTERN_BITS + 2;

  // clocks in phase at 25 MHz
  reg clock = 1'b0;
  always #20 clock = ~clock;

  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg rst_n = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  pickerel_xmux dut (
    .core_clk(clock),
    .fwd_clk0(clock),
    .fwd_clk1(clock),
    .fwd_clk2(clock),
    .bx_clk(clock),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  xmux_quad dut (
    .fwd_clk(clock),
    .core_clk(clock),
    .rst_n(rst_n),
    .core_rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  reg [PATTERN_BITS-1:0] pattern [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] seen [0:CHAINS-1];
  reg [31:0] lfsr;
  integer chain;
  integer bit_index;
  integer cycle;
  integer cycles;
  integer delay;
  integer mismatches;
  integer first_mismatch;
  integer failed;
  reg [8*32-1:0] name;

  // bits missed at a delay
  function integer mismatch_count(input integer k, input integer after);
    integer b;
    begin
      mismatch_count = 0;
      for (b = 0; b < PATTERN_BITS; b = b + 1)
        if (seen[k][b + after] !== (pattern[k][b] ^ inverted[k][0]))
          mismatch_count = mismatch_count + 1;
    end
  endfunction

  initial begin
    // chain lengths from the netlist trace
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("scan shift: no +length%0d given", chain);
        $fatal(1);
      end
      $sformat(name, "inverted%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain]))
        inverted[chain] = 0;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan shift: chain %0d length %0d is out of range", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] + PATTERN_BITS + 2 > cycles)
        cycles = length[chain] + PATTERN_BITS + 2;
    end

    // pattern for each chain
    lfsr = 32'hace1_2468;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (bit_index = 0; bit_index < PATTERN_BITS; bit_index = bit_index + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end

    // Drive 10 ns after each rising edge and sample 5 ns before the next,
    // after the lockup latches at the chain ends have opened on the low phase.
    #30;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      #25;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        seen[chain][cycle] = scan_out[chain];
      #15;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches = mismatch_count(chain, length[chain]);
      if (mismatches == 0 && mismatch_count(chain, length[chain] - 1) != 0 && mismatch_count(chain, length[chain] + 1) != 0) begin
        $display("chain %0d: %0d bits out after exactly %0d cycles (the traced length)", chain, PATTERN_BITS, length[chain]);
      end else begin
        failed = failed + 1;
        first_mismatch = -1;
        for (delay = 0; delay + PATTERN_BITS <= cycles && first_mismatch < 0; delay = delay + 1)
          if (mismatch_count(chain, delay) == 0)
            first_mismatch = delay;
        if (first_mismatch >= 0)
          $display("chain %0d: FAIL, the pattern comes out after %0d cycles, not %0d", chain, first_mismatch, length[chain]);
        else
          $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d cycles, and at no other delay whole", chain, mismatches, PATTERN_BITS, length[chain]);
      end
    end

    if (failed != 0) begin
      $display("scan shift: FAIL, %0d chains", failed);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule

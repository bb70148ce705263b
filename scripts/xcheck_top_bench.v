`timescale 1ns / 1ps

module xcheck_top_bench;

  localparam integer CHECK_CYCLES = 6000;

  // clocks in unrelated phases
  reg core_clk = 1'b0;
  reg bx_clk = 1'b0;
  reg [2:0] fwd_clk = 3'd0;
  initial begin
    #1.3;
    forever #4.99 core_clk = ~core_clk;
  end
  initial begin
    #7.0;
    forever #12.475 bx_clk = ~bx_clk;
  end
  genvar quad;
  generate
    for (quad = 0; quad < 3; quad = quad + 1) begin : g_fwd
      initial begin
        #(2.1 + 3.7 * quad);
        forever #6.2375 fwd_clk[quad] = ~fwd_clk[quad];
      end
    end
  endgenerate

  reg rst_n = 1'b1;
  reg [15:0] lane_data [0:11];
  reg [11:0] lane_frame = 12'd0;
  reg [71:0] ro_in_data = 72'd0;
  reg ro_in_valid = 1'b0;
  wire [7:0] scan_out;
  wire [63:0] sec_data [0:5];
  wire [5:0] sec_valid;
  wire [71:0] ro_out_data;
  wire ro_out_valid;

  pickerel_xmux dut (
    .core_clk(core_clk), .fwd_clk0(fwd_clk[0]), .fwd_clk1(fwd_clk[1]), .fwd_clk2(fwd_clk[2]), .bx_clk(bx_clk),
    .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .lane0_data(lane_data[0]), .lane1_data(lane_data[1]), .lane2_data(lane_data[2]), .lane3_data(lane_data[3]),
    .lane4_data(lane_data[4]), .lane5_data(lane_data[5]), .lane6_data(lane_data[6]), .lane7_data(lane_data[7]),
    .lane8_data(lane_data[8]), .lane9_data(lane_data[9]), .lane10_data(lane_data[10]), .lane11_data(lane_data[11]),
    .lane0_frame(lane_frame[0]), .lane1_frame(lane_frame[1]), .lane2_frame(lane_frame[2]), .lane3_frame(lane_frame[3]),
    .lane4_frame(lane_frame[4]), .lane5_frame(lane_frame[5]), .lane6_frame(lane_frame[6]), .lane7_frame(lane_frame[7]),
    .lane8_frame(lane_frame[8]), .lane9_frame(lane_frame[9]), .lane10_frame(lane_frame[10]), .lane11_frame(lane_frame[11]),
    .sec0_data(sec_data[0]), .sec1_data(sec_data[1]), .sec2_data(sec_data[2]),
    .sec3_data(sec_data[3]), .sec4_data(sec_data[4]), .sec5_data(sec_data[5]),
    .sec0_valid(sec_valid[0]), .sec1_valid(sec_valid[1]), .sec2_valid(sec_valid[2]),
    .sec3_valid(sec_valid[3]), .sec4_valid(sec_valid[4]), .sec5_valid(sec_valid[5]),
    .ro_in_data(ro_in_data), .ro_in_valid(ro_in_valid), .ro_out_data(ro_out_data), .ro_out_valid(ro_out_valid)
  );

  // Lane 11 sends a geometry write in place of every fourth word, so that
  // words reach the sectors.
  reg [31:0] word [0:11];
  reg [11:0] crossing [0:2];
  reg [2:0] second_beat = 3'd0;
  reg [7:0] geometry_address [0:2];
  integer lane;
  initial
    for (lane = 0; lane < 12; lane = lane + 1) begin
      lane_data[lane] = 16'd0;
      crossing[lane / 4] = 12'd0;
      geometry_address[lane / 4] = 8'd0;
    end

  generate
    for (quad = 0; quad < 3; quad = quad + 1) begin : g_lanes
      integer member;
      always @(negedge fwd_clk[quad]) begin
        second_beat[quad] <= ~second_beat[quad];
        for (member = 4 * quad; member < 4 * quad + 4; member = member + 1) begin
          if (!second_beat[quad]) begin
            if (member == 11 && crossing[quad][1:0] == 2'd3 && geometry_address[quad] < 8'hc0) begin
              word[member] = {3'b111, 2'b00, 3'b000, geometry_address[quad], 8'd0, 2'($urandom), 6'($urandom)};
              geometry_address[quad] <= geometry_address[quad] + 8'd1;
            end else begin
              word[member] = {3'b001, crossing[quad], 3'($urandom_range(0, 7)), 2'd0, 4'($urandom), 8'($urandom)};
            end
            lane_data[member] <= word[member][31:16];
            lane_frame[member] <= 1'b1;
          end else begin
            lane_data[member] <= word[member][15:0];
            lane_frame[member] <= 1'b0;
          end
        end
        if (second_beat[quad])
          crossing[quad] <= crossing[quad] == 12'd3563 ? 12'd0 : crossing[quad] + 12'd1;
      end
    end
  endgenerate

  always @(negedge bx_clk) begin
    ro_in_data <= {8'($urandom), 32'($urandom), 32'($urandom)};
    ro_in_valid <= 1'($urandom);
  end

  // control outputs known after reset
  reg [2:0] unknown_seen = 3'd0;
  integer failures = 0;
  task check(input integer index, input [1023:0] name, input unknown);
    if (unknown && !unknown_seen[index]) begin
      unknown_seen[index] = 1'b1;
      failures = failures + 1;
      $error("%0s is unknown at %0.1f ns", name, $realtime);
    end
  endtask

  reg checking = 1'b0;
  integer sector_cycles = 0;
  always @(negedge core_clk)
    if (checking) begin
      if (sec_valid !== 6'd0)
        sector_cycles = sector_cycles + 1;
      check(0, "sec*_valid", (^sec_valid) === 1'bx);
      check(1, "ro_out_valid", ro_out_valid === 1'bx);
      check(2, "scan_out", (^scan_out) === 1'bx);
    end

  // Reset falls at 10 ns, so that the asynchronous clears see an edge.
  initial begin
    #10;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    repeat (2) @(posedge bx_clk);
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    if (failures != 0) begin
      $display("xcheck: FAIL, %0d control outputs unknown after reset", failures);
      $fatal(1);
    end
    $display("xcheck: PASS, sec*_valid, ro_out_valid and scan_out known for %0d core cycles after reset, a sector output valid in %0d",
             CHECK_CYCLES, sector_cycles);
    $finish;
  end

endmodule

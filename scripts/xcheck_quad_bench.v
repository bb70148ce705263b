`timescale 1ns / 1ps

module xcheck_quad_bench;

  localparam integer CHECK_CYCLES = 4000;

  // clocks in unrelated phases
  reg fwd_clk = 1'b0;
  reg core_clk = 1'b0;
  always #6.2375 fwd_clk = ~fwd_clk;
  initial begin
    #3.1;
    forever #4.99 core_clk = ~core_clk;
  end

  reg rst_n = 1'b1;
  reg core_rst_n = 1'b1;
  reg [15:0] lane_data [0:3];
  reg [3:0] lane_frame = 4'd0;
  reg grid_rd0 = 1'b0;
  reg grid_rd1 = 1'b0;
  reg [7:0] grid_mode = 8'd0;
  reg [11:0] grid_target = 12'd0;
  reg [3:0] cfg_lane_en = 4'hf;
  reg cfg_map_wr = 1'b0;
  reg [5:0] cfg_map_addr = 6'd0;
  reg [7:0] cfg_map_data = 8'd0;
  reg cfg_rd_sel = 1'b0;
  reg [5:0] cfg_rd_addr = 6'd0;
  reg cfg_cnt_clr = 1'b0;
  reg [3:0] cfg_cnt_addr = 4'd0;
  reg [24:0] nbr_lo_in = 25'd0;
  reg [24:0] nbr_hi_in = 25'd0;
  reg [3:0] stg_pop = 4'd0;

  wire [7:0] scan_out;
  wire [3:0] grid_alive;
  wire [3:0] grid_held;
  wire [3:0] grid_seen;
  wire [47:0] grid_seen_bx;
  wire [15:0] cfg_rdata;
  wire [24:0] nbr_lo_out;
  wire [24:0] nbr_hi_out;
  wire [3:0] stg_valid;
  wire [31:0] stg_word [0:3];
  wire [5:0] stg_mask [0:3];
  wire [3:0] stg_cfg;

  xmux_quad dut (
    .fwd_clk(fwd_clk), .core_clk(core_clk), .rst_n(rst_n), .core_rst_n(core_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .lane0_data(lane_data[0]), .lane1_data(lane_data[1]), .lane2_data(lane_data[2]), .lane3_data(lane_data[3]),
    .lane0_frame(lane_frame[0]), .lane1_frame(lane_frame[1]), .lane2_frame(lane_frame[2]), .lane3_frame(lane_frame[3]),
    .grid_rd0(grid_rd0), .grid_rd1(grid_rd1), .grid_mode(grid_mode), .grid_target(grid_target),
    .grid_alive(grid_alive), .grid_held(grid_held), .grid_seen(grid_seen), .grid_seen_bx(grid_seen_bx),
    .cfg_lane_en(cfg_lane_en), .cfg_map_wr(cfg_map_wr), .cfg_map_addr(cfg_map_addr), .cfg_map_data(cfg_map_data),
    .cfg_rd_sel(cfg_rd_sel), .cfg_rd_addr(cfg_rd_addr), .cfg_rdata(cfg_rdata),
    .cfg_cnt_clr(cfg_cnt_clr), .cfg_cnt_addr(cfg_cnt_addr),
    .nbr_lo_in(nbr_lo_in), .nbr_hi_in(nbr_hi_in), .nbr_lo_out(nbr_lo_out), .nbr_hi_out(nbr_hi_out),
    .stg0_valid(stg_valid[0]), .stg1_valid(stg_valid[1]), .stg2_valid(stg_valid[2]), .stg3_valid(stg_valid[3]),
    .stg0_word(stg_word[0]), .stg1_word(stg_word[1]), .stg2_word(stg_word[2]), .stg3_word(stg_word[3]),
    .stg0_mask(stg_mask[0]), .stg1_mask(stg_mask[1]), .stg2_mask(stg_mask[2]), .stg3_mask(stg_mask[3]),
    .stg0_cfg(stg_cfg[0]), .stg1_cfg(stg_cfg[1]), .stg2_cfg(stg_cfg[2]), .stg3_cfg(stg_cfg[3]),
    .stg0_pop(stg_pop[0]), .stg1_pop(stg_pop[1]), .stg2_pop(stg_pop[2]), .stg3_pop(stg_pop[3])
  );

  // lane words
  reg [31:0] word [0:3];
  reg [11:0] crossing = 12'd0;
  reg second_beat = 1'b0;
  integer lane;
  initial
    for (lane = 0; lane < 4; lane = lane + 1)
      lane_data[lane] = 16'd0;
  always @(negedge fwd_clk) begin
    second_beat <= ~second_beat;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (!second_beat) begin
        word[lane] = {3'b001, crossing, 3'($urandom_range(0, 7)), 2'd0, 4'($urandom), 8'($urandom)};
        lane_data[lane] <= word[lane][31:16];
        lane_frame[lane] <= 1'b1;
      end else begin
        lane_data[lane] <= word[lane][15:0];
        lane_frame[lane] <= 1'b0;
      end
    end
    if (second_beat)
      crossing <= crossing == 12'd3563 ? 12'd0 : crossing + 12'd1;
  end

  // grid strobes, configuration and pops
  integer core_cycle = 0;
  integer window_cycle = 0;
  reg long_window = 1'b1;
  always @(negedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (window_cycle == (long_window ? 2 : 1)) begin
      window_cycle <= 0;
      long_window <= ~long_window;
    end else begin
      window_cycle <= window_cycle + 1;
    end
    grid_rd0 <= window_cycle == (long_window ? 1 : 0);
    grid_rd1 <= window_cycle == (long_window ? 2 : 1);
    grid_mode <= core_cycle < 64 ? 8'h00 : 8'haa;
    cfg_map_wr <= $urandom_range(0, 15) == 0;
    cfg_map_addr <= 6'($urandom);
    cfg_map_data <= 8'($urandom);
    cfg_rd_sel <= 1'($urandom);
    cfg_rd_addr <= 6'($urandom);
    cfg_cnt_clr <= $urandom_range(0, 63) == 0;
    cfg_cnt_addr <= 4'($urandom);
    nbr_lo_in <= 25'($urandom);
    nbr_hi_in <= 25'($urandom);
    stg_pop <= 4'($urandom);
    grid_target <= 12'($urandom);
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
  integer staged_cycles = 0;
  always @(negedge core_clk)
    if (checking) begin
      if (stg_valid !== 4'd0)
        staged_cycles = staged_cycles + 1;
      check(0, "stg*_valid", (^stg_valid) === 1'bx);
      check(1, "grid_alive, grid_held or grid_seen", (^{grid_alive, grid_held, grid_seen}) === 1'bx);
      check(2, "grid_seen_bx", (^grid_seen_bx) === 1'bx);
    end

  // Reset falls at 10 ns, so that the asynchronous clears see an edge. The
  // core reset follows two core edges later, as the top's synchronizer does.
  initial begin
    #10;
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    if (failures != 0) begin
      $display("xcheck: FAIL, %0d control outputs unknown after reset", failures);
      $fatal(1);
    end
    $display("xcheck: PASS, stg*_valid and grid_* known for %0d core cycles after reset, a staging output valid in %0d",
             CHECK_CYCLES, staged_cycles);
    $finish;
  end

endmodule

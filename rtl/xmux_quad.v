module xmux_quad #(
    parameter STAGE_DEPTH = 8
) (
    input  wire        fwd_clk,
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]  scan_out,
    input  wire [15:0] lane0_data,
    input  wire [15:0] lane1_data,
    input  wire [15:0] lane2_data,
    input  wire [15:0] lane3_data,
    input  wire        lane0_frame,
    input  wire        lane1_frame,
    input  wire        lane2_frame,
    input  wire        lane3_frame,
    input  wire        grid_rd0,
    input  wire        grid_rd1,
    input  wire [7:0]  grid_mode,
    input  wire [11:0] grid_target,
    output wire [3:0]  grid_alive,
    output wire [3:0]  grid_held,
    output wire [3:0]  grid_seen,
    output wire [47:0] grid_seen_bx,
    input  wire [3:0]  cfg_lane_en,
    input  wire        cfg_map_wr,
    input  wire [5:0]  cfg_map_addr,
    input  wire [7:0]  cfg_map_data,
    input  wire        cfg_rd_sel,
    input  wire [5:0]  cfg_rd_addr,
    output wire [15:0] cfg_rdata,
    input  wire        cfg_cnt_clr,
    input  wire [3:0]  cfg_cnt_addr,
    input  wire [24:0] nbr_lo_in,
    input  wire [24:0] nbr_hi_in,
    output wire [24:0] nbr_lo_out,
    output wire [24:0] nbr_hi_out,
    output wire        stg0_valid,
    output wire        stg1_valid,
    output wire        stg2_valid,
    output wire        stg3_valid,
    output wire [31:0] stg0_word,
    output wire [31:0] stg1_word,
    output wire [31:0] stg2_word,
    output wire [31:0] stg3_word,
    output wire [5:0]  stg0_mask,
    output wire [5:0]  stg1_mask,
    output wire [5:0]  stg2_mask,
    output wire [5:0]  stg3_mask,
    output wire        stg0_cfg,
    output wire        stg1_cfg,
    output wire        stg2_cfg,
    output wire        stg3_cfg,
    input  wire        stg0_pop,
    input  wire        stg1_pop,
    input  wire        stg2_pop,
    input  wire        stg3_pop
);

    wire         fwd_rst_n;
    wire         read_rst_n;
    reg          history_shift;
    wire [16:0]  lane_pins [0:3];
    wire [3:0]   stage_pop;
    wire [3:0]   stage_valid;
    wire [35:0]  stage_head [0:3];
    wire [7:0]   map_read [0:3];
    wire [124:0] candidates;
    wire [1349:0] histories;
    wire [15:0]  events;
    wire [3:0]   lane_lost;
    wire [15:0]  counter_value;
    reg  [15:0]  read_data;

    // scan chains are inserted after synthesis
    assign scan_out = 8'd0;

    // resets: the lane FIFOs' read side is held in reset while the forwarded-clock side is in reset
    xmux_reset_sync u_fwd_reset (
        .clk        (fwd_clk),
        .rst_n      (rst_n && core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (fwd_rst_n)
    );

    xmux_reset_sync u_read_reset (
        .clk        (core_clk),
        .rst_n      (fwd_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (read_rst_n)
    );

    // lanes in order
    assign lane_pins[0] = {lane0_frame, lane0_data};
    assign lane_pins[1] = {lane1_frame, lane1_data};
    assign lane_pins[2] = {lane2_frame, lane2_data};
    assign lane_pins[3] = {lane3_frame, lane3_data};
    assign stage_pop = {stg3_pop, stg2_pop, stg1_pop, stg0_pop};

    // the history shifts at the end of the classify cycle
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            history_shift <= 1'b0;
        end else begin
            history_shift <= grid_rd1;
        end
    end

    // candidates: slot 0 is the lane below lane 0, slots 1 to 4 are the lanes
    assign candidates[24:0] = nbr_lo_in;
    assign nbr_lo_out = candidates[49:25];
    assign nbr_hi_out = candidates[124:100];

    // histories: slot 0 is the lower shadow, slots 1 to 4 the lanes, slot 5 the upper shadow
    xmux_history u_lower_shadow (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .shift     (history_shift),
        .candidate (nbr_lo_in),
        .entries   (histories[224:0])
    );

    xmux_history u_upper_shadow (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .shift     (history_shift),
        .candidate (nbr_hi_in),
        .entries   (histories[1349:1125])
    );

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [16:0] beat;
            wire [16:0] head;
            wire        head_valid;
            wire        next_valid;
            wire        pop;
            wire        word_valid;
            wire        word_candidate;
            wire        word_error;
            wire [31:0] word;
            wire [11:0] word_crossing;
            wire [7:0]  map_entry;
            wire        accept;
            wire        configuration;
            wire [5:0]  mask;

            xmux_lane_capture u_capture (
                .clk   (fwd_clk),
                .data  (lane_pins[lane][15:0]),
                .frame (lane_pins[lane][16]),
                .beat  (beat)
            );

            xmux_lane_fifo u_fifo (
                .fwd_clk    (fwd_clk),
                .fwd_rst_n  (fwd_rst_n),
                .core_clk   (core_clk),
                .read_rst_n (read_rst_n),
                .scan_en    (scan_en),
                .beat       (beat),
                .pop        (pop),
                .head       (head),
                .head_valid (head_valid),
                .next_valid (next_valid),
                .lost       (lane_lost[lane])
            );

            xmux_lane_reader u_reader (
                .clk            (core_clk),
                .rst_n          (read_rst_n),
                .scan_en        (scan_en),
                .lane_enable    (cfg_lane_en[lane]),
                .mode           (grid_mode[2*lane +: 2]),
                .target         (grid_target),
                .grid_rd0       (grid_rd0),
                .grid_rd1       (grid_rd1),
                .head           (head),
                .head_valid     (head_valid),
                .next_valid     (next_valid),
                .pop            (pop),
                .alive          (grid_alive[lane]),
                .held           (grid_held[lane]),
                .seen           (grid_seen[lane]),
                .seen_crossing  (grid_seen_bx[12*lane +: 12]),
                .word_valid     (word_valid),
                .word_candidate (word_candidate),
                .word_error     (word_error),
                .word           (word),
                .word_crossing  (word_crossing)
            );

            assign candidates[25*lane+25 +: 25] = {word_candidate, word_crossing, word[11:0]};

            xmux_lane_map u_map (
                .clk            (core_clk),
                .rst_n          (core_rst_n),
                .scan_en        (scan_en),
                .write_en       (cfg_map_wr && cfg_map_addr[5:4] == lane),
                .write_address  (cfg_map_addr[3:0]),
                .write_data     (cfg_map_data),
                .lookup_address (head[11:8]),
                .lookup_entry   (map_entry),
                .read_address   (cfg_rd_addr[3:0]),
                .read_entry     (map_read[lane])
            );

            xmux_history u_history (
                .clk       (core_clk),
                .rst_n     (core_rst_n),
                .scan_en   (scan_en),
                .shift     (history_shift),
                .candidate (candidates[25*lane+25 +: 25]),
                .entries   (histories[225*lane+225 +: 225])
            );

            xmux_classify u_classify (
                .word_valid      (word_valid),
                .word_candidate  (word_candidate),
                .word_error      (word_error),
                .word_type       (word[31:29]),
                .key             (candidates[25*lane+25 +: 24]),
                .map_entry       (map_entry),
                .lower_current   (candidates[25*lane +: 25]),
                .lower_history   (histories[225*lane +: 225]),
                .upper_history   (histories[225*lane+450 +: 225]),
                .accept          (accept),
                .configuration   (configuration),
                .mask            (mask),
                .error_event     (events[4*lane]),
                .filtered_event  (events[4*lane+1]),
                .duplicate_event (events[4*lane+2])
            );

            // staged words are of type 001 or 111, so only the configuration flag is kept
            xmux_stage_fifo #(
                .DEPTH (STAGE_DEPTH),
                .WIDTH (36)
            ) u_stage (
                .clk      (core_clk),
                .rst_n    (core_rst_n),
                .scan_en  (scan_en),
                .accept   (accept),
                .entry_in ({word[28:0], mask, configuration}),
                .pop      (stage_pop[lane]),
                .valid    (stage_valid[lane]),
                .head     (stage_head[lane]),
                .overflow (events[4*lane+3])
            );
        end
    endgenerate

    // staging read ports
    assign stg0_valid = stage_valid[0];
    assign stg1_valid = stage_valid[1];
    assign stg2_valid = stage_valid[2];
    assign stg3_valid = stage_valid[3];
    assign stg0_word = {stage_head[0][0], stage_head[0][0], 1'b1, stage_head[0][35:7]};
    assign stg1_word = {stage_head[1][0], stage_head[1][0], 1'b1, stage_head[1][35:7]};
    assign stg2_word = {stage_head[2][0], stage_head[2][0], 1'b1, stage_head[2][35:7]};
    assign stg3_word = {stage_head[3][0], stage_head[3][0], 1'b1, stage_head[3][35:7]};
    assign stg0_mask = stage_head[0][6:1];
    assign stg1_mask = stage_head[1][6:1];
    assign stg2_mask = stage_head[2][6:1];
    assign stg3_mask = stage_head[3][6:1];
    assign stg0_cfg = stage_head[0][0];
    assign stg1_cfg = stage_head[1][0];
    assign stg2_cfg = stage_head[2][0];
    assign stg3_cfg = stage_head[3][0];

    // counters and read-back
    xmux_quad_counters u_counters (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .events        (events),
        .lane_lost     (lane_lost),
        .clear         (cfg_cnt_clr),
        .clear_address (cfg_cnt_addr),
        .read_address  (cfg_rd_addr[3:0]),
        .read_value    (counter_value)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_data <= 16'd0;
        end else if (cfg_rd_sel) begin
            read_data <= cfg_rd_addr[5:4] == 2'b00 ? counter_value : 16'd0;
        end else begin
            read_data <= {8'd0, map_read[cfg_rd_addr[5:4]]};
        end
    end

    assign cfg_rdata = read_data;

endmodule

module pickerel_xmux (
    input  wire         core_clk,
    input  wire         fwd_clk0,
    input  wire         fwd_clk1,
    input  wire         fwd_clk2,
    input  wire         bx_clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire [15:0]  lane0_data,
    input  wire [15:0]  lane1_data,
    input  wire [15:0]  lane2_data,
    input  wire [15:0]  lane3_data,
    input  wire [15:0]  lane4_data,
    input  wire [15:0]  lane5_data,
    input  wire [15:0]  lane6_data,
    input  wire [15:0]  lane7_data,
    input  wire [15:0]  lane8_data,
    input  wire [15:0]  lane9_data,
    input  wire [15:0]  lane10_data,
    input  wire [15:0]  lane11_data,
    input  wire         lane0_frame,
    input  wire         lane1_frame,
    input  wire         lane2_frame,
    input  wire         lane3_frame,
    input  wire         lane4_frame,
    input  wire         lane5_frame,
    input  wire         lane6_frame,
    input  wire         lane7_frame,
    input  wire         lane8_frame,
    input  wire         lane9_frame,
    input  wire         lane10_frame,
    input  wire         lane11_frame,
    output wire [63:0]  sec0_data,
    output wire [63:0]  sec1_data,
    output wire [63:0]  sec2_data,
    output wire [63:0]  sec3_data,
    output wire [63:0]  sec4_data,
    output wire [63:0]  sec5_data,
    output wire         sec0_valid,
    output wire         sec1_valid,
    output wire         sec2_valid,
    output wire         sec3_valid,
    output wire         sec4_valid,
    output wire         sec5_valid,
    input  wire [71:0]  ro_in_data,
    input  wire         ro_in_valid,
    output wire [71:0]  ro_out_data,
    output wire         ro_out_valid
);

    wire         core_rst_n;
    wire         quad0_rst_n;
    wire         quad1_rst_n;
    wire         quad2_rst_n;
    wire         grid_rst_n;
    wire         head0_rst_n;
    wire         head1_rst_n;
    wire         head2_rst_n;
    wire         head3_rst_n;
    wire         head4_rst_n;
    wire         head5_rst_n;
    wire         head6_rst_n;
    wire         head7_rst_n;
    wire         head8_rst_n;
    wire         head9_rst_n;
    wire         head10_rst_n;
    wire         head11_rst_n;
    wire         arbiter_rst_n;
    wire         alloc0_rst_n;
    wire         alloc1_rst_n;
    wire         alloc2_rst_n;
    wire         alloc3_rst_n;
    wire         alloc4_rst_n;
    wire         alloc5_rst_n;
    wire         seq0_rst_n;
    wire         seq1_rst_n;
    wire         seq2_rst_n;
    wire         seq3_rst_n;
    wire         seq4_rst_n;
    wire         seq5_rst_n;
    wire         config_rst_n;
    wire [7:0]   quad0_scan_out;
    wire [7:0]   quad1_scan_out;
    wire [11:0]  lane_alive;
    wire [11:0]  lane_held;
    wire [11:0]  lane_seen;
    wire [143:0] lane_seen_bx;
    wire [24:0]  quad0_nbr_hi;
    wire [24:0]  quad1_nbr_lo;
    wire [24:0]  quad1_nbr_hi;
    wire [24:0]  quad2_nbr_lo;
    wire [11:0]  stg_valid;
    wire [383:0] stg_word;
    wire [71:0]  stg_mask;
    wire [11:0]  stg_cfg;
    wire [11:0]  stg_pop;
    wire         rd0;
    wire         rd1;
    wire         next_rd1;
    wire         next_first3;
    wire [11:0]  bx_now;
    wire [17:0]  bx_bases;
    wire [7:0]   ring;
    wire [7:0]   next_ring;
    wire [7:0]   retire_row;
    wire [23:0]  lane_mode;
    wire [11:0]  grid_target;
    wire [11:0]  entry_valid;
    wire [383:0] entry_word;
    wire [71:0]  entry_mask;
    wire [11:0]  entry_cfg;
    wire [95:0]  entry_index;
    wire [11:0]  entry_outside;
    wire [71:0]  clear;
    wire [11:0]  cfg_grant;
    wire [71:0]  first;
    wire [71:0]  second;
    wire [71:0]  first_q;
    wire [71:0]  second_q;
    wire [11:0]  cfg_grant_q;
    wire [11:0]  held;
    wire [23:0]  outside_count;
    wire [5:0]   first_valid;
    wire [191:0] first_word;
    wire [41:0]  first_distance;
    wire [5:0]   second_valid;
    wire [191:0] second_word;
    wire [41:0]  second_distance;
    wire [35:0]  read_distance;
    wire [23:0]  emit_flags;
    wire [23:0]  retire_flags;
    wire [23:0]  full_count;
    wire [23:0]  late_count;
    wire [11:0]  bank_wr_en;
    wire [107:0] bank_wr_addr;
    wire [383:0] bank_wr_data;
    wire [383:0] bank_rd_data;
    wire [5:0]   seq_rd_en;
    wire [53:0]  seq_rd_addr;
    wire         cfg_valid;
    wire [24:0]  cfg_word;
    wire [2:0]   map_wr;
    wire [5:0]   map_addr;
    wire [7:0]   map_data;
    wire         rd_sel;
    wire [5:0]   rd_addr;
    wire [2:0]   cnt_clr;
    wire [3:0]   cnt_addr;
    wire [47:0]  quad_rdata;
    wire [11:0]  lane_en;
    wire [47:0]  delay_next;
    wire [47:0]  delay_set;
    wire [5:0]   sector_clear;
    wire [5:0]   sector_block;
    wire [5:0]   count_off;
    wire         resync;
    wire         reply_valid;
    wire [31:0]  reply_word;
    wire         reply_take;
    wire [72:0]  ro_stage1;
    wire [72:0]  ro_stage2;
    wire [72:0]  ro_stage3;

    // core reset
    xmux_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    // a reset stage beside each unit, so that no reset net spans the die
    xmux_reset_stage u_quad0_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (quad0_rst_n)
    );

    xmux_reset_stage u_quad1_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (quad1_rst_n)
    );

    xmux_reset_stage u_quad2_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (quad2_rst_n)
    );

    xmux_reset_stage u_grid_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (grid_rst_n)
    );

    xmux_reset_stage u_head0_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (head0_rst_n)
    );

    xmux_reset_stage u_head1_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (head1_rst_n)
    );

    xmux_reset_stage u_head2_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (head2_rst_n)
    );

    xmux_reset_stage u_head3_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (head3_rst_n)
    );

    xmux_reset_stage u_head4_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (head4_rst_n)
    );

    xmux_reset_stage u_head5_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (head5_rst_n)
    );

    xmux_reset_stage u_head6_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (head6_rst_n)
    );

    xmux_reset_stage u_head7_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (head7_rst_n)
    );

    xmux_reset_stage u_head8_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (head8_rst_n)
    );

    xmux_reset_stage u_head9_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (head9_rst_n)
    );

    xmux_reset_stage u_head10_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (head10_rst_n)
    );

    xmux_reset_stage u_head11_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (head11_rst_n)
    );

    xmux_reset_stage u_arbiter_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (arbiter_rst_n)
    );

    xmux_reset_stage u_alloc0_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (alloc0_rst_n)
    );

    xmux_reset_stage u_alloc1_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (alloc1_rst_n)
    );

    xmux_reset_stage u_alloc2_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (alloc2_rst_n)
    );

    xmux_reset_stage u_alloc3_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (alloc3_rst_n)
    );

    xmux_reset_stage u_alloc4_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (alloc4_rst_n)
    );

    xmux_reset_stage u_alloc5_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (alloc5_rst_n)
    );

    xmux_reset_stage u_seq0_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (seq0_rst_n)
    );

    xmux_reset_stage u_seq1_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (seq1_rst_n)
    );

    xmux_reset_stage u_seq2_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (seq2_rst_n)
    );

    xmux_reset_stage u_seq3_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (seq3_rst_n)
    );

    xmux_reset_stage u_seq4_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (seq4_rst_n)
    );

    xmux_reset_stage u_seq5_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (seq5_rst_n)
    );

    xmux_reset_stage u_config_reset (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .release_n   (core_rst_n),
        .rst_stage_n (config_rst_n)
    );

    // lane quads
    xmux_quad u_quad0 (
        .fwd_clk      (fwd_clk0),
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .core_rst_n   (quad0_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (quad0_scan_out),
        .lane0_data   (lane0_data),
        .lane1_data   (lane1_data),
        .lane2_data   (lane2_data),
        .lane3_data   (lane3_data),
        .lane0_frame  (lane0_frame),
        .lane1_frame  (lane1_frame),
        .lane2_frame  (lane2_frame),
        .lane3_frame  (lane3_frame),
        .grid_rd0     (rd0),
        .grid_rd1     (rd1),
        .grid_mode    (lane_mode[7:0]),
        .grid_target  (grid_target),
        .grid_alive   (lane_alive[3:0]),
        .grid_held    (lane_held[3:0]),
        .grid_seen    (lane_seen[3:0]),
        .grid_seen_bx (lane_seen_bx[47:0]),
        .cfg_lane_en  (lane_en[3:0]),
        .cfg_map_wr   (map_wr[0]),
        .cfg_map_addr (map_addr),
        .cfg_map_data (map_data),
        .cfg_rd_sel   (rd_sel),
        .cfg_rd_addr  (rd_addr),
        .cfg_rdata    (quad_rdata[15:0]),
        .cfg_cnt_clr  (cnt_clr[0]),
        .cfg_cnt_addr (cnt_addr),
        .nbr_lo_in    (25'd0),
        .nbr_hi_in    (quad1_nbr_lo),
        .nbr_lo_out   (),
        .nbr_hi_out   (quad0_nbr_hi),
        .stg0_valid   (stg_valid[0]),
        .stg1_valid   (stg_valid[1]),
        .stg2_valid   (stg_valid[2]),
        .stg3_valid   (stg_valid[3]),
        .stg0_word    (stg_word[31:0]),
        .stg1_word    (stg_word[63:32]),
        .stg2_word    (stg_word[95:64]),
        .stg3_word    (stg_word[127:96]),
        .stg0_mask    (stg_mask[5:0]),
        .stg1_mask    (stg_mask[11:6]),
        .stg2_mask    (stg_mask[17:12]),
        .stg3_mask    (stg_mask[23:18]),
        .stg0_cfg     (stg_cfg[0]),
        .stg1_cfg     (stg_cfg[1]),
        .stg2_cfg     (stg_cfg[2]),
        .stg3_cfg     (stg_cfg[3]),
        .stg0_pop     (stg_pop[0]),
        .stg1_pop     (stg_pop[1]),
        .stg2_pop     (stg_pop[2]),
        .stg3_pop     (stg_pop[3])
    );

    xmux_quad u_quad1 (
        .fwd_clk      (fwd_clk1),
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .core_rst_n   (quad1_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (quad0_scan_out),
        .scan_out     (quad1_scan_out),
        .lane0_data   (lane4_data),
        .lane1_data   (lane5_data),
        .lane2_data   (lane6_data),
        .lane3_data   (lane7_data),
        .lane0_frame  (lane4_frame),
        .lane1_frame  (lane5_frame),
        .lane2_frame  (lane6_frame),
        .lane3_frame  (lane7_frame),
        .grid_rd0     (rd0),
        .grid_rd1     (rd1),
        .grid_mode    (lane_mode[15:8]),
        .grid_target  (grid_target),
        .grid_alive   (lane_alive[7:4]),
        .grid_held    (lane_held[7:4]),
        .grid_seen    (lane_seen[7:4]),
        .grid_seen_bx (lane_seen_bx[95:48]),
        .cfg_lane_en  (lane_en[7:4]),
        .cfg_map_wr   (map_wr[1]),
        .cfg_map_addr (map_addr),
        .cfg_map_data (map_data),
        .cfg_rd_sel   (rd_sel),
        .cfg_rd_addr  (rd_addr),
        .cfg_rdata    (quad_rdata[31:16]),
        .cfg_cnt_clr  (cnt_clr[1]),
        .cfg_cnt_addr (cnt_addr),
        .nbr_lo_in    (quad0_nbr_hi),
        .nbr_hi_in    (quad2_nbr_lo),
        .nbr_lo_out   (quad1_nbr_lo),
        .nbr_hi_out   (quad1_nbr_hi),
        .stg0_valid   (stg_valid[4]),
        .stg1_valid   (stg_valid[5]),
        .stg2_valid   (stg_valid[6]),
        .stg3_valid   (stg_valid[7]),
        .stg0_word    (stg_word[159:128]),
        .stg1_word    (stg_word[191:160]),
        .stg2_word    (stg_word[223:192]),
        .stg3_word    (stg_word[255:224]),
        .stg0_mask    (stg_mask[29:24]),
        .stg1_mask    (stg_mask[35:30]),
        .stg2_mask    (stg_mask[41:36]),
        .stg3_mask    (stg_mask[47:42]),
        .stg0_cfg     (stg_cfg[4]),
        .stg1_cfg     (stg_cfg[5]),
        .stg2_cfg     (stg_cfg[6]),
        .stg3_cfg     (stg_cfg[7]),
        .stg0_pop     (stg_pop[4]),
        .stg1_pop     (stg_pop[5]),
        .stg2_pop     (stg_pop[6]),
        .stg3_pop     (stg_pop[7])
    );

    xmux_quad u_quad2 (
        .fwd_clk      (fwd_clk2),
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .core_rst_n   (quad2_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (quad1_scan_out),
        .scan_out     (scan_out),
        .lane0_data   (lane8_data),
        .lane1_data   (lane9_data),
        .lane2_data   (lane10_data),
        .lane3_data   (lane11_data),
        .lane0_frame  (lane8_frame),
        .lane1_frame  (lane9_frame),
        .lane2_frame  (lane10_frame),
        .lane3_frame  (lane11_frame),
        .grid_rd0     (rd0),
        .grid_rd1     (rd1),
        .grid_mode    (lane_mode[23:16]),
        .grid_target  (grid_target),
        .grid_alive   (lane_alive[11:8]),
        .grid_held    (lane_held[11:8]),
        .grid_seen    (lane_seen[11:8]),
        .grid_seen_bx (lane_seen_bx[143:96]),
        .cfg_lane_en  (lane_en[11:8]),
        .cfg_map_wr   (map_wr[2]),
        .cfg_map_addr (map_addr),
        .cfg_map_data (map_data),
        .cfg_rd_sel   (rd_sel),
        .cfg_rd_addr  (rd_addr),
        .cfg_rdata    (quad_rdata[47:32]),
        .cfg_cnt_clr  (cnt_clr[2]),
        .cfg_cnt_addr (cnt_addr),
        .nbr_lo_in    (quad1_nbr_hi),
        .nbr_hi_in    (25'd0),
        .nbr_lo_out   (quad2_nbr_lo),
        .nbr_hi_out   (),
        .stg0_valid   (stg_valid[8]),
        .stg1_valid   (stg_valid[9]),
        .stg2_valid   (stg_valid[10]),
        .stg3_valid   (stg_valid[11]),
        .stg0_word    (stg_word[287:256]),
        .stg1_word    (stg_word[319:288]),
        .stg2_word    (stg_word[351:320]),
        .stg3_word    (stg_word[383:352]),
        .stg0_mask    (stg_mask[53:48]),
        .stg1_mask    (stg_mask[59:54]),
        .stg2_mask    (stg_mask[65:60]),
        .stg3_mask    (stg_mask[71:66]),
        .stg0_cfg     (stg_cfg[8]),
        .stg1_cfg     (stg_cfg[9]),
        .stg2_cfg     (stg_cfg[10]),
        .stg3_cfg     (stg_cfg[11]),
        .stg0_pop     (stg_pop[8]),
        .stg1_pop     (stg_pop[9]),
        .stg2_pop     (stg_pop[10]),
        .stg3_pop     (stg_pop[11])
    );

    // crossing grid and alignment
    xmux_grid u_grid (
        .clk                (core_clk),
        .rst_n              (grid_rst_n),
        .resync             (resync),
        .lane_alive         (lane_alive),
        .lane_held          (lane_held),
        .lane_seen          (lane_seen),
        .lane_seen_bx       (lane_seen_bx),
        .rd0                (rd0),
        .rd1                (rd1),
        .next_rd1           (next_rd1),
        .next_first3        (next_first3),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .next_ring          (next_ring),
        .retire_row         (retire_row),
        .lane_mode          (lane_mode),
        .target             (grid_target)
    );

    // head registers
    xmux_head u_head0 (
        .clk                (core_clk),
        .rst_n              (head0_rst_n),
        .scan_en            (scan_en),
        .stg_valid          (stg_valid[0]),
        .stg_word           (stg_word[31:0]),
        .stg_mask           (stg_mask[5:0]),
        .stg_cfg            (stg_cfg[0]),
        .stg_pop            (stg_pop[0]),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .advance            (rd1),
        .clear              (clear[5:0]),
        .cfg_taken          (cfg_grant[0]),
        .entry_valid        (entry_valid[0]),
        .entry_word         (entry_word[31:0]),
        .entry_mask         (entry_mask[5:0]),
        .entry_cfg          (entry_cfg[0]),
        .entry_index        (entry_index[7:0]),
        .entry_outside      (entry_outside[0])
    );

    xmux_head u_head1 (
        .clk                (core_clk),
        .rst_n              (head1_rst_n),
        .scan_en            (scan_en),
        .stg_valid          (stg_valid[1]),
        .stg_word           (stg_word[63:32]),
        .stg_mask           (stg_mask[11:6]),
        .stg_cfg            (stg_cfg[1]),
        .stg_pop            (stg_pop[1]),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .advance            (rd1),
        .clear              (clear[11:6]),
        .cfg_taken          (cfg_grant[1]),
        .entry_valid        (entry_valid[1]),
        .entry_word         (entry_word[63:32]),
        .entry_mask         (entry_mask[11:6]),
        .entry_cfg          (entry_cfg[1]),
        .entry_index        (entry_index[15:8]),
        .entry_outside      (entry_outside[1])
    );

    xmux_head u_head2 (
        .clk                (core_clk),
        .rst_n              (head2_rst_n),
        .scan_en            (scan_en),
        .stg_valid          (stg_valid[2]),
        .stg_word           (stg_word[95:64]),
        .stg_mask           (stg_mask[17:12]),
        .stg_cfg            (stg_cfg[2]),
        .stg_pop            (stg_pop[2]),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .advance            (rd1),
        .clear              (clear[17:12]),
        .cfg_taken          (cfg_grant[2]),
        .entry_valid        (entry_valid[2]),
        .entry_word         (entry_word[95:64]),
        .entry_mask         (entry_mask[17:12]),
        .entry_cfg          (entry_cfg[2]),
        .entry_index        (entry_index[23:16]),
        .entry_outside      (entry_outside[2])
    );

    xmux_head u_head3 (
        .clk                (core_clk),
        .rst_n              (head3_rst_n),
        .scan_en            (scan_en),
        .stg_valid          (stg_valid[3]),
        .stg_word           (stg_word[127:96]),
        .stg_mask           (stg_mask[23:18]),
        .stg_cfg            (stg_cfg[3]),
        .stg_pop            (stg_pop[3]),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .advance            (rd1),
        .clear              (clear[23:18]),
        .cfg_taken          (cfg_grant[3]),
        .entry_valid        (entry_valid[3]),
        .entry_word         (entry_word[127:96]),
        .entry_mask         (entry_mask[23:18]),
        .entry_cfg          (entry_cfg[3]),
        .entry_index        (entry_index[31:24]),
        .entry_outside      (entry_outside[3])
    );

    xmux_head u_head4 (
        .clk                (core_clk),
        .rst_n              (head4_rst_n),
        .scan_en            (scan_en),
        .stg_valid          (stg_valid[4]),
        .stg_word           (stg_word[159:128]),
        .stg_mask           (stg_mask[29:24]),
        .stg_cfg            (stg_cfg[4]),
        .stg_pop            (stg_pop[4]),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .advance            (rd1),
        .clear              (clear[29:24]),
        .cfg_taken          (cfg_grant[4]),
        .entry_valid        (entry_valid[4]),
        .entry_word         (entry_word[159:128]),
        .entry_mask         (entry_mask[29:24]),
        .entry_cfg          (entry_cfg[4]),
        .entry_index        (entry_index[39:32]),
        .entry_outside      (entry_outside[4])
    );

    xmux_head u_head5 (
        .clk                (core_clk),
        .rst_n              (head5_rst_n),
        .scan_en            (scan_en),
        .stg_valid          (stg_valid[5]),
        .stg_word           (stg_word[191:160]),
        .stg_mask           (stg_mask[35:30]),
        .stg_cfg            (stg_cfg[5]),
        .stg_pop            (stg_pop[5]),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .advance            (rd1),
        .clear              (clear[35:30]),
        .cfg_taken          (cfg_grant[5]),
        .entry_valid        (entry_valid[5]),
        .entry_word         (entry_word[191:160]),
        .entry_mask         (entry_mask[35:30]),
        .entry_cfg          (entry_cfg[5]),
        .entry_index        (entry_index[47:40]),
        .entry_outside      (entry_outside[5])
    );

    xmux_head u_head6 (
        .clk                (core_clk),
        .rst_n              (head6_rst_n),
        .scan_en            (scan_en),
        .stg_valid          (stg_valid[6]),
        .stg_word           (stg_word[223:192]),
        .stg_mask           (stg_mask[41:36]),
        .stg_cfg            (stg_cfg[6]),
        .stg_pop            (stg_pop[6]),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .advance            (rd1),
        .clear              (clear[41:36]),
        .cfg_taken          (cfg_grant[6]),
        .entry_valid        (entry_valid[6]),
        .entry_word         (entry_word[223:192]),
        .entry_mask         (entry_mask[41:36]),
        .entry_cfg          (entry_cfg[6]),
        .entry_index        (entry_index[55:48]),
        .entry_outside      (entry_outside[6])
    );

    xmux_head u_head7 (
        .clk                (core_clk),
        .rst_n              (head7_rst_n),
        .scan_en            (scan_en),
        .stg_valid          (stg_valid[7]),
        .stg_word           (stg_word[255:224]),
        .stg_mask           (stg_mask[47:42]),
        .stg_cfg            (stg_cfg[7]),
        .stg_pop            (stg_pop[7]),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .advance            (rd1),
        .clear              (clear[47:42]),
        .cfg_taken          (cfg_grant[7]),
        .entry_valid        (entry_valid[7]),
        .entry_word         (entry_word[255:224]),
        .entry_mask         (entry_mask[47:42]),
        .entry_cfg          (entry_cfg[7]),
        .entry_index        (entry_index[63:56]),
        .entry_outside      (entry_outside[7])
    );

    xmux_head u_head8 (
        .clk                (core_clk),
        .rst_n              (head8_rst_n),
        .scan_en            (scan_en),
        .stg_valid          (stg_valid[8]),
        .stg_word           (stg_word[287:256]),
        .stg_mask           (stg_mask[53:48]),
        .stg_cfg            (stg_cfg[8]),
        .stg_pop            (stg_pop[8]),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .advance            (rd1),
        .clear              (clear[53:48]),
        .cfg_taken          (cfg_grant[8]),
        .entry_valid        (entry_valid[8]),
        .entry_word         (entry_word[287:256]),
        .entry_mask         (entry_mask[53:48]),
        .entry_cfg          (entry_cfg[8]),
        .entry_index        (entry_index[71:64]),
        .entry_outside      (entry_outside[8])
    );

    xmux_head u_head9 (
        .clk                (core_clk),
        .rst_n              (head9_rst_n),
        .scan_en            (scan_en),
        .stg_valid          (stg_valid[9]),
        .stg_word           (stg_word[319:288]),
        .stg_mask           (stg_mask[59:54]),
        .stg_cfg            (stg_cfg[9]),
        .stg_pop            (stg_pop[9]),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .advance            (rd1),
        .clear              (clear[59:54]),
        .cfg_taken          (cfg_grant[9]),
        .entry_valid        (entry_valid[9]),
        .entry_word         (entry_word[319:288]),
        .entry_mask         (entry_mask[59:54]),
        .entry_cfg          (entry_cfg[9]),
        .entry_index        (entry_index[79:72]),
        .entry_outside      (entry_outside[9])
    );

    xmux_head u_head10 (
        .clk                (core_clk),
        .rst_n              (head10_rst_n),
        .scan_en            (scan_en),
        .stg_valid          (stg_valid[10]),
        .stg_word           (stg_word[351:320]),
        .stg_mask           (stg_mask[65:60]),
        .stg_cfg            (stg_cfg[10]),
        .stg_pop            (stg_pop[10]),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .advance            (rd1),
        .clear              (clear[65:60]),
        .cfg_taken          (cfg_grant[10]),
        .entry_valid        (entry_valid[10]),
        .entry_word         (entry_word[351:320]),
        .entry_mask         (entry_mask[65:60]),
        .entry_cfg          (entry_cfg[10]),
        .entry_index        (entry_index[87:80]),
        .entry_outside      (entry_outside[10])
    );

    xmux_head u_head11 (
        .clk                (core_clk),
        .rst_n              (head11_rst_n),
        .scan_en            (scan_en),
        .stg_valid          (stg_valid[11]),
        .stg_word           (stg_word[383:352]),
        .stg_mask           (stg_mask[71:66]),
        .stg_cfg            (stg_cfg[11]),
        .stg_pop            (stg_pop[11]),
        .bx_now             (bx_now),
        .bx_bases           (bx_bases),
        .ring               (ring),
        .advance            (rd1),
        .clear              (clear[71:66]),
        .cfg_taken          (cfg_grant[11]),
        .entry_valid        (entry_valid[11]),
        .entry_word         (entry_word[383:352]),
        .entry_mask         (entry_mask[71:66]),
        .entry_cfg          (entry_cfg[11]),
        .entry_index        (entry_index[95:88]),
        .entry_outside      (entry_outside[11])
    );

    // sector picks
    xmux_arbiter u_arbiter (
        .clk                (core_clk),
        .rst_n              (arbiter_rst_n),
        .held               (held),
        .entry_valid        (entry_valid),
        .entry_mask         (entry_mask),
        .entry_cfg          (entry_cfg),
        .entry_outside      (entry_outside),
        .clear              (clear),
        .cfg_grant          (cfg_grant),
        .first              (first),
        .second             (second),
        .first_q            (first_q),
        .second_q           (second_q),
        .cfg_grant_q        (cfg_grant_q),
        .outside_count      (outside_count)
    );

    // copies of the heads and the picked words of each sector
    xmux_xbar u_xbar (
        .clk                (core_clk),
        .entry_word         (entry_word),
        .entry_index        (entry_index),
        .next_ring          (next_ring),
        .advance            (rd1),
        .first              (first),
        .second             (second),
        .first_q            (first_q),
        .second_q           (second_q),
        .cfg_grant_q        (cfg_grant_q),
        .first_valid        (first_valid),
        .first_word         (first_word),
        .first_distance     (first_distance),
        .second_valid       (second_valid),
        .second_word        (second_word),
        .second_distance    (second_distance),
        .cfg_valid          (cfg_valid),
        .cfg_word           (cfg_word)
    );

    // bank and slot allocation, one unit a sector: sector S writes banks
    // 2S (low) and 2S+1 (high)
    xmux_allocator u_alloc0 (
        .clk                (core_clk),
        .rst_n              (alloc0_rst_n),
        .advance            (rd1),
        .ring               (ring),
        .next_first3        (next_first3),
        .next_rd1           (next_rd1),
        .delay_set          (delay_set[7:0]),
        .sector_clear       (sector_clear[0]),
        .count_off          (count_off[0]),
        .first_valid        (first_valid[0]),
        .first_word         (first_word[31:0]),
        .first_distance     (first_distance[6:0]),
        .second_valid       (second_valid[0]),
        .second_word        (second_word[31:0]),
        .second_distance    (second_distance[6:0]),
        .outside_count      (outside_count[3:0]),
        .read_distance      (read_distance[5:0]),
        .held               (held[1:0]),
        .emit_flags         (emit_flags[3:0]),
        .retire_flags       (retire_flags[3:0]),
        .full_count         (full_count[3:0]),
        .late_count         (late_count[3:0]),
        .low_wr_en          (bank_wr_en[0]),
        .low_wr_addr        (bank_wr_addr[8:0]),
        .low_wr_data        (bank_wr_data[31:0]),
        .high_wr_en         (bank_wr_en[1]),
        .high_wr_addr       (bank_wr_addr[17:9]),
        .high_wr_data       (bank_wr_data[63:32])
    );

    xmux_allocator u_alloc1 (
        .clk                (core_clk),
        .rst_n              (alloc1_rst_n),
        .advance            (rd1),
        .ring               (ring),
        .next_first3        (next_first3),
        .next_rd1           (next_rd1),
        .delay_set          (delay_set[15:8]),
        .sector_clear       (sector_clear[1]),
        .count_off          (count_off[1]),
        .first_valid        (first_valid[1]),
        .first_word         (first_word[63:32]),
        .first_distance     (first_distance[13:7]),
        .second_valid       (second_valid[1]),
        .second_word        (second_word[63:32]),
        .second_distance    (second_distance[13:7]),
        .outside_count      (outside_count[7:4]),
        .read_distance      (read_distance[11:6]),
        .held               (held[3:2]),
        .emit_flags         (emit_flags[7:4]),
        .retire_flags       (retire_flags[7:4]),
        .full_count         (full_count[7:4]),
        .late_count         (late_count[7:4]),
        .low_wr_en          (bank_wr_en[2]),
        .low_wr_addr        (bank_wr_addr[26:18]),
        .low_wr_data        (bank_wr_data[95:64]),
        .high_wr_en         (bank_wr_en[3]),
        .high_wr_addr       (bank_wr_addr[35:27]),
        .high_wr_data       (bank_wr_data[127:96])
    );

    xmux_allocator u_alloc2 (
        .clk                (core_clk),
        .rst_n              (alloc2_rst_n),
        .advance            (rd1),
        .ring               (ring),
        .next_first3        (next_first3),
        .next_rd1           (next_rd1),
        .delay_set          (delay_set[23:16]),
        .sector_clear       (sector_clear[2]),
        .count_off          (count_off[2]),
        .first_valid        (first_valid[2]),
        .first_word         (first_word[95:64]),
        .first_distance     (first_distance[20:14]),
        .second_valid       (second_valid[2]),
        .second_word        (second_word[95:64]),
        .second_distance    (second_distance[20:14]),
        .outside_count      (outside_count[11:8]),
        .read_distance      (read_distance[17:12]),
        .held               (held[5:4]),
        .emit_flags         (emit_flags[11:8]),
        .retire_flags       (retire_flags[11:8]),
        .full_count         (full_count[11:8]),
        .late_count         (late_count[11:8]),
        .low_wr_en          (bank_wr_en[4]),
        .low_wr_addr        (bank_wr_addr[44:36]),
        .low_wr_data        (bank_wr_data[159:128]),
        .high_wr_en         (bank_wr_en[5]),
        .high_wr_addr       (bank_wr_addr[53:45]),
        .high_wr_data       (bank_wr_data[191:160])
    );

    xmux_allocator u_alloc3 (
        .clk                (core_clk),
        .rst_n              (alloc3_rst_n),
        .advance            (rd1),
        .ring               (ring),
        .next_first3        (next_first3),
        .next_rd1           (next_rd1),
        .delay_set          (delay_set[31:24]),
        .sector_clear       (sector_clear[3]),
        .count_off          (count_off[3]),
        .first_valid        (first_valid[3]),
        .first_word         (first_word[127:96]),
        .first_distance     (first_distance[27:21]),
        .second_valid       (second_valid[3]),
        .second_word        (second_word[127:96]),
        .second_distance    (second_distance[27:21]),
        .outside_count      (outside_count[15:12]),
        .read_distance      (read_distance[23:18]),
        .held               (held[7:6]),
        .emit_flags         (emit_flags[15:12]),
        .retire_flags       (retire_flags[15:12]),
        .full_count         (full_count[15:12]),
        .late_count         (late_count[15:12]),
        .low_wr_en          (bank_wr_en[6]),
        .low_wr_addr        (bank_wr_addr[62:54]),
        .low_wr_data        (bank_wr_data[223:192]),
        .high_wr_en         (bank_wr_en[7]),
        .high_wr_addr       (bank_wr_addr[71:63]),
        .high_wr_data       (bank_wr_data[255:224])
    );

    xmux_allocator u_alloc4 (
        .clk                (core_clk),
        .rst_n              (alloc4_rst_n),
        .advance            (rd1),
        .ring               (ring),
        .next_first3        (next_first3),
        .next_rd1           (next_rd1),
        .delay_set          (delay_set[39:32]),
        .sector_clear       (sector_clear[4]),
        .count_off          (count_off[4]),
        .first_valid        (first_valid[4]),
        .first_word         (first_word[159:128]),
        .first_distance     (first_distance[34:28]),
        .second_valid       (second_valid[4]),
        .second_word        (second_word[159:128]),
        .second_distance    (second_distance[34:28]),
        .outside_count      (outside_count[19:16]),
        .read_distance      (read_distance[29:24]),
        .held               (held[9:8]),
        .emit_flags         (emit_flags[19:16]),
        .retire_flags       (retire_flags[19:16]),
        .full_count         (full_count[19:16]),
        .late_count         (late_count[19:16]),
        .low_wr_en          (bank_wr_en[8]),
        .low_wr_addr        (bank_wr_addr[80:72]),
        .low_wr_data        (bank_wr_data[287:256]),
        .high_wr_en         (bank_wr_en[9]),
        .high_wr_addr       (bank_wr_addr[89:81]),
        .high_wr_data       (bank_wr_data[319:288])
    );

    xmux_allocator u_alloc5 (
        .clk                (core_clk),
        .rst_n              (alloc5_rst_n),
        .advance            (rd1),
        .ring               (ring),
        .next_first3        (next_first3),
        .next_rd1           (next_rd1),
        .delay_set          (delay_set[47:40]),
        .sector_clear       (sector_clear[5]),
        .count_off          (count_off[5]),
        .first_valid        (first_valid[5]),
        .first_word         (first_word[191:160]),
        .first_distance     (first_distance[41:35]),
        .second_valid       (second_valid[5]),
        .second_word        (second_word[191:160]),
        .second_distance    (second_distance[41:35]),
        .outside_count      (outside_count[23:20]),
        .read_distance      (read_distance[35:30]),
        .held               (held[11:10]),
        .emit_flags         (emit_flags[23:20]),
        .retire_flags       (retire_flags[23:20]),
        .full_count         (full_count[23:20]),
        .late_count         (late_count[23:20]),
        .low_wr_en          (bank_wr_en[10]),
        .low_wr_addr        (bank_wr_addr[98:90]),
        .low_wr_data        (bank_wr_data[351:320]),
        .high_wr_en         (bank_wr_en[11]),
        .high_wr_addr       (bank_wr_addr[107:99]),
        .high_wr_data       (bank_wr_data[383:352])
    );

    // banks: sector S reads banks 2S and 2S+1 at one address
    xmux_bank u_bank0 (
        .clk                (core_clk),
        .wr_en              (bank_wr_en[0]),
        .wr_addr            (bank_wr_addr[8:0]),
        .wr_data            (bank_wr_data[31:0]),
        .rd_en              (seq_rd_en[0]),
        .rd_addr            (seq_rd_addr[8:0]),
        .rd_data            (bank_rd_data[31:0])
    );

    xmux_bank u_bank1 (
        .clk                (core_clk),
        .wr_en              (bank_wr_en[1]),
        .wr_addr            (bank_wr_addr[17:9]),
        .wr_data            (bank_wr_data[63:32]),
        .rd_en              (seq_rd_en[0]),
        .rd_addr            (seq_rd_addr[8:0]),
        .rd_data            (bank_rd_data[63:32])
    );

    xmux_bank u_bank2 (
        .clk                (core_clk),
        .wr_en              (bank_wr_en[2]),
        .wr_addr            (bank_wr_addr[26:18]),
        .wr_data            (bank_wr_data[95:64]),
        .rd_en              (seq_rd_en[1]),
        .rd_addr            (seq_rd_addr[17:9]),
        .rd_data            (bank_rd_data[95:64])
    );

    xmux_bank u_bank3 (
        .clk                (core_clk),
        .wr_en              (bank_wr_en[3]),
        .wr_addr            (bank_wr_addr[35:27]),
        .wr_data            (bank_wr_data[127:96]),
        .rd_en              (seq_rd_en[1]),
        .rd_addr            (seq_rd_addr[17:9]),
        .rd_data            (bank_rd_data[127:96])
    );

    xmux_bank u_bank4 (
        .clk                (core_clk),
        .wr_en              (bank_wr_en[4]),
        .wr_addr            (bank_wr_addr[44:36]),
        .wr_data            (bank_wr_data[159:128]),
        .rd_en              (seq_rd_en[2]),
        .rd_addr            (seq_rd_addr[26:18]),
        .rd_data            (bank_rd_data[159:128])
    );

    xmux_bank u_bank5 (
        .clk                (core_clk),
        .wr_en              (bank_wr_en[5]),
        .wr_addr            (bank_wr_addr[53:45]),
        .wr_data            (bank_wr_data[191:160]),
        .rd_en              (seq_rd_en[2]),
        .rd_addr            (seq_rd_addr[26:18]),
        .rd_data            (bank_rd_data[191:160])
    );

    xmux_bank u_bank6 (
        .clk                (core_clk),
        .wr_en              (bank_wr_en[6]),
        .wr_addr            (bank_wr_addr[62:54]),
        .wr_data            (bank_wr_data[223:192]),
        .rd_en              (seq_rd_en[3]),
        .rd_addr            (seq_rd_addr[35:27]),
        .rd_data            (bank_rd_data[223:192])
    );

    xmux_bank u_bank7 (
        .clk                (core_clk),
        .wr_en              (bank_wr_en[7]),
        .wr_addr            (bank_wr_addr[71:63]),
        .wr_data            (bank_wr_data[255:224]),
        .rd_en              (seq_rd_en[3]),
        .rd_addr            (seq_rd_addr[35:27]),
        .rd_data            (bank_rd_data[255:224])
    );

    xmux_bank u_bank8 (
        .clk                (core_clk),
        .wr_en              (bank_wr_en[8]),
        .wr_addr            (bank_wr_addr[80:72]),
        .wr_data            (bank_wr_data[287:256]),
        .rd_en              (seq_rd_en[4]),
        .rd_addr            (seq_rd_addr[44:36]),
        .rd_data            (bank_rd_data[287:256])
    );

    xmux_bank u_bank9 (
        .clk                (core_clk),
        .wr_en              (bank_wr_en[9]),
        .wr_addr            (bank_wr_addr[89:81]),
        .wr_data            (bank_wr_data[319:288]),
        .rd_en              (seq_rd_en[4]),
        .rd_addr            (seq_rd_addr[44:36]),
        .rd_data            (bank_rd_data[319:288])
    );

    xmux_bank u_bank10 (
        .clk                (core_clk),
        .wr_en              (bank_wr_en[10]),
        .wr_addr            (bank_wr_addr[98:90]),
        .wr_data            (bank_wr_data[351:320]),
        .rd_en              (seq_rd_en[5]),
        .rd_addr            (seq_rd_addr[53:45]),
        .rd_data            (bank_rd_data[351:320])
    );

    xmux_bank u_bank11 (
        .clk                (core_clk),
        .wr_en              (bank_wr_en[11]),
        .wr_addr            (bank_wr_addr[107:99]),
        .wr_data            (bank_wr_data[383:352]),
        .rd_en              (seq_rd_en[5]),
        .rd_addr            (seq_rd_addr[53:45]),
        .rd_data            (bank_rd_data[383:352])
    );

    // sector sequencers; sector 0 also carries the read-back replies
    xmux_sequencer u_seq0 (
        .clk                (core_clk),
        .rst_n              (seq0_rst_n),
        .scan_en            (scan_en),
        .advance            (rd1),
        .next_rd1           (next_rd1),
        .next_ring          (next_ring),
        .delay_next         (delay_next[7:0]),
        .read_distance      (read_distance[5:0]),
        .emit_flags         (emit_flags[3:0]),
        .retire_row         (retire_row),
        .retire_flags       (retire_flags[3:0]),
        .sector_clear       (sector_clear[0]),
        .blocked            (sector_block[0]),
        .rd_en              (seq_rd_en[0]),
        .rd_addr            (seq_rd_addr[8:0]),
        .rd_data_low        (bank_rd_data[31:0]),
        .rd_data_high       (bank_rd_data[63:32]),
        .reply_valid        (reply_valid),
        .reply_word         (reply_word),
        .reply_take         (reply_take),
        .sec_data           (sec0_data),
        .sec_valid          (sec0_valid)
    );

    xmux_sequencer u_seq1 (
        .clk                (core_clk),
        .rst_n              (seq1_rst_n),
        .scan_en            (scan_en),
        .advance            (rd1),
        .next_rd1           (next_rd1),
        .next_ring          (next_ring),
        .delay_next         (delay_next[15:8]),
        .read_distance      (read_distance[11:6]),
        .emit_flags         (emit_flags[7:4]),
        .retire_row         (retire_row),
        .retire_flags       (retire_flags[7:4]),
        .sector_clear       (sector_clear[1]),
        .blocked            (sector_block[1]),
        .rd_en              (seq_rd_en[1]),
        .rd_addr            (seq_rd_addr[17:9]),
        .rd_data_low        (bank_rd_data[95:64]),
        .rd_data_high       (bank_rd_data[127:96]),
        .reply_valid        (1'b0),
        .reply_word         (32'd0),
        .reply_take         (),
        .sec_data           (sec1_data),
        .sec_valid          (sec1_valid)
    );

    xmux_sequencer u_seq2 (
        .clk                (core_clk),
        .rst_n              (seq2_rst_n),
        .scan_en            (scan_en),
        .advance            (rd1),
        .next_rd1           (next_rd1),
        .next_ring          (next_ring),
        .delay_next         (delay_next[23:16]),
        .read_distance      (read_distance[17:12]),
        .emit_flags         (emit_flags[11:8]),
        .retire_row         (retire_row),
        .retire_flags       (retire_flags[11:8]),
        .sector_clear       (sector_clear[2]),
        .blocked            (sector_block[2]),
        .rd_en              (seq_rd_en[2]),
        .rd_addr            (seq_rd_addr[26:18]),
        .rd_data_low        (bank_rd_data[159:128]),
        .rd_data_high       (bank_rd_data[191:160]),
        .reply_valid        (1'b0),
        .reply_word         (32'd0),
        .reply_take         (),
        .sec_data           (sec2_data),
        .sec_valid          (sec2_valid)
    );

    xmux_sequencer u_seq3 (
        .clk                (core_clk),
        .rst_n              (seq3_rst_n),
        .scan_en            (scan_en),
        .advance            (rd1),
        .next_rd1           (next_rd1),
        .next_ring          (next_ring),
        .delay_next         (delay_next[31:24]),
        .read_distance      (read_distance[23:18]),
        .emit_flags         (emit_flags[15:12]),
        .retire_row         (retire_row),
        .retire_flags       (retire_flags[15:12]),
        .sector_clear       (sector_clear[3]),
        .blocked            (sector_block[3]),
        .rd_en              (seq_rd_en[3]),
        .rd_addr            (seq_rd_addr[35:27]),
        .rd_data_low        (bank_rd_data[223:192]),
        .rd_data_high       (bank_rd_data[255:224]),
        .reply_valid        (1'b0),
        .reply_word         (32'd0),
        .reply_take         (),
        .sec_data           (sec3_data),
        .sec_valid          (sec3_valid)
    );

    xmux_sequencer u_seq4 (
        .clk                (core_clk),
        .rst_n              (seq4_rst_n),
        .scan_en            (scan_en),
        .advance            (rd1),
        .next_rd1           (next_rd1),
        .next_ring          (next_ring),
        .delay_next         (delay_next[39:32]),
        .read_distance      (read_distance[29:24]),
        .emit_flags         (emit_flags[19:16]),
        .retire_row         (retire_row),
        .retire_flags       (retire_flags[19:16]),
        .sector_clear       (sector_clear[4]),
        .blocked            (sector_block[4]),
        .rd_en              (seq_rd_en[4]),
        .rd_addr            (seq_rd_addr[44:36]),
        .rd_data_low        (bank_rd_data[287:256]),
        .rd_data_high       (bank_rd_data[319:288]),
        .reply_valid        (1'b0),
        .reply_word         (32'd0),
        .reply_take         (),
        .sec_data           (sec4_data),
        .sec_valid          (sec4_valid)
    );

    xmux_sequencer u_seq5 (
        .clk                (core_clk),
        .rst_n              (seq5_rst_n),
        .scan_en            (scan_en),
        .advance            (rd1),
        .next_rd1           (next_rd1),
        .next_ring          (next_ring),
        .delay_next         (delay_next[47:40]),
        .read_distance      (read_distance[35:30]),
        .emit_flags         (emit_flags[23:20]),
        .retire_row         (retire_row),
        .retire_flags       (retire_flags[23:20]),
        .sector_clear       (sector_clear[5]),
        .blocked            (sector_block[5]),
        .rd_en              (seq_rd_en[5]),
        .rd_addr            (seq_rd_addr[53:45]),
        .rd_data_low        (bank_rd_data[351:320]),
        .rd_data_high       (bank_rd_data[383:352]),
        .reply_valid        (1'b0),
        .reply_word         (32'd0),
        .reply_take         (),
        .sec_data           (sec5_data),
        .sec_valid          (sec5_valid)
    );

    // configuration
    xmux_config u_config (
        .clk                (core_clk),
        .rst_n              (config_rst_n),
        .advance            (rd1),
        .cfg_valid          (cfg_valid),
        .cfg_word           (cfg_word),
        .full_count         (full_count),
        .late_count         (late_count),
        .quad_rdata         (quad_rdata),
        .reply_take         (reply_take),
        .map_wr             (map_wr),
        .map_addr           (map_addr),
        .map_data           (map_data),
        .rd_sel             (rd_sel),
        .rd_addr            (rd_addr),
        .cnt_clr            (cnt_clr),
        .cnt_addr           (cnt_addr),
        .lane_en            (lane_en),
        .delay_next         (delay_next),
        .delay_set          (delay_set),
        .sector_clear       (sector_clear),
        .sector_block       (sector_block),
        .count_off          (count_off),
        .resync             (resync),
        .reply_valid        (reply_valid),
        .reply_word         (reply_word)
    );

    // readout pass-through: three stages, no reset
    xmux_ro_stage u_ro_stage1 (
        .clk                (bx_clk),
        .d                  ({ro_in_valid, ro_in_data}),
        .q                  (ro_stage1)
    );

    xmux_ro_stage u_ro_stage2 (
        .clk                (bx_clk),
        .d                  (ro_stage1),
        .q                  (ro_stage2)
    );

    xmux_ro_stage u_ro_stage3 (
        .clk                (bx_clk),
        .d                  (ro_stage2),
        .q                  (ro_stage3)
    );

    assign ro_out_data = ro_stage3[71:0];
    assign ro_out_valid = ro_stage3[72];

endmodule

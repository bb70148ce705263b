module xmux_lane_fifo (
    input  wire        fwd_clk,
    input  wire        fwd_rst_n,
    input  wire        core_clk,
    input  wire        read_rst_n,
    input  wire        scan_en,
    input  wire [16:0] beat,
    input  wire        pop,
    output wire [16:0] head,
    output wire        head_valid,
    output wire        next_valid,
    output wire        lost
);

    reg  [4:0]  write_count;
    reg  [4:0]  write_gray;
    wire [4:0]  read_gray_sync;
    wire        full;
    wire [4:0]  write_count_next;
    reg         drop_odd;
    reg         lost_toggle;
    wire        lost_toggle_sync;
    reg         lost_toggle_seen;

    reg  [4:0]  read_count;
    reg  [4:0]  read_gray;
    wire [4:0]  write_gray_sync;
    wire [4:0]  write_count_sync;
    wire [4:0]  fill;
    wire [4:0]  read_count_next;

    wire [16:0] entry [0:15];

    // write side: a beat that finds the fifo full is dropped
    assign full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
    assign write_count_next = write_count + 5'd1;

    always @(posedge fwd_clk or negedge fwd_rst_n) begin
        if (!fwd_rst_n) begin
            write_count <= 5'd0;
            write_gray <= 5'd0;
        end else if (!full) begin
            write_count <= write_count_next;
            write_gray <= write_count_next ^ {1'b0, write_count_next[4:1]};
        end
    end

    // lost words: every second beat of a run of dropped beats toggles lost_toggle, one lane error
    // for each word that the run takes whole. The odd beat of a run leaves a missing or extra frame
    // marker, which the reader counts. The toggle changes at most once in two fwd_clk cycles, so
    // core_clk samples every level.
    always @(posedge fwd_clk or negedge fwd_rst_n) begin
        if (!fwd_rst_n) begin
            drop_odd <= 1'b0;
            lost_toggle <= 1'b0;
        end else begin
            drop_odd <= full && !drop_odd;
            lost_toggle <= lost_toggle ^ (full && drop_odd);
        end
    end

    // entries
    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_entry
            wire       entry_clk;
            reg [16:0] data;

            xmux_clock_gate u_gate (
                .clk     (fwd_clk),
                .enable  (!full && write_count[3:0] == i),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= beat;
            end

            assign entry[i] = data;
        end
    endgenerate

    // pointer crossings
    xmux_sync2 #(.WIDTH(5)) u_read_sync (
        .clk   (fwd_clk),
        .rst_n (fwd_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    xmux_sync2 #(.WIDTH(5)) u_write_sync (
        .clk   (core_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    xmux_sync2 #(.WIDTH(1)) u_lost_sync (
        .clk   (core_clk),
        .rst_n (read_rst_n),
        .d     (lost_toggle),
        .q     (lost_toggle_sync)
    );

    // one core_clk pulse for each change of the synchronized toggle
    always @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            lost_toggle_seen <= 1'b0;
        end else begin
            lost_toggle_seen <= lost_toggle_sync;
        end
    end

    assign lost = lost_toggle_sync != lost_toggle_seen;

    // read side
    assign write_count_sync[4] = write_gray_sync[4];
    assign write_count_sync[3] = ^write_gray_sync[4:3];
    assign write_count_sync[2] = ^write_gray_sync[4:2];
    assign write_count_sync[1] = ^write_gray_sync[4:1];
    assign write_count_sync[0] = ^write_gray_sync[4:0];
    assign fill = write_count_sync - read_count;

    assign head = entry[read_count[3:0]];
    assign head_valid = write_gray_sync != read_gray;
    assign next_valid = fill > 5'd1;
    assign read_count_next = read_count + 5'd1;

    always @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_count <= 5'd0;
            read_gray <= 5'd0;
        end else if (pop) begin
            read_count <= read_count_next;
            read_gray <= read_count_next ^ {1'b0, read_count_next[4:1]};
        end
    end

endmodule

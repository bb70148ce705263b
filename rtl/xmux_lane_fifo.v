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
    wire        frame;
    wire        take;
    wire [4:0]  write_count_next;
    wire [4:0]  write_gray_next;
    reg         frame_dropped;
    reg         last_dropped;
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

    // Write side. The fifo takes each beat that finds it not full, judged against the read
    // pointer through its synchronizer as each beat comes, so a word's second beat sees the reads
    // that came through while its first beat was written. A beat that it does not take is
    // dropped, and so is every beat without a frame marker after it, up to the next first beat
    // that it takes: no beat is joined to the beats of another word. A word whose second beat is
    // dropped leaves its first beat followed by a first beat or by nothing, which the reader counts
    // as a lane error in that word's window.
    assign frame = beat[16];
    assign full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
    assign take = frame ? !full : !(full || last_dropped);
    assign write_count_next = write_count + 5'd1;
    assign write_gray_next = write_count_next ^ {1'b0, write_count_next[4:1]};

    always @(posedge fwd_clk or negedge fwd_rst_n) begin
        if (!fwd_rst_n) begin
            write_count <= 5'd0;
            write_gray <= 5'd0;
        end else if (take) begin
            write_count <= write_count_next;
            write_gray <= write_gray_next;
        end
    end

    // Lost words: a dropped first beat followed by a beat without a frame marker is a whole word
    // lost, and toggles lost_toggle, one lane error. A dropped beat that belongs to no whole word
    // (a first beat followed by another first beat, an extra beat) counts nothing, as it leaves no
    // framing fault for the reader; nor does a dropped second beat, whose first beat the reader
    // counts. The toggle changes at most once in two fwd_clk cycles, so core_clk samples every
    // level.
    always @(posedge fwd_clk or negedge fwd_rst_n) begin
        if (!fwd_rst_n) begin
            last_dropped <= 1'b0;
            frame_dropped <= 1'b0;
            lost_toggle <= 1'b0;
        end else begin
            last_dropped <= !take;
            frame_dropped <= frame && !take;
            lost_toggle <= lost_toggle ^ (frame_dropped && !frame);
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
                .enable  (take && write_count[3:0] == i),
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

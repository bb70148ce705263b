module xmux_grid (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         resync,
    input  wire [11:0]  lane_alive,
    input  wire [11:0]  lane_held,
    input  wire [11:0]  lane_seen,
    input  wire [143:0] lane_seen_bx,
    output reg          rd0,
    output reg          rd1,
    output wire         next_rd1,
    output wire         next_first3,
    output reg  [11:0]  bx_now,
    output reg  [17:0]  bx_bases,
    output reg  [7:0]   ring,
    output wire [7:0]   next_ring,
    output reg  [7:0]   retire_row,
    output reg  [23:0]  lane_mode,
    output reg  [11:0]  target
);

    localparam DRAIN = 2'd0;
    localparam SEEK  = 2'd1;
    localparam HOLD  = 2'd2;
    localparam RUN   = 2'd3;

    localparam [1:0] MODE_DRAIN = 2'b00;
    localparam [1:0] MODE_HOLD  = 2'b01;
    localparam [1:0] MODE_RUN   = 2'b10;

    reg  [1:0]   position;
    reg          short_window;
    reg  [1:0]   state;
    reg  [6:0]   count;
    reg  [11:0]  present;
    reg  [11:0]  lowest;
    reg  [11:0]  alive_q;
    reg  [11:0]  held_q;
    reg  [11:0]  seen_q;

    wire [1:0]   position_next;
    wire         long_next;
    wire         next_rd0;
    wire [11:0]  lowest_alive;
    wire         lowest_seen;
    reg  [11:0]  seen_crossing;
    reg  [11:0]  seen_lowest;
    wire [11:0]  target_sum;
    wire [11:0]  target_next;
    wire         all_held;
    wire         aligned;
    reg  [1:0]   state_next;
    reg  [23:0]  mode_next;
    integer      i;

    // window counter: 3 then 2 cycles; retire_row is the ring index of the
    // crossing that last left the allocation's window, ring - 34
    assign position_next = rd1 ? 2'd0 : position + 2'd1;
    assign long_next = rd1 ? short_window : ~short_window;
    assign next_rd1 = long_next ? (position_next == 2'd2) : (position_next == 2'd1);
    assign next_rd0 = long_next ? (position_next == 2'd1) : (position_next == 2'd0);
    assign next_first3 = long_next & (position_next == 2'd0);
    assign next_ring = rd1 ? ring + 8'd1 : ring;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 2'd0;
            short_window <= 1'b0;
            rd0 <= 1'b0;
            rd1 <= 1'b0;
            ring <= 8'd0;
            retire_row <= 8'd0;
        end else begin
            position <= position_next;
            short_window <= ~long_next;
            rd0 <= next_rd0;
            rd1 <= next_rd1;
            ring <= next_ring;
            retire_row <= next_ring - 8'd34;
        end
    end

    // lane status from the quads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive_q <= 12'd0;
            held_q <= 12'd0;
            seen_q <= 12'd0;
        end else begin
            alive_q <= lane_alive;
            held_q <= lane_held;
            seen_q <= lane_seen;
        end
    end

    // lowest present lane and its crossing, registered with the lane status;
    // the lane is the one chosen at the end of this cycle
    wire [11:0] lowest_next;

    assign lowest_next = ((state == DRAIN) && (count == 7'd127)) ? lowest_alive : lowest;

    always @(*) begin
        seen_lowest = 12'd0;
        for (i = 0; i < 12; i = i + 1) begin
            if (lowest_next[i]) begin
                seen_lowest = seen_lowest | lane_seen_bx[12*i +: 12];
            end
        end
    end

    always @(posedge clk) begin
        seen_crossing <= seen_lowest;
    end

    assign lowest_alive = alive_q & (~alive_q + 12'd1);
    assign lowest_seen = |(seen_q & lowest);

    assign target_sum = seen_crossing + 12'd3;
    assign target_next = (seen_crossing >= 12'd3561) ? seen_crossing - 12'd3561 : target_sum;

    assign all_held = ((held_q & present) == present);
    assign aligned = (state == HOLD) & all_held & rd1;

    // alignment
    always @(*) begin
        state_next = state;
        if (resync) begin
            state_next = DRAIN;
        end else begin
            case (state)
                DRAIN: begin
                    if ((count == 7'd127) && (alive_q != 12'd0)) begin
                        state_next = SEEK;
                    end
                end
                SEEK: begin
                    if (lowest_seen) begin
                        state_next = HOLD;
                    end else if (count == 7'd15) begin
                        state_next = DRAIN;
                    end
                end
                HOLD: begin
                    if (aligned) begin
                        state_next = RUN;
                    end else if (count == 7'd31) begin
                        state_next = DRAIN;
                    end
                end
                default: begin
                    state_next = RUN;
                end
            endcase
        end
    end

    always @(*) begin
        for (i = 0; i < 12; i = i + 1) begin
            if (!present[i] || (state_next == DRAIN) || (state_next == SEEK)) begin
                mode_next[2*i +: 2] = MODE_DRAIN;
            end else if (state_next == HOLD) begin
                mode_next[2*i +: 2] = MODE_HOLD;
            end else begin
                mode_next[2*i +: 2] = MODE_RUN;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= DRAIN;
            count <= 7'd0;
            present <= 12'd0;
            lowest <= 12'd0;
            target <= 12'd0;
            lane_mode <= 24'd0;
        end else begin
            state <= state_next;
            lane_mode <= mode_next;
            if (state_next != state) begin
                count <= 7'd0;
            end else if (state != RUN) begin
                count <= count + 7'd1;
            end
            if ((state == DRAIN) && (count == 7'd127)) begin
                present <= alive_q;
            end
            lowest <= lowest_next;
            if ((state == SEEK) && lowest_seen) begin
                target <= target_next;
            end
        end
    end

    // crossing counter, and the low six bits of bx_now + 1 with and without
    // the orbit's wrap (+ 3564 and - 3564 are + 44 and + 20 modulo 64), so
    // that the heads' distances start from registers. The sums are formed
    // for the target and for the next crossing beside the selects.
    reg  [11:0] bx_next;
    wire        jump;
    wire [11:0] stepped;
    wire [5:0]  target_low;
    wire [5:0]  stepped_low;

    assign jump = aligned & ~resync;
    assign stepped = (bx_now == 12'd3563) ? 12'd0 : bx_now + 12'd1;
    assign target_low = target[5:0] + 6'd1;
    assign stepped_low = stepped[5:0] + 6'd1;

    always @(*) begin
        if (jump) begin
            bx_next = target;
        end else if (rd1) begin
            bx_next = stepped;
        end else begin
            bx_next = bx_now;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bx_now <= 12'd0;
            bx_bases <= {6'd21, 6'd45, 6'd1};
        end else begin
            bx_now <= bx_next;
            if (jump) begin
                bx_bases <= {target_low + 6'd20, target_low + 6'd44, target_low};
            end else if (rd1) begin
                bx_bases <= {stepped_low + 6'd20, stepped_low + 6'd44, stepped_low};
            end
        end
    end

endmodule

module xmux_quad_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [15:0] events,
    input  wire [3:0]  lane_lost,
    input  wire        clear,
    input  wire [3:0]  clear_address,
    input  wire [3:0]  read_address,
    output wire [15:0] read_value
);

    reg  [15:0] event_seen;
    wire [15:0] merged;
    wire [15:0] value [0:15];

    // A word lost at a lane FIFO owes a lane error, which waits while the classify unit's error
    // event of that lane takes the counter. Each comes at most once in two cycles, so at most two
    // are owed.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_owed
            reg  [1:0] owed;
            wire       pay;

            assign pay = owed != 2'd0 && !events[4*lane];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    owed <= 2'd0;
                end else begin
                    owed <= owed + {1'b0, lane_lost[lane]} - {1'b0, pay};
                end
            end

            assign merged[4*lane] = events[4*lane] || owed != 2'd0;
            assign merged[4*lane+3:4*lane+1] = events[4*lane+3:4*lane+1];
        end
    endgenerate

    // events are registered first to keep the classify cycle short
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_seen <= 16'd0;
        end else begin
            event_seen <= merged;
        end
    end

    // a clear wins over an event in the same cycle
    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_counter
            wire        counter_clk;
            wire        clear_this;
            reg  [15:0] count;

            assign clear_this = clear && clear_address == i;

            xmux_clock_gate u_gate (
                .clk     (clk),
                .enable  (event_seen[i] || clear_this),
                .scan_en (scan_en),
                .gclk    (counter_clk)
            );

            always @(posedge counter_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else if (clear_this) begin
                    count <= 16'd0;
                end else begin
                    count <= count + {15'd0, ~&count};
                end
            end

            assign value[i] = count;
        end
    endgenerate

    assign read_value = value[read_address];

endmodule

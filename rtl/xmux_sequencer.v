module xmux_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        advance,
    input  wire        next_rd1,
    input  wire [7:0]  next_ring,
    input  wire [7:0]  delay_next,
    output wire [5:0]  read_distance,
    input  wire [3:0]  emit_flags,
    input  wire [7:0]  retire_row,
    input  wire [3:0]  retire_flags,
    input  wire        sector_clear,
    input  wire        blocked,
    output reg         rd_en,
    output reg  [8:0]  rd_addr,
    input  wire [31:0] rd_data_low,
    input  wire [31:0] rd_data_high,
    input  wire        reply_valid,
    input  wire [31:0] reply_word,
    output wire        reply_take,
    output reg  [63:0] sec_data,
    output reg         sec_valid
);

    reg  [1:0]  issued;
    reg         captured;
    reg  [1:0]  present;
    reg  [31:0] data_low;
    reg  [31:0] data_high;
    reg  [5:0]  distance;
    reg         from_table;
    reg         from_retire;
    reg         fresh;
    reg         retire;
    reg         retiring;
    reg  [7:0]  windows;

    wire [8:0]  distance_next;
    wire [7:0]  windows_next;
    wire [3:0]  valid_flags;
    wire [3:0]  flags;
    wire [1:0]  slot_flags;
    wire        beat;

    // slot 0 of crossing bx_now - delay - 2 in the last cycle of a window,
    // slot 1 of the same crossing in the first cycle of the next; the
    // crossing then lies at distance delay + 3 and delay + 4
    assign distance_next = {1'b0, delay_next} + (next_rd1 ? 9'd3 : 9'd4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            rd_addr <= 9'd0;
            distance <= 6'd0;
            from_table <= 1'b0;
            from_retire <= 1'b0;
        end else begin
            rd_en <= next_rd1 | advance;
            rd_addr <= {next_ring - delay_next - (next_rd1 ? 8'd2 : 8'd3), ~next_rd1};
            distance <= distance_next[5:0];
            from_table <= (distance_next <= 9'd34);
            from_retire <= (distance_next == 9'd35);
        end
    end

    assign read_distance = distance;

    // a row counts only if written after the sector's last clear: the
    // crossing at distance x was in the table at the clear if the windows
    // since then reach x - 34
    assign windows_next = sector_clear ? 8'd0 : ((advance && (windows != 8'd255)) ? windows + 8'd1 : windows);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            windows <= 8'd0;
            fresh <= 1'b0;
            retire <= 1'b0;
            retiring <= 1'b0;
        end else begin
            windows <= windows_next;
            fresh <= ({1'b0, windows_next} + 9'd34 >= distance_next);
            retiring <= advance;
            retire <= retiring;
        end
    end

    // the sector's flags of the crossings past the allocation's window,
    // written in the second cycle after a crossing leaves it, when the last
    // slots allocated to it have joined it
    xmux_valid_bits u_valid (
        .clk          (clk),
        .scan_en      (scan_en),
        .retire       (retire),
        .retire_row   (retire_row),
        .retire_flags (retire_flags),
        .read_index   (rd_addr[8:1]),
        .valid_flags  (valid_flags)
    );

    // flags of the addressed slot in both banks; none while a delay write
    // clears the sector
    assign flags = blocked ? 4'd0
                 : (from_table ? emit_flags : (from_retire ? retire_flags : (fresh ? valid_flags : 4'd0)));
    assign slot_flags = rd_addr[0] ? {flags[3], flags[1]} : {flags[2], flags[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= 2'd0;
            captured <= 1'b0;
            present <= 2'd0;
        end else begin
            issued <= rd_en ? slot_flags : 2'd0;
            captured <= |issued;
            if (|issued) begin
                present <= issued;
            end
        end
    end

    // read register
    always @(posedge clk) begin
        if (|issued) begin
            data_low <= rd_data_low;
            data_high <= rd_data_high;
        end
    end

    // output register; a free cycle carries a read-back reply
    assign beat = captured;
    assign reply_take = ~beat & reply_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sec_valid <= 1'b0;
        end else begin
            sec_valid <= beat | reply_valid;
        end
    end

    always @(posedge clk) begin
        if (beat) begin
            sec_data[31:0] <= present[0] ? data_low : 32'd0;
            sec_data[63:32] <= present[1] ? data_high : 32'd0;
        end else if (reply_valid) begin
            sec_data <= {32'd0, reply_word};
        end
    end

endmodule

module xmux_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         advance,
    input  wire         cfg_valid,
    input  wire [24:0]  cfg_word,
    input  wire [23:0]  full_count,
    input  wire [23:0]  late_count,
    input  wire [47:0]  quad_rdata,
    input  wire         reply_take,
    output reg  [2:0]   map_wr,
    output reg  [5:0]   map_addr,
    output reg  [7:0]   map_data,
    output reg          rd_sel,
    output reg  [5:0]   rd_addr,
    output reg  [2:0]   cnt_clr,
    output reg  [3:0]   cnt_addr,
    output reg  [11:0]  lane_en,
    output wire [47:0]  delay_next,
    output reg  [47:0]  delay_set,
    output reg  [5:0]   sector_clear,
    output reg  [5:0]   sector_block,
    output reg  [5:0]   count_off,
    output reg          resync,
    output wire         reply_valid,
    output wire [31:0]  reply_word
);

    localparam [2:0] GEOMETRY = 3'd0;
    localparam [2:0] DELAY    = 3'd1;
    localparam [2:0] ENABLES  = 3'd2;
    localparam [2:0] COUNTER  = 3'd3;
    localparam [2:0] SECTORS  = 3'd4;

    reg          word_valid;
    reg  [12:0]  word_header;
    reg  [11:0]  word_data;
    reg          enables_set;
    reg  [239:0] counters;
    reg  [47:0]  delay;
    reg  [5:0]   sector_off;

    // read pipeline: quad address out, then quad data back
    reg          read2_valid;
    reg  [10:0]  read2_header;
    reg          read2_local;
    reg  [1:0]   read2_quad;
    reg  [15:0]  read2_value;
    reg          read3_valid;
    reg  [10:0]  read3_header;
    reg          read3_local;
    reg  [1:0]   read3_quad;
    reg  [15:0]  read3_value;

    // reply queue
    reg  [107:0] queue;
    reg  [1:0]   queue_write;
    reg  [1:0]   queue_read;
    reg  [2:0]   queue_count;
    wire [26:0]  reply_entry;
    reg  [26:0]  reply_head;

    wire [1:0]   operation;
    wire [2:0]   target;
    wire [7:0]   address;
    wire [11:0]  data;
    wire [3:0]   lane;
    wire [2:0]   sector;
    wire         address_ok;
    wire         counter_defined;
    wire         error;
    wire         write;
    wire         read;
    wire [2:0]   pending;
    wire         read_accept;
    wire         read_drop;
    wire [7:0]   clamped;
    wire [63:0]  delay_padded;
    wire [7:0]   delay_now;
    wire         delay_changed;
    wire [5:0]   off_next;
    wire [3:0]   top_index;
    wire [255:0] counters_padded;
    wire [15:0]  top_value;
    reg  [15:0]  local_value;
    wire [15:0]  quad_value;
    wire [14:0]  increment_any;
    wire [59:0]  increment;
    reg  [14:0]  clear_counter;

    // decode; the top counter clears are decoded as the word is registered
    integer n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            clear_counter <= 15'd0;
        end else begin
            word_valid <= cfg_valid;
            for (n = 0; n < 15; n = n + 1) begin
                clear_counter[n] <= cfg_valid & (cfg_word[24:20] == {2'b00, COUNTER}) & (cfg_word[19:12] == 8'd48 + n[7:0]);
            end
        end
    end

    always @(posedge clk) begin
        if (cfg_valid) begin
            word_header <= cfg_word[24:12];
            word_data <= cfg_word[11:0];
        end
    end

    assign operation = word_header[12:11];
    assign target = word_header[10:8];
    assign address = word_header[7:0];
    assign data = word_data;
    assign lane = address[7:4];
    assign sector = address[2:0];
    assign counter_defined = (address < 8'd63);

    assign address_ok = ((target == GEOMETRY) && (lane < 4'd12))
                      | ((target == DELAY) && (address < 8'd6))
                      | ((target == ENABLES) && (address == 8'd0))
                      | ((target == SECTORS) && (address == 8'd0))
                      | (target == COUNTER);

    assign error = word_valid & ((operation == 2'b11)
                 | ((operation != 2'b10) & (~address_ok | ((target == COUNTER) & ~counter_defined))));
    assign write = word_valid & (operation == 2'b00) & address_ok & ~((target == COUNTER) & ~counter_defined);
    assign read = word_valid & (operation == 2'b01) & address_ok;

    assign pending = queue_count + {2'd0, read2_valid} + {2'd0, read3_valid};
    assign read_accept = read & (pending < 3'd4);
    assign read_drop = read & ~read_accept;

    // sector delays
    assign clamped = (data[7:0] > 8'd240) ? 8'd240 : data[7:0];
    assign delay_padded = {16'd0, delay_set};
    assign delay_now = delay_padded[8*sector +: 8];
    assign delay_changed = write & (target == DELAY) & (clamped != delay_now);
    assign delay_next = advance ? delay_set : delay;

    // sector enables, stored inverted so that reset enables every sector.
    // A disabled sector's clear is held; a 1-to-0 change also blocks the
    // sequencer's reads, as a delay write does.
    assign off_next = (write && (target == SECTORS)) ? ~data[5:0] : sector_off;

    // The sequencer takes a new delay at the next window's start. The
    // allocator judges every word by the stored delay (delay_set) from the
    // cycle after the write on, so no word is queued against the old delay.
    // The block stops the sequencer's reads from the cycle after the write
    // to the end of the window in which that cycle lies: these reads use
    // the old delay or flags from before the clear. The picks go on.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= 48'd0;
        end else begin
            delay <= delay_next;
        end
    end

    genvar d;

    generate
        for (d = 0; d < 6; d = d + 1) begin : g_delay
            localparam [2:0] INDEX = d;
            wire selected;
            assign selected = write & (target == DELAY) & (sector == INDEX);
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    delay_set[8*d +: 8] <= 8'd0;
                    sector_clear[d] <= 1'b0;
                    sector_block[d] <= 1'b0;
                end else begin
                    sector_clear[d] <= selected | off_next[d];
                    sector_block[d] <= selected | (off_next[d] & ~sector_off[d]) | (sector_block[d] & ~advance);
                    if (selected) begin
                        delay_set[8*d +: 8] <= clamped;
                    end
                end
            end
        end
    endgenerate

    // The allocators leave a disabled sector's drops out of their counts.
    // A drop reaches an allocator's count registers a cycle after the
    // allocation, and count_off follows the enables by that cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sector_off <= 6'd0;
            count_off <= 6'd0;
        end else begin
            sector_off <= off_next;
            count_off <= sector_off;
        end
    end

    // lane enables, resync, quad ports. The quad ports leave from registers.
    // Reset clears the lane enables like every register, and the first
    // cycle after reset sets them to their reset value of all ones, long
    // before the alignment lets a word be classified.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enables_set <= 1'b0;
            lane_en <= 12'd0;
            resync <= 1'b0;
            map_wr <= 3'd0;
            cnt_clr <= 3'd0;
        end else begin
            enables_set <= 1'b1;
            if (!enables_set) begin
                lane_en <= 12'hfff;
            end else if (write && (target == ENABLES)) begin
                lane_en <= data[11:0];
            end
            resync <= word_valid & (operation == 2'b10);
            map_wr[0] <= write & (target == GEOMETRY) & (lane[3:2] == 2'd0);
            map_wr[1] <= write & (target == GEOMETRY) & (lane[3:2] == 2'd1);
            map_wr[2] <= write & (target == GEOMETRY) & (lane[3:2] == 2'd2);
            cnt_clr[0] <= write & (target == COUNTER) & (address[7:4] == 4'd0);
            cnt_clr[1] <= write & (target == COUNTER) & (address[7:4] == 4'd1);
            cnt_clr[2] <= write & (target == COUNTER) & (address[7:4] == 4'd2);
        end
    end

    always @(posedge clk) begin
        if (write && (target == GEOMETRY)) begin
            map_addr <= {lane[1:0], address[3:0]};
            map_data <= data[7:0];
        end
        if (write && (target == COUNTER)) begin
            cnt_addr <= address[3:0];
        end
        if (read_accept) begin
            rd_sel <= (target == COUNTER);
            rd_addr <= (target == GEOMETRY) ? {lane[1:0], address[3:0]} : {2'b00, address[3:0]};
        end
    end

    // top counters: 48 + 2S full, 48 + 2S + 1 late, 60, 61, 62
    assign top_index = address[3:0];

    genvar c;

    generate
        for (c = 0; c < 6; c = c + 1) begin : g_sector_increment
            assign increment[8*c +: 4] = full_count[4*c +: 4];
            assign increment[8*c + 4 +: 4] = late_count[4*c +: 4];
        end
    endgenerate

    // events of the configuration words, counted a cycle later
    reg [2:0] events;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events <= 3'd0;
        end else begin
            events <= {error, read_drop, delay_changed};
        end
    end

    assign increment[51:48] = {3'd0, events[0]};
    assign increment[55:52] = {3'd0, events[1]};
    assign increment[59:56] = {3'd0, events[2]};

    // the high twelve bits take the low nibble's carry through a ready
    // incremented copy, so that no carry runs through all sixteen bits
    generate
        for (c = 0; c < 15; c = c + 1) begin : g_counter
            wire [4:0]  low_sum;
            wire [11:0] high_next;
            wire        saturate;
            assign increment_any[c] = |increment[4*c +: 4];
            assign low_sum = {1'b0, counters[16*c +: 4]} + {1'b0, increment[4*c +: 4]};
            assign high_next = counters[16*c + 4 +: 12] + 12'd1;
            assign saturate = low_sum[4] & (&counters[16*c + 4 +: 12]);
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    counters[16*c +: 16] <= 16'd0;
                end else if (clear_counter[c]) begin
                    counters[16*c +: 16] <= 16'd0;
                end else if (saturate) begin
                    counters[16*c +: 16] <= 16'hffff;
                end else if (increment_any[c]) begin
                    counters[16*c +: 4] <= low_sum[3:0];
                    if (low_sum[4]) begin
                        counters[16*c + 4 +: 12] <= high_next;
                    end
                end
            end
        end
    endgenerate

    assign counters_padded = {16'd0, counters};
    assign top_value = counters_padded[16*top_index +: 16];

    always @(*) begin
        case (target)
            DELAY:   local_value = {8'd0, delay_now};
            ENABLES: local_value = {4'd0, lane_en};
            SECTORS: local_value = {10'd0, ~sector_off};
            default: local_value = counter_defined ? top_value : 16'd0;
        endcase
    end

    // read pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read2_valid <= 1'b0;
            read3_valid <= 1'b0;
        end else begin
            read2_valid <= read_accept;
            read3_valid <= read2_valid;
        end
    end

    always @(posedge clk) begin
        if (read_accept) begin
            read2_header <= {target, address};
            read2_local <= (target == DELAY) | (target == ENABLES) | (target == SECTORS) | ((target == COUNTER) & (address >= 8'd48));
            read2_quad <= (target == GEOMETRY) ? lane[3:2] : address[5:4];
            read2_value <= local_value;
        end
        if (read2_valid) begin
            read3_header <= read2_header;
            read3_local <= read2_local;
            read3_quad <= read2_quad;
            read3_value <= read2_value;
        end
    end

    assign quad_value = (read3_quad == 2'd0) ? quad_rdata[15:0]
                      : ((read3_quad == 2'd1) ? quad_rdata[31:16] : quad_rdata[47:32]);

    // reply queue, four entries
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (read3_valid) begin
                queue_write <= queue_write + 2'd1;
            end
            if (reply_take) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, read3_valid} - {2'd0, reply_take};
        end
    end

    assign reply_entry = {read3_header, read3_local ? read3_value : quad_value};

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
            always @(posedge clk) begin
                if (read3_valid && queue_write == entry) begin
                    queue[27*entry +: 27] <= reply_entry;
                end
            end
        end
    endgenerate

    always @(*) begin
        case (queue_read)
            2'd0: reply_head = queue[26:0];
            2'd1: reply_head = queue[53:27];
            2'd2: reply_head = queue[80:54];
            default: reply_head = queue[107:81];
        endcase
    end

    assign reply_valid = (queue_count != 3'd0);
    assign reply_word = {5'b11001, reply_head};

endmodule

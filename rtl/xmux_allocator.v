module xmux_allocator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        advance,
    input  wire [7:0]  ring,
    input  wire        next_first3,
    input  wire        next_rd1,
    input  wire [7:0]  delay_set,
    input  wire        sector_clear,
    input  wire        count_off,
    input  wire        first_valid,
    input  wire [31:0] first_word,
    input  wire [6:0]  first_distance,
    input  wire        second_valid,
    input  wire [31:0] second_word,
    input  wire [6:0]  second_distance,
    input  wire [3:0]  outside_count,
    input  wire [5:0]  read_distance,
    output wire [1:0]  held,
    output wire [3:0]  emit_flags,
    output reg  [3:0]  retire_flags,
    output reg  [3:0]  full_count,
    output reg  [3:0]  late_count,
    output reg         low_wr_en,
    output reg  [8:0]  low_wr_addr,
    output reg  [31:0] low_wr_data,
    output reg         high_wr_en,
    output reg  [8:0]  high_wr_addr,
    output reg  [31:0] high_wr_data
);

    // count table: for each crossing from bx_now + 1 (distance 0) to
    // bx_now - 33 (distance 34), the taken slots {high 1, high 0, low 1,
    // low 0} of the sector's two banks. A word picked 32 behind bx_now in a
    // window's last cycle is allocated at distance 34, so the table holds it.
    reg  [139:0] table_flags;
    reg  [5:0]   limit0;
    reg  [5:0]   limit1;

    // waiting words: the older one lost a bank to the other word of its
    // cycle, the newer one was picked but not considered. Both are written
    // in every cycle, so that their selects start early; the valid bits and
    // the registered selects of the next cycle decide what counts.
    reg          older_valid;
    reg  [31:0]  older_word;
    reg  [6:0]   older_distance;
    reg          newer_valid;
    reg  [31:0]  newer_word;
    reg  [6:0]   newer_distance;

    assign held = {older_valid & newer_valid, older_valid | newer_valid};

    // late rule: a write in the next cycle must come at least one cycle
    // before the read of its address, which is latched at the end of the
    // last cycle of window c + delay + 2 (slot 0) and of the cycle after it
    // (slot 1). Slot 0 is allowed up to distance delay + 2, or delay + 3 in
    // the first cycle of a 3-cycle window; slot 1 up to delay + 2, or
    // delay + 3 in any cycle but a window's last. The delay is the stored
    // one, which the sequencer reads with from the next window on; its
    // reads before then are blocked.
    wire [5:0] clamped;

    assign clamped = (delay_set >= 8'd33) ? 6'd33 : delay_set[5:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limit0 <= 6'd2;
            limit1 <= 6'd2;
        end else begin
            limit0 <= clamped + 6'd2 + {5'd0, next_first3};
            limit1 <= clamped + 6'd2 + {5'd0, ~next_rd1};
        end
    end

    // the two words considered in this cycle, X and Y: waiting words first,
    // then the picks of last cycle; a third word (U) waits. The selects are
    // registers of their own, one-hot, so that the table lookups start
    // early.
    reg         x_older;
    reg         x_newer;
    reg         y_newer;
    reg         y_first;
    reg         u_first;
    reg         u_second;

    wire        x_valid;
    wire [31:0] x_word;
    wire [6:0]  x_distance;
    wire        y_valid;
    wire [31:0] y_word;
    wire [6:0]  y_distance;
    wire        u_valid;
    wire [31:0] u_word;
    wire [6:0]  u_distance;
    wire        x_picked;
    wire        y_picked;

    assign x_picked = ~x_older & ~x_newer;
    assign x_valid = older_valid | newer_valid | first_valid;
    assign x_word = ({32{x_older}} & older_word) | ({32{x_newer}} & newer_word) | ({32{x_picked}} & first_word);
    assign x_distance = ({7{x_older}} & older_distance) | ({7{x_newer}} & newer_distance) | ({7{x_picked}} & first_distance);

    assign y_picked = ~y_newer & ~y_first;
    assign y_valid = (y_newer & newer_valid) | (y_first & first_valid) | (y_picked & second_valid);
    assign y_word = ({32{y_newer}} & newer_word) | ({32{y_first}} & first_word) | ({32{y_picked}} & second_word);
    assign y_distance = ({7{y_newer}} & newer_distance) | ({7{y_first}} & first_distance) | ({7{y_picked}} & second_distance);

    assign u_valid = (u_first & first_valid) | (u_second & second_valid);
    assign u_word = u_first ? first_word : second_word;
    assign u_distance = u_first ? first_distance : second_distance;

    // slots of each crossing as the table holds them, with last cycle's
    // allocations, which join the table a cycle late
    reg  [3:0] pending_a;
    reg  [5:0] pending_a_distance;
    reg  [3:0] pending_b;
    reg  [5:0] pending_b_distance;

    // distances above 34 read zero; no word with the inside flag lies there
    wire [255:0] table_read;

    assign table_read = {116'd0, table_flags};

    function [3:0] lookup;
        input [255:0] flags;
        input [5:0]   distance;
        input [3:0]   set_a;
        input [5:0]   distance_a;
        input [3:0]   set_b;
        input [5:0]   distance_b;
        begin
            lookup = flags[4*distance +: 4] | ((distance == distance_a) ? set_a : 4'd0)
                   | ((distance == distance_b) ? set_b : 4'd0);
        end
    endfunction

    wire [3:0] x_flags;
    wire [3:0] y_flags;

    assign x_flags = lookup(table_read, x_distance[5:0], pending_a, pending_a_distance, pending_b, pending_b_distance);
    assign y_flags = lookup(table_read, y_distance[5:0], pending_a, pending_a_distance, pending_b, pending_b_distance);

    // the older crossing (the larger distance) is allocated first, as A;
    // the other word is B
    wire        swap;
    wire [6:0]  a_distance;
    wire [3:0]  a_flags;
    wire [31:0] b_word;
    wire [6:0]  b_distance;
    wire [3:0]  b_flags;

    assign swap = y_valid & (y_distance[5:0] > x_distance[5:0]);
    assign a_distance = swap ? y_distance : x_distance;
    assign a_flags = swap ? y_flags : x_flags;
    assign b_word = swap ? x_word : y_word;
    assign b_distance = swap ? x_distance : y_distance;
    assign b_flags = swap ? x_flags : y_flags;

    // open slots, free and allowed by the late rule, in the order of
    // filling: low 0, high 0, low 1, high 1
    wire       a_ok0;
    wire       a_ok1;
    wire       b_ok0;
    wire       b_ok1;
    wire [3:0] a_open;
    wire [3:0] b_open;
    wire       same;

    assign a_ok0 = a_distance[6] & (a_distance[5:0] <= limit0);
    assign a_ok1 = a_distance[6] & (a_distance[5:0] <= limit1);
    assign b_ok0 = b_distance[6] & (b_distance[5:0] <= limit0);
    assign b_ok1 = b_distance[6] & (b_distance[5:0] <= limit1);
    assign a_open = {~a_flags[3] & a_ok1, ~a_flags[1] & a_ok1, ~a_flags[2] & a_ok0, ~a_flags[0] & a_ok0};
    assign b_open = {~b_flags[3] & b_ok1, ~b_flags[1] & b_ok1, ~b_flags[2] & b_ok0, ~b_flags[0] & b_ok0};
    assign same = (x_distance == y_distance);

    // A takes the first open slot in the order of filling. B takes the
    // first open slot of the other bank; where it has one only in A's bank
    // it waits, and is allocated again in the next cycle.
    wire a_room;
    wire a_prefer_low;
    wire a_low;
    wire a_high;
    wire a_slot_low;
    wire a_slot_high;
    wire b_low_room;
    wire b_high_room;
    wire b_prefer_low;
    wire b_low_apart;
    wire b_high_apart;
    wire b_hold_apart;
    wire b_low_same;
    wire b_high_same;
    wire b_hold_same;
    wire b_low;
    wire b_high;
    wire b_hold;
    wire b_slot_low;
    wire b_slot_high;

    assign a_room = x_valid & (|a_open);
    assign a_prefer_low = a_open[0] | (~a_open[1] & a_open[2]);
    assign a_low = a_room & a_prefer_low;
    assign a_high = a_room & ~a_prefer_low;
    assign a_slot_low = ~a_open[0];
    assign a_slot_high = ~a_open[1];

    // B of another crossing
    assign b_low_room = b_open[0] | b_open[2];
    assign b_high_room = b_open[1] | b_open[3];
    assign b_prefer_low = b_open[0] | (~b_open[1] & b_open[2]);
    assign b_low_apart = a_room ? (~a_prefer_low & b_low_room) : (b_low_room & b_prefer_low);
    assign b_high_apart = a_room ? (a_prefer_low & b_high_room) : (b_high_room & ~b_prefer_low);
    assign b_hold_apart = a_room & (a_prefer_low ? (b_low_room & ~b_high_room) : (b_high_room & ~b_low_room));

    // B of the same crossing
    assign b_low_same = ~a_prefer_low & a_open[2];
    assign b_high_same = a_prefer_low & (a_open[1] | a_open[3]);
    assign b_hold_same = ~b_low_same & ~b_high_same & (a_prefer_low ? (a_open[0] & a_open[2]) : (a_open[1] & a_open[3]));

    assign b_low = y_valid & (same ? (a_room & b_low_same) : b_low_apart);
    assign b_high = y_valid & (same ? (a_room & b_high_same) : b_high_apart);
    assign b_hold = y_valid & (same ? (a_room & b_hold_same) : b_hold_apart);
    assign b_slot_low = same | ~b_open[0];
    assign b_slot_high = same ? ~a_open[1] : ~b_open[1];

    // drops: full when all four slots of the crossing are taken, else late
    wire a_drop;
    wire b_drop;
    wire a_full;
    wire b_full;

    assign a_drop = x_valid & ~a_room;
    assign b_drop = y_valid & ~(b_low | b_high | b_hold);
    assign a_full = a_drop & a_distance[6] & (&a_flags);
    assign b_full = b_drop & b_distance[6] & (same ? ((&a_flags) | (a_room & (a_flags == 4'b1110 | a_flags == 4'b1101
                                                       | a_flags == 4'b1011 | a_flags == 4'b0111))) : (&b_flags));

    // write registers beside the banks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_wr_en <= 1'b0;
            high_wr_en <= 1'b0;
        end else begin
            low_wr_en <= (a_low | b_low) & ~sector_clear;
            high_wr_en <= (a_high | b_high) & ~sector_clear;
        end
    end

    // A's bank depends on A alone, so the words take their banks from it:
    // low takes A when A prefers it, which it never does without room, and
    // B otherwise. The selects name X or Y, so that the word multiplexers
    // see one late select and not the age order as well.
    wire       a_to_high;
    wire       low_takes_x;
    wire       high_takes_x;
    wire [7:0] x_index;
    wire [7:0] y_index;

    // a word's ring index follows from its distance, since both step with
    // the window
    assign x_index = ring + 8'd1 - {2'b00, x_distance[5:0]};
    assign y_index = ring + 8'd1 - {2'b00, y_distance[5:0]};

    assign a_to_high = (|a_open) & ~a_prefer_low;
    assign low_takes_x = a_prefer_low ^ swap;
    assign high_takes_x = a_to_high ^ swap;

    always @(posedge clk) begin
        low_wr_addr[8:1] <= low_takes_x ? x_index : y_index;
        low_wr_addr[0] <= a_prefer_low ? a_slot_low : b_slot_low;
        low_wr_data <= low_takes_x ? x_word : y_word;
        high_wr_addr[8:1] <= high_takes_x ? x_index : y_index;
        high_wr_addr[0] <= a_to_high ? a_slot_high : b_slot_high;
        high_wr_data <= high_takes_x ? x_word : y_word;
    end

    // waiting words, stepped with the window: B when it waits, and U. The
    // inside flag is the pick's; a word that would step past the table's
    // last row loses it, and is dropped and counted late.
    function [6:0] stepped;
        input [6:0] distance;
        input       step;
        begin
            stepped[5:0] = distance[5:0] + {5'd0, step};
            stepped[6] = distance[6] & ~(step & (distance[5:0] == 6'd34));
        end
    endfunction

    wire older_next;
    wire newer_next;

    assign older_next = b_hold & ~sector_clear;
    assign newer_next = u_valid & ~sector_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_valid <= 1'b0;
            newer_valid <= 1'b0;
            x_older <= 1'b0;
            x_newer <= 1'b0;
            y_newer <= 1'b0;
            y_first <= 1'b0;
            u_first <= 1'b0;
            u_second <= 1'b0;
        end else begin
            older_valid <= older_next;
            newer_valid <= newer_next;
            x_older <= older_next;
            x_newer <= ~older_next & newer_next;
            y_newer <= older_next & newer_next;
            y_first <= older_next ^ newer_next;
            u_first <= older_next & newer_next;
            u_second <= older_next ^ newer_next;
        end
    end

    always @(posedge clk) begin
        older_word <= b_word;
        older_distance <= stepped(b_distance, advance);
        newer_word <= u_word;
        newer_distance <= stepped(u_distance, advance);
    end

    // this cycle's slots wait a cycle in registers, at their distance in
    // the next cycle, and join the table then
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_a <= 4'd0;
            pending_b <= 4'd0;
            pending_a_distance <= 6'd0;
            pending_b_distance <= 6'd0;
        end else begin
            pending_a <= sector_clear ? 4'd0 : {a_high & a_slot_high, a_high & ~a_slot_high, a_low & a_slot_low, a_low & ~a_slot_low};
            pending_b <= sector_clear ? 4'd0 : {b_high & b_slot_high, b_high & ~b_slot_high, b_low & b_slot_low, b_low & ~b_slot_low};
            pending_a_distance <= a_distance[5:0] + {5'd0, advance};
            pending_b_distance <= b_distance[5:0] + {5'd0, advance};
        end
    end

    // table: one step older at the window's end, with last cycle's slots;
    // the crossing that leaves it is kept for the valid rows
    genvar k;

    generate
        for (k = 0; k < 36; k = k + 1) begin : g_table
            wire       a_here;
            wire       b_here;
            wire [3:0] kept;
            wire [3:0] updated;
            if (k == 0) begin : g_newest
                assign kept = advance ? 4'd0 : table_flags[3:0];
                assign a_here = ~advance & (pending_a_distance == 6'd0);
                assign b_here = ~advance & (pending_b_distance == 6'd0);
            end else if (k == 35) begin : g_leaving
                assign kept = advance ? table_flags[139:136] : retire_flags;
                assign a_here = advance ? (pending_a_distance == 6'd34) : (pending_a_distance == 6'd35);
                assign b_here = advance ? (pending_b_distance == 6'd34) : (pending_b_distance == 6'd35);
            end else begin : g_older
                assign kept = advance ? table_flags[4*k - 4 +: 4] : table_flags[4*k +: 4];
                assign a_here = advance ? (pending_a_distance == k - 1) : (pending_a_distance == k);
                assign b_here = advance ? (pending_b_distance == k - 1) : (pending_b_distance == k);
            end
            assign updated = kept | (a_here ? pending_a : 4'd0) | (b_here ? pending_b : 4'd0);
            if (k < 35) begin : g_entry
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        table_flags[4*k +: 4] <= 4'd0;
                    end else if (sector_clear) begin
                        table_flags[4*k +: 4] <= 4'd0;
                    end else begin
                        table_flags[4*k +: 4] <= updated;
                    end
                end
            end else begin : g_retire
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        retire_flags <= 4'd0;
                    end else if (sector_clear) begin
                        retire_flags <= 4'd0;
                    end else begin
                        retire_flags <= updated;
                    end
                end
            end
        end
    endgenerate

    // flags of the crossing that the sequencer reads in this cycle
    assign emit_flags = table_read[4*read_distance +: 4];

    // drop counts, summed a cycle after the drops; none while the sector is
    // disabled
    reg [3:0] outside_q;
    reg [1:0] full_q;
    reg [1:0] late_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outside_q <= 4'd0;
            full_q <= 2'd0;
            late_q <= 2'd0;
            full_count <= 4'd0;
            late_count <= 4'd0;
        end else begin
            outside_q <= outside_count;
            full_q <= {b_full, a_full};
            late_q <= {b_drop & ~b_full, a_drop & ~a_full};
            full_count <= count_off ? 4'd0 : {3'd0, full_q[0]} + {3'd0, full_q[1]};
            late_count <= count_off ? 4'd0 : outside_q + {3'd0, late_q[0]} + {3'd0, late_q[1]};
        end
    end

endmodule

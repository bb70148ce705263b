module xmux_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [11:0]  held,
    input  wire [11:0]  entry_valid,
    input  wire [71:0]  entry_mask,
    input  wire [11:0]  entry_cfg,
    input  wire [11:0]  entry_outside,
    output wire [71:0]  clear,
    output wire [11:0]  cfg_grant,
    output wire [71:0]  first,
    output wire [71:0]  second,
    output reg  [71:0]  first_q,
    output reg  [71:0]  second_q,
    output reg  [11:0]  cfg_grant_q,
    output reg  [23:0]  outside_count
);

    reg  [71:0] rotation;
    reg  [11:0] cfg_rotation;
    reg  [5:0]  any_q;
    reg  [5:0]  two_q;
    reg  [5:0]  prefer_high;
    wire [5:0]  crowded;

    // positions above the set bit of a one-hot vector
    function [11:0] after;
        input [11:0] x;
        reg [11:0] span1;
        reg [11:0] span2;
        reg [11:0] span4;
        // verilator lint_off UNUSEDSIGNAL
        reg [11:0] span8;
        // verilator lint_on UNUSEDSIGNAL
        begin
            span1 = x | {x[10:0], 1'b0};
            span2 = span1 | {span1[9:0], 2'b00};
            span4 = span2 | {span2[7:0], 4'b0000};
            span8 = span4 | {span4[3:0], 8'b00000000};
            after = {span8[10:0], 1'b0};
        end
    endfunction

    function [5:0] after_half;
        input [5:0] x;
        reg [5:0] span1;
        reg [5:0] span2;
        // verilator lint_off UNUSEDSIGNAL
        reg [5:0] span4;
        // verilator lint_on UNUSEDSIGNAL
        begin
            span1 = x | {x[4:0], 1'b0};
            span2 = span1 | {span1[3:0], 2'b00};
            span4 = span2 | {span2[1:0], 4'b0000};
            after_half = {span4[4:0], 1'b0};
        end
    endfunction

    // two or more bits set
    function more_than_one;
        input [5:0] x;
        reg [1:0] any;
        reg [1:0] two;
        integer g;
        begin
            for (g = 0; g < 2; g = g + 1) begin
                any[g] = |x[3*g +: 3];
                two[g] = (x[3*g] & x[3*g+1]) | (x[3*g] & x[3*g+2]) | (x[3*g+1] & x[3*g+2]);
            end
            more_than_one = (|two) | (&any);
        end
    endfunction

    function [3:0] ones;
        input [11:0] x;
        integer j;
        begin
            ones = 4'd0;
            for (j = 0; j < 12; j = j + 1) begin
                ones = ones + {3'd0, x[j]};
            end
        end
    endfunction

    genvar h;
    genvar s;
    genvar k;
    genvar g;

    // Each sector picks up to two requesting heads a cycle, or one while
    // its allocation is crowded. The heads form two halves (lanes 0 to 5
    // and 6 to 11), each with its own rotating order: a half with a
    // requester gives its first, and a half gives its second only when the
    // other half has none. So two heads are picked whenever two request,
    // and each pick is a gate over six heads. The order of a half is a
    // matrix of which head goes before which, from its rotation register,
    // and restarts after the half's last pick. Nothing about slots is known
    // here: a picked head drops the sector from its mask, and the
    // allocation decides in the next cycle. A head outside the window
    // drops all its sectors and counts them late.
    wire [71:0] picked;

    generate
        for (s = 0; s < 6; s = s + 1) begin : g_pick
            wire [11:0] request;
            wire [11:0] pickable;
            wire [11:0] outside;
            wire [11:0] front;
            wire [11:0] next;
            wire [1:0]  any;
            wire [1:0]  many;
            wire        low_first;
            wire [11:0] slot_a;
            wire [11:0] slot_b;
            wire [1:0]  took_front;
            wire [1:0]  took_next;

            for (h = 0; h < 12; h = h + 1) begin : g_request
                assign request[h] = entry_valid[h] & ~entry_cfg[h] & entry_mask[6*h + s];
                assign pickable[h] = request[h] & ~entry_outside[h];
                assign outside[h] = request[h] & entry_outside[h];
            end

            for (g = 0; g < 2; g = g + 1) begin : g_half
                wire [5:0]  order;
                wire [35:0] precedes;
                wire [5:0]  want;
                assign order = rotation[12*s + 6*g +: 6];
                assign want = pickable[6*g +: 6];
                // precedes[6*k + h]: head k goes before head h
                for (k = 0; k < 6; k = k + 1) begin : g_row
                    for (h = 0; h < 6; h = h + 1) begin : g_column
                        if (k == h) begin : g_self
                            assign precedes[6*k + h] = 1'b0;
                        end else if (k < h) begin : g_lower
                            assign precedes[6*k + h] = order[k] | ~order[h];
                        end else begin : g_higher
                            assign precedes[6*k + h] = order[k] & ~order[h];
                        end
                    end
                end
                for (h = 0; h < 6; h = h + 1) begin : g_head
                    wire [5:0] ahead;
                    wire [5:0] earlier;
                    for (k = 0; k < 6; k = k + 1) begin : g_order
                        assign ahead[k] = precedes[6*k + h];
                    end
                    assign earlier = want & ahead;
                    assign front[6*g + h] = want[h] & ~|earlier;
                    assign next[6*g + h] = want[h] & (|earlier) & ~more_than_one(earlier);
                end
                assign any[g] = |want;
                assign many[g] = more_than_one(want);
            end

            // while crowded, and both halves request, the halves take turns
            assign low_first = any[0] & ~(crowded[s] & prefer_high[s] & any[1]);
            assign took_front[0] = low_first;
            assign took_front[1] = any[1] & ~(crowded[s] & low_first);
            assign took_next[0] = many[0] & ~any[1] & ~crowded[s];
            assign took_next[1] = many[1] & ~any[0] & ~crowded[s];
            assign slot_a = {front[11:6] & {6{~low_first}}, front[5:0] & {6{low_first}}};
            assign slot_b = {(front[11:6] & {6{low_first & ~crowded[s]}}) | (next[11:6] & {6{took_next[1]}}),
                             next[5:0] & {6{took_next[0]}}};

            for (h = 0; h < 12; h = h + 1) begin : g_clear
                assign picked[6*h + s] = slot_a[h] | slot_b[h] | outside[h];
            end
            assign first[12*s +: 12] = slot_a;
            assign second[12*s +: 12] = slot_b;

            // the allocation holds at most three words: its waiting words
            // and last cycle's picks. With three, it takes one new word at
            // most.
            assign crowded[s] = (held[2*s + 1] & any_q[s]) | (held[2*s] & two_q[s]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rotation[12*s +: 12] <= 12'd0;
                    first_q[12*s +: 12] <= 12'd0;
                    second_q[12*s +: 12] <= 12'd0;
                    outside_count[4*s +: 4] <= 4'd0;
                    any_q[s] <= 1'b0;
                    two_q[s] <= 1'b0;
                    prefer_high[s] <= 1'b0;
                end else begin
                    if (took_next[0]) begin
                        rotation[12*s +: 6] <= after_half(next[5:0]);
                    end else if (took_front[0]) begin
                        rotation[12*s +: 6] <= after_half(front[5:0]);
                    end
                    if (took_next[1]) begin
                        rotation[12*s + 6 +: 6] <= after_half(next[11:6]);
                    end else if (took_front[1]) begin
                        rotation[12*s + 6 +: 6] <= after_half(front[11:6]);
                    end
                    first_q[12*s +: 12] <= slot_a;
                    second_q[12*s +: 12] <= slot_b;
                    outside_count[4*s +: 4] <= ones(outside);
                    any_q[s] <= any[0] | any[1];
                    two_q[s] <= ((any[0] & any[1]) | many[0] | many[1]) & ~crowded[s];
                    if (crowded[s] & any[0] & any[1]) begin
                        prefer_high[s] <= ~prefer_high[s];
                    end
                end
            end
        end
    endgenerate

    assign clear = picked;

    // configuration words: one a cycle, in their own rotating order
    wire [11:0]  cfg_request;
    wire [143:0] cfg_precedes;

    assign cfg_request = entry_valid & entry_cfg;

    generate
        for (h = 0; h < 12; h = h + 1) begin : g_cfg_pick
            wire [11:0] ahead;
            for (k = 0; k < 12; k = k + 1) begin : g_order
                if (k == h) begin : g_self
                    assign cfg_precedes[12*k + h] = 1'b0;
                end else if (k < h) begin : g_lower
                    assign cfg_precedes[12*k + h] = cfg_rotation[k] | ~cfg_rotation[h];
                end else begin : g_higher
                    assign cfg_precedes[12*k + h] = cfg_rotation[k] & ~cfg_rotation[h];
                end
                assign ahead[k] = cfg_precedes[12*k + h];
            end
            assign cfg_grant[h] = cfg_request[h] & ~|(cfg_request & ahead);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rotation <= 12'd0;
            cfg_grant_q <= 12'd0;
        end else begin
            if (|cfg_grant_q) begin
                cfg_rotation <= after(cfg_grant_q);
            end
            cfg_grant_q <= cfg_grant;
        end
    end

endmodule

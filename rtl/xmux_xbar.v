module xmux_xbar (
    input  wire         clk,
    input  wire [383:0] entry_word,
    input  wire [95:0]  entry_index,
    input  wire [7:0]   next_ring,
    input  wire         advance,
    input  wire [71:0]  first,
    input  wire [71:0]  second,
    input  wire [71:0]  first_q,
    input  wire [71:0]  second_q,
    input  wire [11:0]  cfg_grant_q,
    output wire [5:0]   first_valid,
    output wire [191:0] first_word,
    output reg  [41:0]  first_distance,
    output wire [5:0]   second_valid,
    output wire [191:0] second_word,
    output reg  [41:0]  second_distance,
    output wire         cfg_valid,
    output wire [24:0]  cfg_word
);

    // copies of every head's word, taken in every cycle, since a picked
    // head may leave
    reg  [383:0] word_copy;

    genvar h;
    genvar s;

    always @(posedge clk) begin
        word_copy <= entry_word;
    end

    // distance of each head's crossing in the next cycle, with an inside
    // flag above its six bits. The flag is judged in this cycle, the pick's:
    // after a window's last cycle the distance is one more than at the pick,
    // so 1 to 34 is inside then, and 0 to 33 otherwise.
    wire [83:0] distance;

    generate
        for (h = 0; h < 12; h = h + 1) begin : g_distance
            wire [7:0] sum;
            wire       in_window;
            assign sum = next_ring + 8'd1 - entry_index[8*h +: 8];
            assign in_window = advance ? ((sum != 8'd0) & (sum <= 8'd34)) : (sum <= 8'd33);
            assign distance[7*h +: 7] = {in_window, sum[5:0]};
        end
    endgenerate

    // the two words that each sector picked. The distances are selected as
    // the picks are made and registered, so that the allocation's table
    // lookup starts from a register; the words follow from the
    // copies in the next cycle.
    generate
        for (s = 0; s < 6; s = s + 1) begin : g_sector
            reg [6:0]  distance_a;
            reg [6:0]  distance_b;
            reg [31:0] word_a;
            reg [31:0] word_b;
            integer    j;
            always @(*) begin
                distance_a = 7'd0;
                distance_b = 7'd0;
                for (j = 0; j < 12; j = j + 1) begin
                    if (first[12*s + j]) begin
                        distance_a = distance_a | distance[7*j +: 7];
                    end
                    if (second[12*s + j]) begin
                        distance_b = distance_b | distance[7*j +: 7];
                    end
                end
            end
            always @(posedge clk) begin
                first_distance[7*s +: 7] <= distance_a;
                second_distance[7*s +: 7] <= distance_b;
            end
            always @(*) begin
                word_a = 32'd0;
                word_b = 32'd0;
                for (j = 0; j < 12; j = j + 1) begin
                    if (first_q[12*s + j]) begin
                        word_a = word_a | word_copy[32*j +: 32];
                    end
                    if (second_q[12*s + j]) begin
                        word_b = word_b | word_copy[32*j +: 32];
                    end
                end
            end
            assign first_valid[s] = |first_q[12*s +: 12];
            assign first_word[32*s +: 32] = word_a;
            assign second_valid[s] = |second_q[12*s +: 12];
            assign second_word[32*s +: 32] = word_b;
        end
    endgenerate

    // configuration word: operation, target, address and data fields
    reg [24:0] cfg_data;
    integer    c;

    always @(*) begin
        cfg_data = 25'd0;
        for (c = 0; c < 12; c = c + 1) begin
            if (cfg_grant_q[c]) begin
                cfg_data = cfg_data | {word_copy[32*c + 16 +: 13], word_copy[32*c +: 12]};
            end
        end
    end

    assign cfg_valid = |cfg_grant_q;
    assign cfg_word = cfg_data;

endmodule

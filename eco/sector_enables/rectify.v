// The sector enables patch as a rectification of the release 1.1 netlist.
//
// Each changed register's new next-state function is written as its 1.1
// D function (an input *_d, the net at the register's D pin in the routed
// 1.1 top) and a correction from register outputs. The patch stage
// (flow/eco/rectify.py) joins each input to the 1.1 net that
// eco/sector_enables/rectify.map names and each *_new output to the D pin
// of its register, then proves every register function of the changed
// units equal to the patched synthesis (flow/eco/cones.py --check).
//
// Why the corrections hold, by the RTL patch (eco/sector_enables/rtl.patch):
// 1. Target 100 at address 0 was no valid address in 1.1, so a 1.1 read or
//    write never has target 100. A read of the sector enables (acc100) and
//    a 1.1 read (the 1.1 accept) never come in one cycle, and while acc100
//    is 1 every register with the accept as its enable holds in 1.1.
// 2. A read of target 100, address 0 loads the read pipeline with header
//    {100, 00000000}, local 1, quad 0, selector 0, address 0 and the value
//    {10'd0, ~sector_off}.
// 3. A configuration word with target 100, address 0 and an operation
//    other than 11 is no longer an error; operation 11 still is.
// 4. The sector enables are stored inverted (sector_off), so that reset
//    enables every sector. count_off follows sector_off by a cycle and
//    clears the allocators' drop counts.

module sector_enables_patch (
    // 1.1 register outputs of the configuration unit
    input  wire        word_valid,
    input  wire [12:0] word_header,
    input  wire [5:0]  word_data,
    input  wire [2:0]  queue_count,
    input  wire        read2_valid,
    input  wire        read3_valid,
    // the new registers' outputs
    input  wire [5:0]  sector_off,
    input  wire [5:0]  count_off,
    // 1.1 D functions of the changed registers
    input  wire [5:0]  clear_d,
    input  wire [5:0]  block_d,
    input  wire        error_d,
    input  wire        drop_d,
    input  wire        valid_d,
    input  wire [10:0] header_d,
    input  wire        local_d,
    input  wire [1:0]  quad_d,
    input  wire [15:0] value_d,
    input  wire        sel_d,
    input  wire [5:0]  addr_d,
    input  wire [11:0] full_d,
    input  wire [23:0] late_d,
    // new D functions
    output wire [5:0]  sector_off_new,
    output wire [5:0]  count_off_new,
    output wire [5:0]  clear_new,
    output wire [5:0]  block_new,
    output wire        error_new,
    output wire        drop_new,
    output wire        valid_new,
    output wire [10:0] header_new,
    output wire        local_new,
    output wire [1:0]  quad_new,
    output wire [15:0] value_new,
    output wire        sel_new,
    output wire [5:0]  addr_new,
    output wire [11:0] full_new,
    output wire [23:0] late_new
);

    wire [1:0] operation = word_header[12:11];
    wire [2:0] target = word_header[10:8];
    wire [7:0] address = word_header[7:0];

    // target 100 at address 0, the sector enables
    wire sectors = (target == 3'd4) & (address == 8'd0);
    wire write100 = word_valid & (operation == 2'b00) & sectors;
    wire read100 = word_valid & (operation == 2'b01) & sectors;

    // the 1.1 reply queue's room, as the unit computes it
    wire [2:0] pending = queue_count + {2'd0, read2_valid} + {2'd0, read3_valid};
    wire room = (pending < 3'd4);

    // The accept has two copies: the reply queue and its room lie at the
    // unit's east end, the decode and most of the read pipeline at its west
    // end, and a single accept crossed the die twice on the way to the east
    // registers (runs E16 and E20: read2_header[10] -1.7 ns at ss). Each
    // copy is a module instance of its own, so that synthesis keeps both.
    // EAST marks the read pipeline registers at the east end of the 1.1
    // layout: read2_header bits 2, 5, 7, 8, 9 and 10, and read2_valid.
    localparam [10:0] EAST = 11'b111_1010_0100;
    wire accept100;
    wire accept100_east;
    sector_enables_accept u_west (.read100(read100), .room(room), .accept(accept100));
    sector_enables_accept u_east (.read100(read100), .room(room), .accept(accept100_east));

    // the sector enables register and its delayed copy
    assign sector_off_new = write100 ? ~word_data : sector_off;
    assign count_off_new = sector_off;

    // clear held while disabled; clear and block on a 1-to-0 change
    assign clear_new = clear_d | sector_off_new;
    assign block_new = block_d | (sector_off_new & ~sector_off);

    // events: the error and the read drop of the configuration words
    assign error_new = error_d & ~(sectors & (operation != 2'b11));
    assign drop_new = drop_d | (read100 & ~room);

    // read pipeline, loaded with the sector enables' read
    assign valid_new = valid_d | accept100_east;
    genvar h;
    generate
        for (h = 0; h < 11; h = h + 1) begin : g_header
            wire accept_here = EAST[h] ? accept100_east : accept100;
            assign header_new[h] = accept_here ? (h == 10) : header_d[h];
        end
    endgenerate
    assign local_new = local_d | accept100;
    assign quad_new = quad_d & {2{~accept100}};
    assign value_new = accept100 ? {10'd0, ~sector_off} : value_d;
    assign sel_new = sel_d & ~accept100;
    assign addr_new = addr_d & {6{~accept100}};

    // the allocators' drop counts, none while the sector is disabled
    // (full_count keeps two bits and late_count four in the 1.1 netlist)
    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : g_count
            assign full_new[2*s +: 2] = full_d[2*s +: 2] & {2{~count_off[s]}};
            assign late_new[4*s +: 4] = late_d[4*s +: 4] & {4{~count_off[s]}};
        end
    endgenerate

endmodule

// one copy of the sector enables read's accept
module sector_enables_accept (
    input  wire read100,
    input  wire room,
    output wire accept
);
    assign accept = read100 & room;
endmodule

// Carry-save reduction of ROWS words to LEAVE words (a sum and a carry word by
// default), modulo 2^WIDTH. Each level takes the words four at a time through
// 4:2 compressors, three XOR delays deep where two levels of full adders take
// four, and passes the rest on (a remainder of three goes through full adders).
module bic_cmul_csa #(
    parameter WIDTH = 32,
    parameter ROWS = 16,
    parameter LEAVE = 2
) (
    input  [ROWS*WIDTH-1:0]  rows,
    output [LEAVE*WIDTH-1:0] left,
    output [WIDTH-1:0]       sum,
    output [WIDTH-1:0]       carry
);

    function integer next_rows;
        input integer count;
        begin
            next_rows = 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
        end
    endfunction

    function integer level_rows;
        input integer count;
        input integer level;
        integer step;
        begin
            level_rows = count;
            for (step = 0; step < level; step = step + 1)
                level_rows = next_rows(level_rows);
        end
    endfunction

    function integer level_base;
        input integer count;
        input integer level;
        integer step;
        begin
            level_base = 0;
            for (step = 0; step < level; step = step + 1)
                level_base = level_base + level_rows(count, step);
        end
    endfunction

    function integer level_count;
        input integer count;
        integer level;
        begin
            level = 0;
            while (level_rows(count, level) > LEAVE)
                level = level + 1;
            level_count = level;
        end
    endfunction

    localparam LEVELS = level_count(ROWS);
    localparam TOTAL = level_base(ROWS, LEVELS) + level_rows(ROWS, LEVELS);

    wire [TOTAL*WIDTH-1:0] tree;

    assign tree[ROWS*WIDTH-1:0] = rows;

    genvar level;
    genvar group;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam COUNT = level_rows(ROWS, level);
            localparam BASE = level_base(ROWS, level);
            localparam NEXT = BASE + COUNT;
            localparam GROUPS = COUNT / 4;
            localparam REST = COUNT % 4;

            // 4:2 compressors: the carry out of the first three inputs feeds the
            // next bit up, so no carry ripples along the word
            for (group = 0; group < GROUPS; group = group + 1) begin : g_compressor
                wire [WIDTH-1:0] a = tree[(BASE + 4*group) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = tree[(BASE + 4*group + 1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = tree[(BASE + 4*group + 2) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] d = tree[(BASE + 4*group + 3) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] across = (a ^ b) ^ (c ^ d);
                wire [WIDTH-2:0] side = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
                wire [WIDTH-1:0] side_in = {side, 1'b0};
                wire [WIDTH-2:0] out_carry = (across[WIDTH-2:0] & side_in[WIDTH-2:0]) | (~across[WIDTH-2:0] & d[WIDTH-2:0]);
                assign tree[(NEXT + 2*group) * WIDTH +: WIDTH] = across ^ side_in;
                assign tree[(NEXT + 2*group + 1) * WIDTH +: WIDTH] = {out_carry, 1'b0};
            end

            if (REST == 3) begin : g_adder
                wire [WIDTH-1:0] a = tree[(BASE + 4*GROUPS) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = tree[(BASE + 4*GROUPS + 1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = tree[(BASE + 4*GROUPS + 2) * WIDTH +: WIDTH];
                wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
                assign tree[(NEXT + 2*GROUPS) * WIDTH +: WIDTH] = a ^ b ^ c;
                assign tree[(NEXT + 2*GROUPS + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
            end else if (REST != 0) begin : g_pass
                assign tree[(NEXT + 2*GROUPS) * WIDTH +: REST * WIDTH] = tree[(BASE + 4*GROUPS) * WIDTH +: REST * WIDTH];
            end
        end
    endgenerate

    assign left = tree[level_base(ROWS, LEVELS) * WIDTH +: LEAVE * WIDTH];
    assign sum = left[WIDTH-1:0];
    assign carry = left[2*WIDTH-1:WIDTH];

endmodule

// Kogge-Stone adder with a carry in. The keep on each merged group generate
// stops ABC from folding the tree back into a ripple of MAJ cells, which its
// delay model without wires had taken for fast enough. Only merges are kept: a
// kept copy of a passed-on signal costs a buffer.
module bic_prefix_add #(
    parameter WIDTH = 18
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum,
    output             carry_out
);

    function integer level_count;
        input integer width;
        integer span;
        begin
            level_count = 0;
            for (span = 1; span < width + 1; span = span * 2)
                level_count = level_count + 1;
        end
    endfunction

    // Bit 0 of the prefix is the carry in, so carry i leaves prefix bit i
    localparam BITS = WIDTH + 1;
    localparam LEVELS = level_count(WIDTH);

    wire [WIDTH-1:0] propagate = a ^ b;

    wire [(LEVELS+1)*BITS-1:0] group_generate;
    wire [(LEVELS+1)*BITS-1:0] group_propagate;

    assign group_generate[BITS-1:0] = {a & b, carry_in};
    assign group_propagate[BITS-1:0] = {propagate, 1'b0};

    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam SPAN = 1 << level;
            for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1) begin : g_bit
                wire generate_here = group_generate[level * BITS + bit_index];
                wire propagate_here = group_propagate[level * BITS + bit_index];
                if (bit_index >= SPAN) begin : g_merge
                    wire generate_below = group_generate[level * BITS + bit_index - SPAN];
                    wire propagate_below = group_propagate[level * BITS + bit_index - SPAN];
                    (* keep *) wire merged = generate_here | (propagate_here & generate_below);
                    assign group_generate[(level + 1) * BITS + bit_index] = merged;
                    assign group_propagate[(level + 1) * BITS + bit_index] = propagate_here & propagate_below;
                end else begin : g_pass
                    assign group_generate[(level + 1) * BITS + bit_index] = generate_here;
                    assign group_propagate[(level + 1) * BITS + bit_index] = propagate_here;
                end
            end
        end
    endgenerate

    wire [BITS-1:0] carry = group_generate[LEVELS * BITS +: BITS];

    assign sum = propagate ^ carry[WIDTH-1:0];
    assign carry_out = carry[WIDTH];

    wire unused_propagate = ^group_propagate[LEVELS * BITS +: BITS];

endmodule

// The fitter's shared multiplier: two lanes of 17-bit by 16-bit signed products,
// exact in 33 bits. Operands are registered on entry, the Baugh-Wooley rows are
// reduced to two in the next stage, and the last stage adds; a product holds
// from the third cycle after its operands were presented.
module bic_fitter_multiplier (
    input             clk,
    input      [16:0] a_0,
    input      [15:0] b_0,
    input      [16:0] a_1,
    input      [15:0] b_1,
    output     [32:0] product_0,
    output     [32:0] product_1
);

    localparam WIDTH = 33;
    localparam ROWS = 17;

    // -2^32 + 2^16 + 2^15 modulo 2^33
    localparam [WIDTH-1:0] CORRECTION = 33'h1_0001_8000;


    reg  [16:0] multiplicand [0:1];
    reg  [15:0] multiplier [0:1];
    wire [32:0] product [0:1];

    always @(posedge clk) begin
        multiplicand[0] <= a_0;
        multiplier[0] <= b_0;
        multiplicand[1] <= a_1;
        multiplier[1] <= b_1;
    end

    genvar lane;
    genvar index;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : unit
            wire [WIDTH-1:0] tree [0:ROWS - 1];
            reg  [WIDTH-1:0] middle [0:1];
            reg  [WIDTH-1:0] result;

            // Baugh-Wooley rows, constants folded into the last row
            for (index = 0; index < 15; index = index + 1) begin : row
                wire [16:0] bits = {~(multiplier[lane][index] & multiplicand[lane][16]), {16{multiplier[lane][index]}} & multiplicand[lane][15:0]};
                assign tree[index] = {{(WIDTH - 17){1'b0}}, bits} << index;
            end
            wire [16:0] sign_bits = {multiplier[lane][15] & multiplicand[lane][16], ~({16{multiplier[lane][15]}} & multiplicand[lane][15:0])};
            assign tree[15] = {{(WIDTH - 17){1'b0}}, sign_bits} << 15;
            assign tree[16] = CORRECTION;

            // Carry-save stage
            wire [ROWS*WIDTH-1:0] rows;
            wire [2*WIDTH-1:0]    unused_left;
            wire [WIDTH-1:0]      sum;
            wire [WIDTH-1:0]      carry;

            for (index = 0; index < ROWS; index = index + 1) begin : row_bus
                assign rows[index * WIDTH +: WIDTH] = tree[index];
            end

            bic_cmul_csa #(.WIDTH(WIDTH), .ROWS(ROWS)) u_tree (
                .rows  (rows),
                .left  (unused_left),
                .sum   (sum),
                .carry (carry)
            );

            always @(posedge clk) begin
                middle[0] <= sum;
                middle[1] <= carry;
            end

            // Final adder
            always @(posedge clk) begin
                result <= middle[0] + middle[1];
            end

            assign product[lane] = result;
        end
    endgenerate

    assign product_0 = product[0];
    assign product_1 = product[1];

endmodule

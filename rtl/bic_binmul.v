// Bin multiply: each FFT bin is multiplied by its coefficient from the active
// bank, Y = sat16(round(X C / 2^14)) per component. We ask the coefficient
// store for the bin's position as the bin arrives and get the word a cycle
// later. The four products are summed as 16-bit partial-product rows in a
// carry-save tree over two stages, which also keeps the carry out of the 14
// rounded-off bits, and the last stage adds the upper bits and saturates.
module bic_binmul (
    input             clk,
    input             reset,
    input      [31:0] bin_data,
    input             bin_valid,
    input             bin_first,
    input      [6:0]  bin_position,
    input             flush,
    output     [6:0]  coef_address,
    input      [31:0] coef_data,
    input             coef_unity,
    output reg [31:0] product_data,
    output reg        product_valid,
    output reg        product_first
);

    localparam WIDTH = 33;
    localparam ROWS = 33;
    localparam [31:0] UNITY = 32'h4000_0000;

    // Two products of -2^32 + 2^16 + 2^15 each, plus the rounding half, modulo 2^33
    localparam [WIDTH-1:0] CORRECTION = 33'h0_0003_2000;

    // Three 4:2 levels take the 33 rows to 17, 9 and 5 ahead of the middle register
    localparam MIDDLE_ROWS = 5;

    assign coef_address = bin_position;

    // Bin register
    reg [31:0] bin_hold;
    reg        valid_1;
    reg        first_1;

    always @(posedge clk) begin
        bin_hold <= bin_data;
        valid_1 <= bin_valid & ~flush & ~reset;
        first_1 <= bin_first & ~reset;
    end

    // Operand registers, with the coefficient from the store
    reg signed [15:0] x_real;
    reg signed [15:0] x_imag;
    reg signed [16:0] x_imag_negated;
    reg        [31:0] coefficient;
    reg               valid_2;
    reg               first_2;

    always @(posedge clk) begin
        x_real <= bin_hold[31:16];
        x_imag <= bin_hold[15:0];
        x_imag_negated <= -{bin_hold[15], bin_hold[15:0]};
        coefficient <= coef_unity ? UNITY : coef_data;
        valid_2 <= valid_1 & ~flush & ~reset;
        first_2 <= first_1 & ~reset;
    end

    // Real part is x_real c_real + (-x_imag) c_imag, imaginary part x_real c_imag + x_imag c_real
    wire signed [16:0] multiplicand_0 [0:1];
    wire signed [16:0] multiplicand_1 [0:1];
    wire        [15:0] multiplier_0 [0:1];
    wire        [15:0] multiplier_1 [0:1];

    assign multiplicand_0[0] = {x_real[15], x_real};
    assign multiplier_0[0] = coefficient[31:16];
    assign multiplicand_1[0] = x_imag_negated;
    assign multiplier_1[0] = coefficient[15:0];
    assign multiplicand_0[1] = {x_real[15], x_real};
    assign multiplier_0[1] = coefficient[15:0];
    assign multiplicand_1[1] = {x_imag[15], x_imag};
    assign multiplier_1[1] = coefficient[31:16];

    reg valid_3;
    reg first_3;
    reg valid_4;
    reg first_4;

    wire [WIDTH-15:0] total [0:1];

    genvar part;
    genvar index;

    generate
        for (part = 0; part < 2; part = part + 1) begin : component
            wire [WIDTH-1:0]             first_tree [0:ROWS - 1];
            wire [MIDDLE_ROWS*WIDTH-1:0] second_rows;
            reg  [WIDTH-1:0] middle [0:MIDDLE_ROWS - 1];
            reg  [WIDTH-15:0] sum_high;
            reg  [WIDTH-15:0] carry_high;
            reg               carry_low;

            // Baugh-Wooley rows: the sign bits of each row are inverted so that no row
            // needs sign extension, and the constants that this leaves are folded into
            // the last row together with the rounding half.
            for (index = 0; index < 15; index = index + 1) begin : row
                wire [16:0] bits_0 = {~(multiplier_0[part][index] & multiplicand_0[part][16]), {16{multiplier_0[part][index]}} & multiplicand_0[part][15:0]};
                wire [16:0] bits_1 = {~(multiplier_1[part][index] & multiplicand_1[part][16]), {16{multiplier_1[part][index]}} & multiplicand_1[part][15:0]};
                assign first_tree[index] = {{(WIDTH - 17){1'b0}}, bits_0} << index;
                assign first_tree[16 + index] = {{(WIDTH - 17){1'b0}}, bits_1} << index;
            end
            wire [16:0] sign_bits_0 = {multiplier_0[part][15] & multiplicand_0[part][16], ~({16{multiplier_0[part][15]}} & multiplicand_0[part][15:0])};
            wire [16:0] sign_bits_1 = {multiplier_1[part][15] & multiplicand_1[part][16], ~({16{multiplier_1[part][15]}} & multiplicand_1[part][15:0])};
            assign first_tree[15] = {{(WIDTH - 17){1'b0}}, sign_bits_0} << 15;
            assign first_tree[31] = {{(WIDTH - 17){1'b0}}, sign_bits_1} << 15;
            assign first_tree[32] = CORRECTION;

            // First carry-save stage
            wire [ROWS*WIDTH-1:0]        first_rows;
            wire [MIDDLE_ROWS*WIDTH-1:0] first_left;
            wire [WIDTH-1:0]             first_unused_sum;
            wire [WIDTH-1:0]             first_unused_carry;

            for (index = 0; index < ROWS; index = index + 1) begin : first_row
                assign first_rows[index * WIDTH +: WIDTH] = first_tree[index];
            end

            bic_cmul_csa #(.WIDTH(WIDTH), .ROWS(ROWS), .LEAVE(MIDDLE_ROWS)) u_first_tree (
                .rows  (first_rows),
                .left  (first_left),
                .sum   (first_unused_sum),
                .carry (first_unused_carry)
            );

            for (index = 0; index < MIDDLE_ROWS; index = index + 1) begin : middle_register
                always @(posedge clk) begin
                    middle[index] <= first_left[index * WIDTH +: WIDTH];
                end
                assign second_rows[index * WIDTH +: WIDTH] = middle[index];
            end

            // Second carry-save stage
            wire [WIDTH-1:0] sum_row;
            wire [WIDTH-1:0] carry_row;
            wire [2*WIDTH-1:0] unused_second_left;

            bic_cmul_csa #(.WIDTH(WIDTH), .ROWS(MIDDLE_ROWS)) u_second_tree (
                .rows  (second_rows),
                .left  (unused_second_left),
                .sum   (sum_row),
                .carry (carry_row)
            );

            wire [14:0]      low_total = {1'b0, sum_row[13:0]} + {1'b0, carry_row[13:0]};
            wire [13:0]      unused_low = low_total[13:0];

            always @(posedge clk) begin
                sum_high <= sum_row[WIDTH-1:14];
                carry_high <= carry_row[WIDTH-1:14];
                carry_low <= low_total[14];
            end

            wire [WIDTH-14:0] high_total = {sum_high, 1'b1} + {carry_high, carry_low};
            wire              unused_total = high_total[0];

            assign total[part] = high_total[WIDTH-14:1];
        end
    endgenerate

    always @(posedge clk) begin
        valid_3 <= valid_2 & ~flush & ~reset;
        first_3 <= first_2 & ~reset;
        valid_4 <= valid_3 & ~flush & ~reset;
        first_4 <= first_3 & ~reset;
    end

    // Round and saturate; bits 32:29 of the product agree when the result fits 16 bits
    wire [15:0] result [0:1];

    generate
        for (part = 0; part < 2; part = part + 1) begin : saturate
            wire fits = (total[part][18:15] == {4{total[part][15]}});
            assign result[part] = fits ? total[part][15:0] : {total[part][18], {15{~total[part][18]}}};
        end
    endgenerate

    always @(posedge clk) begin
        product_data <= {result[0], result[1]};
        product_valid <= valid_4 & ~flush & ~reset;
        product_first <= first_4 & ~reset;
    end

endmodule

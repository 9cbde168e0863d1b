// Twiddle multiplier: the complex product with a Q1.14 twiddle, rounded by 14 bits
// and saturated to WIDTH_OUT bits a component, three cycles from data_in to data_out.
// The twiddle arrives one cycle ahead of its word, and we register its radix-4
// Booth digits. The first cycle reduces the partial products of each component to
// carry-save form, the second adds the bits above the rounding point and keeps the
// carry out of those below, and the third adds that carry and saturates.
module bic_cmul #(
    parameter WIDTH_IN = 16,
    parameter WIDTH_OUT = 17
) (
    input                        clk,
    input  [31:0]                twiddle,
    input  [2*WIDTH_IN-1:0]      data_in,
    output reg [2*WIDTH_OUT-1:0] data_out
);

    localparam PRODUCT = WIDTH_IN + 16;
    localparam ROUNDED = WIDTH_IN + 2;

    wire [WIDTH_IN-1:0] in_re = data_in[2*WIDTH_IN-1:WIDTH_IN];
    wire [WIDTH_IN-1:0] in_im = data_in[WIDTH_IN-1:0];

    // Booth digits
    wire [16:0] cosine_bits = {twiddle[31:16], 1'b0};
    wire [16:0] sine_bits = {twiddle[15:0], 1'b0};
    wire [7:0]  cosine_one_next;
    wire [7:0]  cosine_two_next;
    wire [7:0]  sine_one_next;
    wire [7:0]  sine_two_next;

    genvar digit;
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : g_digit
            wire [2:0] cosine_triple = cosine_bits[2*digit +: 3];
            wire [2:0] sine_triple = sine_bits[2*digit +: 3];
            assign cosine_one_next[digit] = cosine_triple[1] ^ cosine_triple[0];
            assign cosine_two_next[digit] = cosine_triple == 3'b100 || cosine_triple == 3'b011;
            assign sine_one_next[digit] = sine_triple[1] ^ sine_triple[0];
            assign sine_two_next[digit] = sine_triple == 3'b100 || sine_triple == 3'b011;
        end
    endgenerate

    // Each digit register has a copy for each of its two row sets: one flop
    // drove 34 select gates through three buffers and set the worst path at
    // 833 ps. The keep stops synthesis from merging the copies.
    wire [7:0] cosine_negative_next = {twiddle[31], twiddle[29], twiddle[27], twiddle[25], twiddle[23], twiddle[21], twiddle[19], twiddle[17]};
    wire [7:0] sine_negative_next = {twiddle[15], twiddle[13], twiddle[11], twiddle[9], twiddle[7], twiddle[5], twiddle[3], twiddle[1]};

    reg [7:0] cosine_one_real;
    reg [7:0] cosine_two_real;
    reg [7:0] cosine_negative_real;
    reg [7:0] cosine_one_imag;
    reg [7:0] cosine_two_imag;
    reg [7:0] cosine_negative_imag;
    reg [7:0] sine_one_real;
    reg [7:0] sine_two_real;
    reg [7:0] sine_negative_real;
    reg [7:0] sine_one_imag;
    reg [7:0] sine_two_imag;
    reg [7:0] sine_negative_imag;

    (* keep *)
    always @(posedge clk) begin
        cosine_one_real <= cosine_one_next;
        cosine_two_real <= cosine_two_next;
        cosine_negative_real <= cosine_negative_next;
        sine_one_real <= sine_one_next;
        sine_two_real <= sine_two_next;
        sine_negative_real <= sine_negative_next;
    end

    (* keep *)
    always @(posedge clk) begin
        cosine_one_imag <= cosine_one_next;
        cosine_two_imag <= cosine_two_next;
        cosine_negative_imag <= cosine_negative_next;
        sine_one_imag <= sine_one_next;
        sine_two_imag <= sine_two_next;
        sine_negative_imag <= sine_negative_next;
    end

    // Partial products
    wire [8*PRODUCT-1:0] rows_re_cosine;
    wire [8*PRODUCT-1:0] rows_im_sine;
    wire [8*PRODUCT-1:0] rows_re_sine;
    wire [8*PRODUCT-1:0] rows_im_cosine;
    wire                 last_re_cosine;
    wire                 last_im_sine;
    wire                 last_re_sine;
    wire                 last_im_cosine;

    bic_cmul_rows #(.WIDTH(WIDTH_IN)) u_rows_re_cosine (
        .value         (in_re),
        .one           (cosine_one_real),
        .two           (cosine_two_real),
        .negative      (cosine_negative_real),
        .rows          (rows_re_cosine),
        .last_negative (last_re_cosine)
    );

    // The real part subtracts im * sine, so those digits change sign.
    bic_cmul_rows #(.WIDTH(WIDTH_IN)) u_rows_im_sine (
        .value         (in_im),
        .one           (sine_one_real),
        .two           (sine_two_real),
        .negative      (~sine_negative_real),
        .rows          (rows_im_sine),
        .last_negative (last_im_sine)
    );

    bic_cmul_rows #(.WIDTH(WIDTH_IN)) u_rows_re_sine (
        .value         (in_re),
        .one           (sine_one_imag),
        .two           (sine_two_imag),
        .negative      (sine_negative_imag),
        .rows          (rows_re_sine),
        .last_negative (last_re_sine)
    );

    bic_cmul_rows #(.WIDTH(WIDTH_IN)) u_rows_im_cosine (
        .value         (in_im),
        .one           (cosine_one_imag),
        .two           (cosine_two_imag),
        .negative      (cosine_negative_imag),
        .rows          (rows_im_cosine),
        .last_negative (last_im_cosine)
    );

    // The constant that makes up for the sign extension of both row sets goes
    // into the free upper bits of the first row, and the rounding half into the
    // free bit 13 of the last. The two owed ones of the top digits, both at bit
    // 14, skip the tree: one enters the upper add as its carry, the other the
    // rounding add. The tree then has 16 rows, three 4:2 levels.
    localparam [PRODUCT-1:0] EXTENSION = {15'd10923, {(WIDTH_IN+1){1'b0}}};
    localparam [PRODUCT-1:0] HALF = {{(PRODUCT-14){1'b0}}, 1'b1, 13'd0};

    wire [8*PRODUCT-1:0] rows_real_first = {rows_re_cosine[8*PRODUCT-1:7*PRODUCT] | HALF,
                                            rows_re_cosine[7*PRODUCT-1:PRODUCT],
                                            rows_re_cosine[PRODUCT-1:0] | EXTENSION};
    wire [8*PRODUCT-1:0] rows_imag_first = {rows_re_sine[8*PRODUCT-1:7*PRODUCT] | HALF,
                                            rows_re_sine[7*PRODUCT-1:PRODUCT],
                                            rows_re_sine[PRODUCT-1:0] | EXTENSION};

    // Carry-save sums
    wire [PRODUCT-1:0]   real_sum;
    wire [PRODUCT-1:0]   real_carry;
    wire [2*PRODUCT-1:0] unused_real_left;
    wire [2*PRODUCT-1:0] unused_imag_left;
    wire [PRODUCT-1:0] imag_sum;
    wire [PRODUCT-1:0] imag_carry;

    bic_cmul_csa #(.WIDTH(PRODUCT), .ROWS(16)) u_real_tree (
        .left  (unused_real_left),
        .rows  ({rows_im_sine, rows_real_first}),
        .sum   (real_sum),
        .carry (real_carry)
    );

    bic_cmul_csa #(.WIDTH(PRODUCT), .ROWS(16)) u_imag_tree (
        .left  (unused_imag_left),
        .rows  ({rows_im_cosine, rows_imag_first}),
        .sum   (imag_sum),
        .carry (imag_carry)
    );

    // Owed ones at bit 14, for the upper add and then the rounding add
    reg real_owed_upper;
    reg imag_owed_upper;
    reg real_owed_round_1;
    reg imag_owed_round_1;
    reg real_owed_round;
    reg imag_owed_round;

    always @(posedge clk) begin
        real_owed_upper <= last_re_cosine;
        imag_owed_upper <= last_re_sine;
        real_owed_round_1 <= last_im_sine;
        imag_owed_round_1 <= last_im_cosine;
        real_owed_round <= real_owed_round_1;
        imag_owed_round <= imag_owed_round_1;
    end

    reg [PRODUCT-1:0] real_sum_q;
    reg [PRODUCT-1:0] real_carry_q;
    reg [PRODUCT-1:0] imag_sum_q;
    reg [PRODUCT-1:0] imag_carry_q;

    always @(posedge clk) begin
        real_sum_q <= real_sum;
        real_carry_q <= real_carry;
        imag_sum_q <= imag_sum;
        imag_carry_q <= imag_carry;
    end

    // Final adder, split at the rounding point, in prefix form. The fraction
    // bits only give their carry into bit 14: we keep that carry and the sum of
    // the upper halves, and add the two in the next cycle.
    wire [ROUNDED-1:0] real_upper;
    wire [ROUNDED-1:0] imag_upper;
    wire               real_fraction_out;
    wire               imag_fraction_out;
    wire [13:0]        unused_real_fraction;
    wire [13:0]        unused_imag_fraction;
    wire               unused_real_upper_out;
    wire               unused_imag_upper_out;

    bic_prefix_add #(.WIDTH(14)) u_real_fraction (
        .a         (real_sum_q[13:0]),
        .b         (real_carry_q[13:0]),
        .carry_in  (1'b0),
        .sum       (unused_real_fraction),
        .carry_out (real_fraction_out)
    );

    bic_prefix_add #(.WIDTH(ROUNDED)) u_real_upper (
        .a         (real_sum_q[PRODUCT-1:14]),
        .b         (real_carry_q[PRODUCT-1:14]),
        .carry_in  (real_owed_upper),
        .sum       (real_upper),
        .carry_out (unused_real_upper_out)
    );

    bic_prefix_add #(.WIDTH(14)) u_imag_fraction (
        .a         (imag_sum_q[13:0]),
        .b         (imag_carry_q[13:0]),
        .carry_in  (1'b0),
        .sum       (unused_imag_fraction),
        .carry_out (imag_fraction_out)
    );

    bic_prefix_add #(.WIDTH(ROUNDED)) u_imag_upper (
        .a         (imag_sum_q[PRODUCT-1:14]),
        .b         (imag_carry_q[PRODUCT-1:14]),
        .carry_in  (imag_owed_upper),
        .sum       (imag_upper),
        .carry_out (unused_imag_upper_out)
    );

    reg [ROUNDED-1:0] real_upper_q;
    reg [ROUNDED-1:0] imag_upper_q;
    reg               real_fraction_carry;
    reg               imag_fraction_carry;

    always @(posedge clk) begin
        real_upper_q <= real_upper;
        imag_upper_q <= imag_upper;
        real_fraction_carry <= real_fraction_out;
        imag_fraction_carry <= imag_fraction_out;
    end

    // Rounding add
    wire [ROUNDED-1:0] real_rounded;
    wire [ROUNDED-1:0] imag_rounded;
    wire               unused_real_rounded_out;
    wire               unused_imag_rounded_out;

    bic_prefix_add #(.WIDTH(ROUNDED)) u_real_round (
        .a         (real_upper_q),
        .b         ({{(ROUNDED-1){1'b0}}, real_owed_round}),
        .carry_in  (real_fraction_carry),
        .sum       (real_rounded),
        .carry_out (unused_real_rounded_out)
    );

    bic_prefix_add #(.WIDTH(ROUNDED)) u_imag_round (
        .a         (imag_upper_q),
        .b         ({{(ROUNDED-1){1'b0}}, imag_owed_round}),
        .carry_in  (imag_fraction_carry),
        .sum       (imag_rounded),
        .carry_out (unused_imag_rounded_out)
    );

    // Saturation
    wire [WIDTH_OUT-1:0] real_result;
    wire [WIDTH_OUT-1:0] imag_result;

    bic_sdf_saturate #(.WIDTH_IN(ROUNDED), .WIDTH_OUT(WIDTH_OUT)) u_real_saturate (
        .value  (real_rounded),
        .result (real_result)
    );

    bic_sdf_saturate #(.WIDTH_IN(ROUNDED), .WIDTH_OUT(WIDTH_OUT)) u_imag_saturate (
        .value  (imag_rounded),
        .result (imag_result)
    );

    always @(posedge clk)
        data_out <= {real_result, imag_result};

endmodule

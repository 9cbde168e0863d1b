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

    reg [7:0] cosine_one;
    reg [7:0] cosine_two;
    reg [7:0] cosine_negative;
    reg [7:0] sine_one;
    reg [7:0] sine_two;
    reg [7:0] sine_negative;

    always @(posedge clk) begin
        cosine_one <= cosine_one_next;
        cosine_two <= cosine_two_next;
        cosine_negative <= {twiddle[31], twiddle[29], twiddle[27], twiddle[25], twiddle[23], twiddle[21], twiddle[19], twiddle[17]};
        sine_one <= sine_one_next;
        sine_two <= sine_two_next;
        sine_negative <= {twiddle[15], twiddle[13], twiddle[11], twiddle[9], twiddle[7], twiddle[5], twiddle[3], twiddle[1]};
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
        .one           (cosine_one),
        .two           (cosine_two),
        .negative      (cosine_negative),
        .rows          (rows_re_cosine),
        .last_negative (last_re_cosine)
    );

    // The real part subtracts im * sine, so those digits change sign.
    bic_cmul_rows #(.WIDTH(WIDTH_IN)) u_rows_im_sine (
        .value         (in_im),
        .one           (sine_one),
        .two           (sine_two),
        .negative      (~sine_negative),
        .rows          (rows_im_sine),
        .last_negative (last_im_sine)
    );

    bic_cmul_rows #(.WIDTH(WIDTH_IN)) u_rows_re_sine (
        .value         (in_re),
        .one           (sine_one),
        .two           (sine_two),
        .negative      (sine_negative),
        .rows          (rows_re_sine),
        .last_negative (last_re_sine)
    );

    bic_cmul_rows #(.WIDTH(WIDTH_IN)) u_rows_im_cosine (
        .value         (in_im),
        .one           (cosine_one),
        .two           (cosine_two),
        .negative      (cosine_negative),
        .rows          (rows_im_cosine),
        .last_negative (last_im_cosine)
    );

    // The last row makes up for the sign extension of both row sets, and
    // carries the owed ones of the top digits and the rounding half.
    localparam [PRODUCT-1:0] EXTENSION = {15'd10923, {(WIDTH_IN+1){1'b0}}};

    wire [PRODUCT-1:0] extra_real = EXTENSION | {{(PRODUCT-16){1'b0}}, last_re_cosine & last_im_sine, last_re_cosine ^ last_im_sine, 1'b1, 13'd0};
    wire [PRODUCT-1:0] extra_imag = EXTENSION | {{(PRODUCT-16){1'b0}}, last_re_sine & last_im_cosine, last_re_sine ^ last_im_cosine, 1'b1, 13'd0};

    // Carry-save sums
    wire [PRODUCT-1:0] real_sum;
    wire [PRODUCT-1:0] real_carry;
    wire [PRODUCT-1:0] imag_sum;
    wire [PRODUCT-1:0] imag_carry;

    bic_cmul_csa #(.WIDTH(PRODUCT), .ROWS(17)) u_real_tree (
        .rows  ({extra_real, rows_im_sine, rows_re_cosine}),
        .sum   (real_sum),
        .carry (real_carry)
    );

    bic_cmul_csa #(.WIDTH(PRODUCT), .ROWS(17)) u_imag_tree (
        .rows  ({extra_imag, rows_im_cosine, rows_re_sine}),
        .sum   (imag_sum),
        .carry (imag_carry)
    );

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

    // Final adder, split at the rounding point
    // The fraction bits only give their carry into bit 14. We keep that carry
    // and the sum of the upper halves, and add the two in the next cycle.
    wire [14:0]        real_fraction = {1'b0, real_sum_q[13:0]} + {1'b0, real_carry_q[13:0]};
    wire [14:0]        imag_fraction = {1'b0, imag_sum_q[13:0]} + {1'b0, imag_carry_q[13:0]};
    wire [ROUNDED-1:0] real_upper = real_sum_q[PRODUCT-1:14] + real_carry_q[PRODUCT-1:14];
    wire [ROUNDED-1:0] imag_upper = imag_sum_q[PRODUCT-1:14] + imag_carry_q[PRODUCT-1:14];
    wire [27:0]        unused_fraction = {real_fraction[13:0], imag_fraction[13:0]};

    reg [ROUNDED-1:0] real_upper_q;
    reg [ROUNDED-1:0] imag_upper_q;
    reg               real_fraction_carry;
    reg               imag_fraction_carry;

    always @(posedge clk) begin
        real_upper_q <= real_upper;
        imag_upper_q <= imag_upper;
        real_fraction_carry <= real_fraction[14];
        imag_fraction_carry <= imag_fraction[14];
    end

    wire [ROUNDED-1:0] real_rounded = real_upper_q + {{(ROUNDED-1){1'b0}}, real_fraction_carry};
    wire [ROUNDED-1:0] imag_rounded = imag_upper_q + {{(ROUNDED-1){1'b0}}, imag_fraction_carry};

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

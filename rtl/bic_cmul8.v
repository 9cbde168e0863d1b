// Twiddle multiplier for W8, whose only general factors are (1 -/+ j) 11585 / 2^14.
// Each output component is a sum or difference of the input components, scaled by
// 11585 for odd exponents and by 2^14 for even ones, then rounded by 14 bits and
// saturated like a general multiplier's, in the same three cycles as bic_cmul.
module bic_cmul8 #(
    parameter WIDTH_IN = 21,
    parameter WIDTH_OUT = 21,
    parameter INVERSE = 0
) (
    input                        clk,
    input  [1:0]                 exponent,
    input  [2*WIDTH_IN-1:0]      data_in,
    output reg [2*WIDTH_OUT-1:0] data_out
);

    localparam ROUNDED = WIDTH_IN + 2;
    localparam PRODUCT = WIDTH_IN + 16;

    wire [PRODUCT-1:0] in_re = {{16{data_in[2*WIDTH_IN-1]}}, data_in[2*WIDTH_IN-1:WIDTH_IN]};
    wire [PRODUCT-1:0] in_im = {{16{data_in[WIDTH_IN-1]}}, data_in[WIDTH_IN-1:0]};

    // Terms of each output component, decoded from the exponent a cycle ahead
    // exponent      0        1              2         3
    // forward       (a, b)   (a+b, b-a)     (b, -a)   (b-a, -a-b)
    // inverse       (a, b)   (a-b, a+b)     (-b, a)   (-a-b, a-b)
    wire odd_next = exponent[0];
    wire half_next = exponent[1];
    wire own_next = !half_next || odd_next;
    wire cross_next = half_next || odd_next;
    wire both_next = half_next && odd_next;

    reg [3:0] use_term;
    reg [3:0] negate_term;

    always @(posedge clk) begin
        use_term <= {own_next, cross_next, cross_next, own_next};
        negate_term <= {both_next, INVERSE != 0, INVERSE == 0, both_next};
    end

    // The scale select has a copy for each group of rows it steers: one flop
    // for each half still drove 73 loads through a buffer and an OR3. The keep
    // stops synthesis from merging the copies.
    reg odd_real_own;
    reg odd_real_cross;
    reg odd_real_lead;
    reg odd_imag_own;
    reg odd_imag_cross;
    reg odd_imag_lead;

    (* keep *)
    always @(posedge clk) begin
        odd_real_own <= odd_next;
    end

    (* keep *)
    always @(posedge clk) begin
        odd_real_cross <= odd_next;
    end

    (* keep *)
    always @(posedge clk) begin
        odd_real_lead <= odd_next;
    end

    (* keep *)
    always @(posedge clk) begin
        odd_imag_own <= odd_next;
    end

    (* keep *)
    always @(posedge clk) begin
        odd_imag_cross <= odd_next;
    end

    (* keep *)
    always @(posedge clk) begin
        odd_imag_lead <= odd_next;
    end

    wire [PRODUCT-1:0] real_own = {PRODUCT{use_term[3]}} & (in_re ^ {PRODUCT{negate_term[3]}});
    wire [PRODUCT-1:0] real_cross = {PRODUCT{use_term[2]}} & (in_im ^ {PRODUCT{negate_term[2]}});
    wire [PRODUCT-1:0] imag_cross = {PRODUCT{use_term[1]}} & (in_re ^ {PRODUCT{negate_term[1]}});
    wire [PRODUCT-1:0] imag_own = {PRODUCT{use_term[0]}} & (in_im ^ {PRODUCT{negate_term[0]}});
    wire [1:0]         real_negated = {1'b0, use_term[3] & negate_term[3]} + {1'b0, use_term[2] & negate_term[2]};
    wire [1:0]         imag_negated = {1'b0, use_term[1] & negate_term[1]} + {1'b0, use_term[0] & negate_term[0]};

    // Rows, 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1, or 2^14 alone
    // An inverted term owes its scale once, which goes into the last row with
    // the rounding half.
    wire [PRODUCT-1:0] real_own_lead = odd_real_lead ? real_own << 13 : real_own << 14;
    wire [PRODUCT-1:0] real_cross_lead = odd_real_lead ? real_cross << 13 : real_cross << 14;
    wire [PRODUCT-1:0] imag_own_lead = odd_imag_lead ? imag_own << 13 : imag_own << 14;
    wire [PRODUCT-1:0] imag_cross_lead = odd_imag_lead ? imag_cross << 13 : imag_cross << 14;
    wire [PRODUCT-1:0] real_own_scaled = real_own & {PRODUCT{odd_real_own}};
    wire [PRODUCT-1:0] real_cross_scaled = real_cross & {PRODUCT{odd_real_cross}};
    wire [PRODUCT-1:0] imag_own_scaled = imag_own & {PRODUCT{odd_imag_own}};
    wire [PRODUCT-1:0] imag_cross_scaled = imag_cross & {PRODUCT{odd_imag_cross}};
    wire [15:0]        real_scale = odd_real_lead ? 16'd11585 : 16'd16384;
    wire [15:0]        imag_scale = odd_imag_lead ? 16'd11585 : 16'd16384;
    wire [16:0]        real_owed = (real_negated[1] ? {real_scale, 1'b0} : 17'd0) + (real_negated[0] ? {1'b0, real_scale} : 17'd0) + 17'd8192;
    wire [16:0]        imag_owed = (imag_negated[1] ? {imag_scale, 1'b0} : 17'd0) + (imag_negated[0] ? {1'b0, imag_scale} : 17'd0) + 17'd8192;
    wire [PRODUCT-1:0] real_last = {{(PRODUCT-17){1'b0}}, real_owed};
    wire [PRODUCT-1:0] imag_last = {{(PRODUCT-17){1'b0}}, imag_owed};

    wire [PRODUCT-1:0]   real_sum;
    wire [PRODUCT-1:0]   real_carry;
    wire [2*PRODUCT-1:0] unused_real_left;
    wire [2*PRODUCT-1:0] unused_imag_left;
    wire [PRODUCT-1:0] imag_sum;
    wire [PRODUCT-1:0] imag_carry;

    bic_cmul_csa #(.WIDTH(PRODUCT), .ROWS(13)) u_real_tree (
        .left  (unused_real_left),
        .rows  ({real_last,
                 real_cross_lead, real_cross_scaled << 11, real_cross_scaled << 10, real_cross_scaled << 8, real_cross_scaled << 6, real_cross_scaled,
                 real_own_lead, real_own_scaled << 11, real_own_scaled << 10, real_own_scaled << 8, real_own_scaled << 6, real_own_scaled}),
        .sum   (real_sum),
        .carry (real_carry)
    );

    bic_cmul_csa #(.WIDTH(PRODUCT), .ROWS(13)) u_imag_tree (
        .left  (unused_imag_left),
        .rows  ({imag_last,
                 imag_cross_lead, imag_cross_scaled << 11, imag_cross_scaled << 10, imag_cross_scaled << 8, imag_cross_scaled << 6, imag_cross_scaled,
                 imag_own_lead, imag_own_scaled << 11, imag_own_scaled << 10, imag_own_scaled << 8, imag_own_scaled << 6, imag_own_scaled}),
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
        .carry_in  (1'b0),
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
        .carry_in  (1'b0),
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
        .b         ({ROUNDED{1'b0}}),
        .carry_in  (real_fraction_carry),
        .sum       (real_rounded),
        .carry_out (unused_real_rounded_out)
    );

    bic_prefix_add #(.WIDTH(ROUNDED)) u_imag_round (
        .a         (imag_upper_q),
        .b         ({ROUNDED{1'b0}}),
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

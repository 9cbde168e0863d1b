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
    reg       odd_real;
    reg       odd_imag;

    always @(posedge clk) begin
        use_term <= {own_next, cross_next, cross_next, own_next};
        negate_term <= {both_next, INVERSE != 0, INVERSE == 0, both_next};
    end

    // One scale select for each half: a single flop drove 73 loads and set the
    // worst path. The keep stops synthesis from merging the two copies.
    (* keep *)
    always @(posedge clk) begin
        odd_real <= odd_next;
    end

    (* keep *)
    always @(posedge clk) begin
        odd_imag <= odd_next;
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
    wire [PRODUCT-1:0] real_mask = {PRODUCT{odd_real}};
    wire [PRODUCT-1:0] imag_mask = {PRODUCT{odd_imag}};
    wire [PRODUCT-1:0] real_own_lead = odd_real ? real_own << 13 : real_own << 14;
    wire [PRODUCT-1:0] real_cross_lead = odd_real ? real_cross << 13 : real_cross << 14;
    wire [PRODUCT-1:0] imag_own_lead = odd_imag ? imag_own << 13 : imag_own << 14;
    wire [PRODUCT-1:0] imag_cross_lead = odd_imag ? imag_cross << 13 : imag_cross << 14;
    wire [PRODUCT-1:0] real_own_scaled = real_own & real_mask;
    wire [PRODUCT-1:0] real_cross_scaled = real_cross & real_mask;
    wire [PRODUCT-1:0] imag_own_scaled = imag_own & imag_mask;
    wire [PRODUCT-1:0] imag_cross_scaled = imag_cross & imag_mask;
    wire [15:0]        real_scale = odd_real ? 16'd11585 : 16'd16384;
    wire [15:0]        imag_scale = odd_imag ? 16'd11585 : 16'd16384;
    wire [16:0]        real_owed = (real_negated[1] ? {real_scale, 1'b0} : 17'd0) + (real_negated[0] ? {1'b0, real_scale} : 17'd0) + 17'd8192;
    wire [16:0]        imag_owed = (imag_negated[1] ? {imag_scale, 1'b0} : 17'd0) + (imag_negated[0] ? {1'b0, imag_scale} : 17'd0) + 17'd8192;
    wire [PRODUCT-1:0] real_last = {{(PRODUCT-17){1'b0}}, real_owed};
    wire [PRODUCT-1:0] imag_last = {{(PRODUCT-17){1'b0}}, imag_owed};

    wire [PRODUCT-1:0] real_sum;
    wire [PRODUCT-1:0] real_carry;
    wire [PRODUCT-1:0] imag_sum;
    wire [PRODUCT-1:0] imag_carry;

    bic_cmul_csa #(.WIDTH(PRODUCT), .ROWS(13)) u_real_tree (
        .rows  ({real_last,
                 real_cross_lead, real_cross_scaled << 11, real_cross_scaled << 10, real_cross_scaled << 8, real_cross_scaled << 6, real_cross_scaled,
                 real_own_lead, real_own_scaled << 11, real_own_scaled << 10, real_own_scaled << 8, real_own_scaled << 6, real_own_scaled}),
        .sum   (real_sum),
        .carry (real_carry)
    );

    bic_cmul_csa #(.WIDTH(PRODUCT), .ROWS(13)) u_imag_tree (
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

// Lock-in derotator: d = round(X W / 2^14) with W = W_128^phi and phi = k *
// block_phase mod 128, 17 bits a component, six cycles after the bin. The
// twiddle comes from a quarter cosine table folded by quadrant, and the product
// is summed as Baugh-Wooley rows in a two-stage carry-save tree. The input
// register is clocked only for watched bins, and each later stage only in the
// cycle that the watched bin reaches it, so the pipeline is idle in between.
module bic_lockin_derotator (
    input             clk,
    input             reset,
    input             scan_en,
    input             load,
    input      [31:0] bin_data,
    input      [6:0]  bin_index,
    input      [6:0]  block_phase,
    output     [33:0] derotated
);

    localparam WIDTH = 31;
    localparam ROWS = 33;
    // Two products of -2^31 + 2^16 each, plus the rounding half, modulo 2^31;
    // the sum of the products stays within 2^30 in magnitude
    localparam [WIDTH-1:0] CORRECTION = 31'h0002_2000;

    // Three 4:2 levels take the 33 rows to 17, 9 and 5 ahead of the middle register
    localparam MIDDLE_ROWS = 5;

    // Stage clocks. A stage's registers can change only in the cycle after the
    // stage ahead of it loaded, so each stage is clocked by the load delayed to it.
    // The reset opens every stage, which keeps them as a free clock would leave them.
    reg  [6:2] load_delay;
    wire       input_clk;
    wire       stage_2_clk;
    wire       stage_3_clk;
    wire       stage_4_clk;
    wire       stage_5_clk;
    wire       stage_6_clk;

    always @(posedge clk) begin
        load_delay <= {load_delay[5:2], load};
    end

    bic_clock_gate u_input_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(input_clk)
    );

    bic_clock_gate u_stage_2_gate (
        .clk(clk),
        .enable(reset | load_delay[2]),
        .test_enable(scan_en),
        .gated_clk(stage_2_clk)
    );

    bic_clock_gate u_stage_3_gate (
        .clk(clk),
        .enable(reset | load_delay[3]),
        .test_enable(scan_en),
        .gated_clk(stage_3_clk)
    );

    bic_clock_gate u_stage_4_gate (
        .clk(clk),
        .enable(reset | load_delay[4]),
        .test_enable(scan_en),
        .gated_clk(stage_4_clk)
    );

    bic_clock_gate u_stage_5_gate (
        .clk(clk),
        .enable(reset | load_delay[5]),
        .test_enable(scan_en),
        .gated_clk(stage_5_clk)
    );

    bic_clock_gate u_stage_6_gate (
        .clk(clk),
        .enable(reset | load_delay[6]),
        .test_enable(scan_en),
        .gated_clk(stage_6_clk)
    );

    // Input register, for watched bins
    reg [31:0] data_1;
    reg [6:0]  index_1;
    reg [6:0]  phase_1;

    always @(posedge input_clk) begin
        data_1 <= bin_data;
        index_1 <= bin_index;
        phase_1 <= block_phase;
    end

    // Rotation index
    reg [31:0] data_2;
    reg [6:0]  rotation_2;

    always @(posedge stage_2_clk) begin
        data_2 <= data_1;
        rotation_2 <= index_1 * phase_1;
    end

    // Twiddle from the quarter table
    wire [5:0]  near_address = {1'b0, rotation_2[4:0]};
    wire [5:0]  far_address = 6'd32 - near_address;
    wire [14:0] near_value;
    wire [14:0] far_value;

    bic_rom_cosine u_near (
        .address(near_address),
        .value(near_value)
    );

    bic_rom_cosine u_far (
        .address(far_address),
        .value(far_value)
    );

    wire signed [15:0] near = {1'b0, near_value};
    wire signed [15:0] far = {1'b0, far_value};
    wire signed [15:0] near_negated = -near;
    wire signed [15:0] far_negated = -far;

    reg signed [15:0] w_real;
    reg signed [15:0] w_imag;
    reg signed [15:0] w_imag_negated;
    reg        [31:0] data_3;

    always @(posedge stage_3_clk) begin
        data_3 <= data_2;
        case (rotation_2[6:5])
            2'd0: begin
                w_real <= near;
                w_imag <= far_negated;
                w_imag_negated <= far;
            end
            2'd1: begin
                w_real <= far_negated;
                w_imag <= near_negated;
                w_imag_negated <= near;
            end
            2'd2: begin
                w_real <= near_negated;
                w_imag <= far;
                w_imag_negated <= far_negated;
            end
            default: begin
                w_real <= far;
                w_imag <= near;
                w_imag_negated <= near_negated;
            end
        endcase
    end

    // Real part x_real w_real + x_imag (-w_imag), imaginary part x_real w_imag + x_imag w_real
    wire [15:0] multiplicand_0 [0:1];
    wire [15:0] multiplicand_1 [0:1];
    wire [15:0] multiplier_0 [0:1];
    wire [15:0] multiplier_1 [0:1];

    assign multiplicand_0[0] = w_real;
    assign multiplier_0[0] = data_3[31:16];
    assign multiplicand_1[0] = w_imag_negated;
    assign multiplier_1[0] = data_3[15:0];
    assign multiplicand_0[1] = w_imag;
    assign multiplier_0[1] = data_3[31:16];
    assign multiplicand_1[1] = w_real;
    assign multiplier_1[1] = data_3[15:0];

    genvar part;
    genvar index;

    generate
        for (part = 0; part < 2; part = part + 1) begin : component
            wire [WIDTH-1:0]             first_tree [0:ROWS - 1];
            wire [MIDDLE_ROWS*WIDTH-1:0] second_rows;
            reg  [WIDTH-1:0] middle [0:MIDDLE_ROWS - 1];
            reg  [16:0]      result;

            // Baugh-Wooley rows, constants folded into the last row
            for (index = 0; index < 15; index = index + 1) begin : row
                wire [15:0] bits_0 = {~(multiplier_0[part][index] & multiplicand_0[part][15]), {15{multiplier_0[part][index]}} & multiplicand_0[part][14:0]};
                wire [15:0] bits_1 = {~(multiplier_1[part][index] & multiplicand_1[part][15]), {15{multiplier_1[part][index]}} & multiplicand_1[part][14:0]};
                assign first_tree[index] = {{(WIDTH - 16){1'b0}}, bits_0} << index;
                assign first_tree[16 + index] = {{(WIDTH - 16){1'b0}}, bits_1} << index;
            end
            wire [15:0] sign_bits_0 = {multiplier_0[part][15] & multiplicand_0[part][15], ~({15{multiplier_0[part][15]}} & multiplicand_0[part][14:0])};
            wire [15:0] sign_bits_1 = {multiplier_1[part][15] & multiplicand_1[part][15], ~({15{multiplier_1[part][15]}} & multiplicand_1[part][14:0])};
            assign first_tree[15] = {{(WIDTH - 16){1'b0}}, sign_bits_0} << 15;
            assign first_tree[31] = {{(WIDTH - 16){1'b0}}, sign_bits_1} << 15;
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
                always @(posedge stage_4_clk) begin
                    middle[index] <= first_left[index * WIDTH +: WIDTH];
                end
                assign second_rows[index * WIDTH +: WIDTH] = middle[index];
            end

            // Second carry-save stage and the final adder
            wire [WIDTH-1:0]   sum_row;
            wire [WIDTH-1:0]   carry_row;
            wire [2*WIDTH-1:0] unused_second_left;

            bic_cmul_csa #(.WIDTH(WIDTH), .ROWS(MIDDLE_ROWS)) u_second_tree (
                .rows  (second_rows),
                .left  (unused_second_left),
                .sum   (sum_row),
                .carry (carry_row)
            );

            // Only the carry out of the low 14 bits is kept: a + b >= 2^14 when a > ~b
            wire             low_carry = sum_row[13:0] > ~carry_row[13:0];
            reg  [16:0]      sum_high;
            reg  [16:0]      carry_high;
            reg              carry_low;

            // One adder takes the low carry as its carry in, through an extra
            // low bit of each operand
            wire [17:0] result_wide = {sum_high, 1'b1} + {carry_high, carry_low};
            wire        unused_result = result_wide[0];

            always @(posedge stage_5_clk) begin
                sum_high <= sum_row[30:14];
                carry_high <= carry_row[30:14];
                carry_low <= low_carry;
            end

            always @(posedge stage_6_clk) begin
                result <= result_wide[17:1];
            end
        end
    endgenerate

    assign derotated = {component[0].result, component[1].result};

endmodule

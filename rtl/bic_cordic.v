// Iterative CORDIC on 24-bit x and y and a 17-bit angle z (2^16 units a turn),
// vectoring (y driven to zero, leaving K times the magnitude and the angle) or
// rotating (x, y) by z. After the half-turn pre-rotation, each of the sixteen
// iterations takes two cycles, one to shift by i and one to add, because the
// shifter and a 24-bit adder in series do not fit a core cycle. The result
// holds from the 34th cycle after start.
module bic_cordic (
    input                    clk,
    input                    reset,
    input                    start,
    input                    rotate,
    input      signed [23:0] x_start,
    input      signed [23:0] y_start,
    input      signed [16:0] z_start,
    output reg signed [23:0] x,
    output reg signed [23:0] y,
    output reg signed [16:0] z
);

    localparam signed [16:0] HALF_TURN = 17'sd32768;
    localparam signed [16:0] QUARTER_TURN = 17'sd16384;

    reg       rotating;
    reg       preparing;
    reg       iterating;
    reg       adding;
    reg [3:0] iteration;

    wire [13:0] angle;

    bic_rom_atan u_angles (
        .address(iteration),
        .value(angle)
    );

    // Shift cycle. Vectoring adds while y >= 0, rotation while z < 0.
    // Where the add cycle subtracts, we invert the operand here and bring in
    // the one of the two's complement as a carry, so no select follows the adders.
    wire               ascend_next = rotating ? z[16] : ~y[23];
    wire signed [23:0] x_shift = x >>> iteration;
    wire signed [23:0] y_shift = y >>> iteration;

    reg [23:0] x_step;
    reg [23:0] y_step;
    reg [16:0] z_step;
    reg        ascend;

    always @(posedge clk) begin
        x_step <= ascend_next ? y_shift : ~y_shift;
        y_step <= ascend_next ? ~x_shift : x_shift;
        z_step <= ascend_next ? {3'b000, angle} : ~{3'b000, angle};
        ascend <= ascend_next;
    end

    // Sums of the add cycle, the carry entering through an extra low bit
    wire [24:0] x_sum = {x, 1'b1} + {x_step, !ascend};
    wire [24:0] y_sum = {y, 1'b1} + {y_step, ascend};
    wire [17:0] z_sum = {z, 1'b1} + {z_step, !ascend};
    wire [2:0]  unused_sum = {x_sum[0], y_sum[0], z_sum[0]};

    // Half-turn pre-rotation
    wire flip_vector = x[23];
    wire flip_rotate_down = (z >= QUARTER_TURN);
    wire flip_rotate_up = (z < -QUARTER_TURN);
    wire flip = rotating ? (flip_rotate_down | flip_rotate_up) : flip_vector;

    always @(posedge clk) begin
        if (reset) begin
            preparing <= 1'b0;
            iterating <= 1'b0;
            adding <= 1'b0;
        end else if (start) begin
            preparing <= 1'b1;
            iterating <= 1'b0;
            adding <= 1'b0;
        end else if (preparing) begin
            preparing <= 1'b0;
            iterating <= 1'b1;
        end else if (iterating) begin
            adding <= ~adding;
            if (adding && iteration == 4'd15)
                iterating <= 1'b0;
        end
    end

    // Add cycle; the fitter never starts the CORDIC while it iterates
    always @(posedge clk) begin
        if (iterating && adding) begin
            iteration <= iteration + 4'd1;
            x <= x_sum[24:1];
            y <= y_sum[24:1];
            z <= z_sum[17:1];
        end else if (start) begin
            rotating <= rotate;
            iteration <= 4'd0;
            x <= x_start;
            y <= y_start;
            z <= z_start;
        end else if (preparing) begin
            if (flip) begin
                x <= -x;
            end
            if (!rotating) begin
                if (flip)
                    y <= -y;
                z <= flip ? HALF_TURN : 17'sd0;
            end else if (flip_rotate_down) begin
                z <= z - HALF_TURN;
            end else if (flip_rotate_up) begin
                z <= z + HALF_TURN;
            end
        end
    end

endmodule

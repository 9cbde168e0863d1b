// Radix-2 SDF butterfly with its result and output registered, the delay line outside
module bic_sdf_stage #(
    parameter WIDTH = 14,
    parameter INVERSE = 0
) (
    input                    clk,
    input                    combine_next,
    input                    rotate_next,
    input                    restart,
    input  [2*WIDTH-1:0]     data_in,
    input  [2*WIDTH+1:0]     feedback,
    output reg [2*WIDTH+1:0] data_out,
    output reg [2*WIDTH+1:0] store
);

    // While combine is low the input goes to the delay line and the line's
    // oldest word, a difference from the block's last group, goes out. While
    // it is high the stored word f and the input x give f + x out and f - x
    // into the line. rotate turns x by -j (or +j for the inverse), which we
    // fold into the choice of operand and of sum or difference.

    wire [WIDTH-1:0] in_re = data_in[2*WIDTH-1:WIDTH];
    wire [WIDTH-1:0] in_im = data_in[WIDTH-1:0];
    wire [WIDTH:0]   feedback_re = feedback[2*WIDTH+1:WIDTH+1];
    wire [WIDTH:0]   feedback_im = feedback[WIDTH:0];

    // Selects, decoded from the next position a cycle ahead
    // They are held active low, so that synthesis does not merge these flops
    // with the position counter's, which take the same next value, and the
    // counter keeps its small fan-out. restart forces the stage idle in the
    // cycle of a slot's first word, where the counter has not yet restarted.
    wire swap_re_next = rotate_next && INVERSE != 0;
    wire swap_im_next = rotate_next && INVERSE == 0;

    reg rotate_re_n;
    reg rotate_im_n;
    reg add_re_n;
    reg add_im_n;
    reg subtract_re_n;
    reg subtract_im_n;
    reg pass_q;

    always @(posedge clk) begin
        rotate_re_n <= !rotate_next;
        rotate_im_n <= !rotate_next;
        add_re_n <= !(combine_next && !swap_re_next);
        add_im_n <= !(combine_next && !swap_im_next);
        subtract_re_n <= !(combine_next && swap_re_next);
        subtract_im_n <= !(combine_next && swap_im_next);
        pass_q <= !combine_next;
    end

    wire add_re = !add_re_n && !restart;
    wire add_im = !add_im_n && !restart;
    wire subtract_re = !subtract_re_n && !restart;
    wire subtract_im = !subtract_im_n && !restart;
    wire pass = pass_q || restart;

    // Operands
    wire [WIDTH-1:0] operand_re = rotate_re_n ? in_re : in_im;
    wire [WIDTH-1:0] operand_im = rotate_im_n ? in_im : in_re;
    wire [WIDTH:0]   wide_re = {operand_re[WIDTH-1], operand_re};
    wire [WIDTH:0]   wide_im = {operand_im[WIDTH-1], operand_im};

    // Butterfly
    wire [WIDTH:0] plus_re = feedback_re + wide_re;
    wire [WIDTH:0] minus_re = feedback_re - wide_re;
    wire [WIDTH:0] plus_im = feedback_im + wide_im;
    wire [WIDTH:0] minus_im = feedback_im - wide_im;

    // Sum out, difference into the line
    wire [WIDTH:0] out_re = ({(WIDTH+1){add_re}} & plus_re) | ({(WIDTH+1){subtract_re}} & minus_re) | ({(WIDTH+1){pass}} & feedback_re);
    wire [WIDTH:0] out_im = ({(WIDTH+1){add_im}} & plus_im) | ({(WIDTH+1){subtract_im}} & minus_im) | ({(WIDTH+1){pass}} & feedback_im);
    wire [WIDTH:0] store_re = ({(WIDTH+1){add_re}} & minus_re) | ({(WIDTH+1){subtract_re}} & plus_re) | ({(WIDTH+1){pass}} & {in_re[WIDTH-1], in_re});
    wire [WIDTH:0] store_im = ({(WIDTH+1){add_im}} & minus_im) | ({(WIDTH+1){subtract_im}} & plus_im) | ({(WIDTH+1){pass}} & {in_im[WIDTH-1], in_im});

    always @(posedge clk) begin
        data_out <= {out_re, out_im};
        store <= {store_re, store_im};
    end

endmodule

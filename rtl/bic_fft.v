// 128-point FFT, radix-2^2 single-path delay feedback, decimation in frequency.
// The block enters in natural order, one sample a cycle, and the rounded bins
// leave in bit-reversed order 144 cycles after their slot's first sample. The
// delay lines of 64 and 32 sit in two-port SRAMs inside their butterfly loops,
// and the shorter ones are flops.
module bic_fft (
    input         clk,
    input         reset,
    input  [27:0] x_data,
    input         x_valid,
    input         x_first,
    input  [1:0]  x_block,
    input  [3:0]  dropped,
    input         flush,
    output [31:0] bin_data,
    output        bin_valid,
    output        bin_dropped,
    output [1:0]  bin_block,
    output        bin_first,
    output [6:0]  bin_position
);

    // Butterflies take D + 1 cycles, twiddle multipliers 3 and the rounding 1
    localparam LATENCY = 144;

    // Slot positions, a cycle ahead for the butterflies, which register their selects
    wire [6:0] position_1;
    wire [6:0] position_2;
    wire [6:0] position_twiddle_128;
    wire [4:0] position_3;
    wire [4:0] position_4;
    wire [4:0] position_twiddle_32;
    wire [2:0] position_5;
    wire [2:0] position_6;
    wire [2:0] position_twiddle_8;
    wire [0:0] position_7;

    bic_sdf_position #(.WIDTH(7), .OFFSET(0), .AHEAD(1))   u_position_1   (.clk(clk), .reset(reset), .first(x_first), .position(position_1));
    bic_sdf_position #(.WIDTH(7), .OFFSET(65), .AHEAD(1))  u_position_2   (.clk(clk), .reset(reset), .first(x_first), .position(position_2));
    bic_sdf_position #(.WIDTH(7), .OFFSET(97))             u_position_128 (.clk(clk), .reset(reset), .first(x_first), .position(position_twiddle_128));
    bic_sdf_position #(.WIDTH(5), .OFFSET(101), .AHEAD(1)) u_position_3   (.clk(clk), .reset(reset), .first(x_first), .position(position_3));
    bic_sdf_position #(.WIDTH(5), .OFFSET(118), .AHEAD(1)) u_position_4   (.clk(clk), .reset(reset), .first(x_first), .position(position_4));
    bic_sdf_position #(.WIDTH(5), .OFFSET(126))            u_position_32  (.clk(clk), .reset(reset), .first(x_first), .position(position_twiddle_32));
    bic_sdf_position #(.WIDTH(3), .OFFSET(130), .AHEAD(1)) u_position_5   (.clk(clk), .reset(reset), .first(x_first), .position(position_5));
    bic_sdf_position #(.WIDTH(3), .OFFSET(135), .AHEAD(1)) u_position_6   (.clk(clk), .reset(reset), .first(x_first), .position(position_6));
    bic_sdf_position #(.WIDTH(3), .OFFSET(137))            u_position_8   (.clk(clk), .reset(reset), .first(x_first), .position(position_twiddle_8));
    bic_sdf_position #(.WIDTH(1), .OFFSET(141), .AHEAD(1)) u_position_7   (.clk(clk), .reset(reset), .first(x_first), .position(position_7));

    wire [20:0] unused_position = {position_1[5:0], position_2[4:0], position_3[3:0], position_4[2:0], position_5[1:0], position_6[0]};

    // Stage 1, delay 64 in SRAM
    // The first stage sees its slot's first sample before its counter restarts,
    // so x_first itself marks position 0 there.
    wire [29:0] stage_1_out;
    wire [29:0] stage_1_store;
    reg  [29:0] stage_1_feedback;
    wire [29:0] delay64_read_data;
    reg  [5:0]  delay64_write_address;
    reg  [5:0]  delay64_read_address;

    bic_sdf_stage #(.WIDTH(14)) u_stage_1 (
        .clk          (clk),
        .combine_next (position_1[6]),
        .rotate_next  (1'b0),
        .restart      (x_first),
        .data_in      (x_data),
        .feedback     (stage_1_feedback),
        .data_out     (stage_1_out),
        .store        (stage_1_store)
    );

    // The result flop, 61 words in the SRAM, its read and the read-data flop
    // make the 64 cycles of the loop, so we read 3 addresses ahead of the write.
    always @(posedge clk) begin
        if (reset) begin
            delay64_write_address <= 6'd0;
            delay64_read_address <= 6'd3;
        end else begin
            delay64_write_address <= delay64_write_address + 1'b1;
            delay64_read_address <= delay64_read_address + 1'b1;
        end
    end

    always @(posedge clk)
        stage_1_feedback <= delay64_read_data;

    bic_sram_tp64x64 #(.WIDTH(30)) u_delay64 (
        .clk           (clk),
        .read_enable   (1'b1),
        .read_address  (delay64_read_address),
        .read_data     (delay64_read_data),
        .write_enable  (1'b1),
        .write_address (delay64_write_address),
        .write_data    (stage_1_store)
    );

    // Stage 2, delay 32 in SRAM, -j on the differences of the first butterfly
    wire [31:0] stage_2_out;
    wire [31:0] stage_2_store;
    reg  [31:0] stage_2_feedback;
    wire [31:0] delay32_read_data;
    reg  [4:0]  delay32_write_address;
    reg  [4:0]  delay32_read_address;

    bic_sdf_stage #(.WIDTH(15)) u_stage_2 (
        .clk          (clk),
        .combine_next (position_2[5]),
        .rotate_next  (position_2[6]),
        .restart      (1'b0),
        .data_in      (stage_1_out),
        .feedback     (stage_2_feedback),
        .data_out     (stage_2_out),
        .store        (stage_2_store)
    );

    always @(posedge clk) begin
        if (reset) begin
            delay32_write_address <= 5'd0;
            delay32_read_address <= 5'd3;
        end else begin
            delay32_write_address <= delay32_write_address + 1'b1;
            delay32_read_address <= delay32_read_address + 1'b1;
        end
    end

    always @(posedge clk)
        stage_2_feedback <= delay32_read_data;

    bic_sram_tp32x46 #(.WIDTH(32)) u_delay32 (
        .clk           (clk),
        .read_enable   (1'b1),
        .read_address  (delay32_read_address),
        .read_data     (delay32_read_data),
        .write_enable  (1'b1),
        .write_address (delay32_write_address),
        .write_data    (stage_2_store)
    );

    // Twiddle W128, 16 to 17 bits
    wire [31:0] twiddle_128;
    wire [33:0] rotated_128;

    bic_twiddle_128 #(.CONJUGATE(0)) u_twiddle_128 (
        .position (position_twiddle_128),
        .twiddle  (twiddle_128)
    );

    bic_cmul #(.WIDTH_IN(16), .WIDTH_OUT(17)) u_cmul_128 (
        .clk      (clk),
        .twiddle  (twiddle_128),
        .data_in  (stage_2_out),
        .data_out (rotated_128)
    );

    // Stage 3, delay 16
    wire [35:0] stage_3_out;
    wire [35:0] stage_3_store;
    wire [35:0] stage_3_feedback;

    bic_sdf_stage #(.WIDTH(17)) u_stage_3 (
        .clk          (clk),
        .combine_next (position_3[4]),
        .rotate_next  (1'b0),
        .restart      (1'b0),
        .data_in      (rotated_128),
        .feedback     (stage_3_feedback),
        .data_out     (stage_3_out),
        .store        (stage_3_store)
    );

    bic_sdf_delay #(.WIDTH(36), .LENGTH(15)) u_delay16 (
        .clk      (clk),
        .data_in  (stage_3_store),
        .data_out (stage_3_feedback)
    );

    // Stage 4, delay 8, -j
    wire [37:0] stage_4_out;
    wire [37:0] stage_4_store;
    wire [37:0] stage_4_feedback;

    bic_sdf_stage #(.WIDTH(18)) u_stage_4 (
        .clk          (clk),
        .combine_next (position_4[3]),
        .rotate_next  (position_4[4]),
        .restart      (1'b0),
        .data_in      (stage_3_out),
        .feedback     (stage_4_feedback),
        .data_out     (stage_4_out),
        .store        (stage_4_store)
    );

    bic_sdf_delay #(.WIDTH(38), .LENGTH(7)) u_delay8 (
        .clk      (clk),
        .data_in  (stage_4_store),
        .data_out (stage_4_feedback)
    );

    // Twiddle W32, 19 bits
    wire [31:0] twiddle_32;
    wire [37:0] rotated_32;

    bic_twiddle_32 #(.CONJUGATE(0)) u_twiddle_32 (
        .position (position_twiddle_32),
        .twiddle  (twiddle_32)
    );

    bic_cmul #(.WIDTH_IN(19), .WIDTH_OUT(19)) u_cmul_32 (
        .clk      (clk),
        .twiddle  (twiddle_32),
        .data_in  (stage_4_out),
        .data_out (rotated_32)
    );

    // Stage 5, delay 4
    wire [39:0] stage_5_out;
    wire [39:0] stage_5_store;
    wire [39:0] stage_5_feedback;

    bic_sdf_stage #(.WIDTH(19)) u_stage_5 (
        .clk          (clk),
        .combine_next (position_5[2]),
        .rotate_next  (1'b0),
        .restart      (1'b0),
        .data_in      (rotated_32),
        .feedback     (stage_5_feedback),
        .data_out     (stage_5_out),
        .store        (stage_5_store)
    );

    bic_sdf_delay #(.WIDTH(40), .LENGTH(3)) u_delay4 (
        .clk      (clk),
        .data_in  (stage_5_store),
        .data_out (stage_5_feedback)
    );

    // Stage 6, delay 2, -j
    wire [41:0] stage_6_out;
    wire [41:0] stage_6_store;
    wire [41:0] stage_6_feedback;

    bic_sdf_stage #(.WIDTH(20)) u_stage_6 (
        .clk          (clk),
        .combine_next (position_6[1]),
        .rotate_next  (position_6[2]),
        .restart      (1'b0),
        .data_in      (stage_5_out),
        .feedback     (stage_6_feedback),
        .data_out     (stage_6_out),
        .store        (stage_6_store)
    );

    bic_sdf_delay #(.WIDTH(42), .LENGTH(1)) u_delay2 (
        .clk      (clk),
        .data_in  (stage_6_store),
        .data_out (stage_6_feedback)
    );

    // Twiddle W8, 21 bits, exponent n3 (k1 + 2 k2)
    wire [1:0]  exponent_8 = position_twiddle_8[0] ? {position_twiddle_8[1], position_twiddle_8[2]} : 2'd0;
    wire [41:0] rotated_8;

    bic_cmul8 #(.WIDTH_IN(21), .WIDTH_OUT(21), .INVERSE(0)) u_cmul_8 (
        .clk      (clk),
        .exponent (exponent_8),
        .data_in  (stage_6_out),
        .data_out (rotated_8)
    );

    // Stage 7, delay 1, the result flop is the whole delay line
    wire [43:0] stage_7_out;
    wire [43:0] stage_7_store;

    bic_sdf_stage #(.WIDTH(21)) u_stage_7 (
        .clk          (clk),
        .combine_next (position_7[0]),
        .rotate_next  (1'b0),
        .restart      (1'b0),
        .data_in      (rotated_8),
        .feedback     (stage_7_store),
        .data_out     (stage_7_out),
        .store        (stage_7_store)
    );

    // Bins, (X + 32) >> 6 saturated to 16 bits
    wire [21:0] wide_re = stage_7_out[43:22];
    wire [21:0] wide_im = stage_7_out[21:0];
    wire [16:0] rounded_re = {wide_re[21], wide_re[21:6]} + {16'd0, wide_re[5]};
    wire [16:0] rounded_im = {wide_im[21], wide_im[21:6]} + {16'd0, wide_im[5]};
    wire [9:0]  unused_fraction = {wide_re[4:0], wide_im[4:0]};
    wire [15:0] bin_re;
    wire [15:0] bin_im;
    reg  [31:0] rounded_bins;

    bic_sdf_saturate #(.WIDTH_IN(17), .WIDTH_OUT(16)) u_saturate_re (
        .value  (rounded_re),
        .result (bin_re)
    );

    bic_sdf_saturate #(.WIDTH_IN(17), .WIDTH_OUT(16)) u_saturate_im (
        .value  (rounded_im),
        .result (bin_im)
    );

    always @(posedge clk)
        rounded_bins <= {bin_re, bin_im};

    assign bin_data = rounded_bins;

    // Tags
    bic_sdf_tags #(.LATENCY(LATENCY)) u_tags (
        .clk          (clk),
        .reset        (reset),
        .flush        (flush),
        .in_valid     (x_valid),
        .in_first     (x_first),
        .in_block     (x_block),
        .dropped      (dropped),
        .out_valid    (bin_valid),
        .out_dropped  (bin_dropped),
        .out_block    (bin_block),
        .out_first    (bin_first),
        .out_position (bin_position)
    );

endmodule

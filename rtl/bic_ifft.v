// 128-point inverse FFT, radix-2^2 single-path delay feedback, decimation in
// time. The products enter in bit-reversed bin order and the time samples leave
// in natural order 144 cycles after their slot's first word, with full growth to
// 24 bits and saturation to 16 at the end. The delay lines of 32 and 64 sit in
// two-port SRAMs inside their butterfly loops, as in the FFT.
module bic_ifft (
    input         clk,
    input         reset,
    input  [31:0] product_data,
    input         product_valid,
    input         product_first,
    input  [1:0]  product_block,
    input  [3:0]  dropped,
    input         flush,
    output [31:0] sample_data,
    output        sample_valid,
    output        sample_first
);

    // Butterflies take D + 1 cycles, twiddle multipliers 3 and the saturation 1
    localparam LATENCY = 144;

    // Slot positions, a cycle ahead for the butterflies, which register their selects
    wire [0:0] position_1;
    wire [2:0] position_twiddle_8;
    wire [1:0] position_2;
    wire [2:0] position_3;
    wire [4:0] position_twiddle_32;
    wire [3:0] position_4;
    wire [4:0] position_5;
    wire [6:0] position_twiddle_128;
    wire [5:0] position_6;
    wire [6:0] position_7;

    bic_sdf_position #(.WIDTH(1), .OFFSET(0), .AHEAD(1))  u_position_1   (.clk(clk), .reset(reset), .first(product_first), .position(position_1));
    bic_sdf_position #(.WIDTH(3), .OFFSET(1))             u_position_8   (.clk(clk), .reset(reset), .first(product_first), .position(position_twiddle_8));
    bic_sdf_position #(.WIDTH(2), .OFFSET(5), .AHEAD(1))  u_position_2   (.clk(clk), .reset(reset), .first(product_first), .position(position_2));
    bic_sdf_position #(.WIDTH(3), .OFFSET(8), .AHEAD(1))  u_position_3   (.clk(clk), .reset(reset), .first(product_first), .position(position_3));
    bic_sdf_position #(.WIDTH(5), .OFFSET(12))            u_position_32  (.clk(clk), .reset(reset), .first(product_first), .position(position_twiddle_32));
    bic_sdf_position #(.WIDTH(4), .OFFSET(16), .AHEAD(1)) u_position_4   (.clk(clk), .reset(reset), .first(product_first), .position(position_4));
    bic_sdf_position #(.WIDTH(5), .OFFSET(25), .AHEAD(1)) u_position_5   (.clk(clk), .reset(reset), .first(product_first), .position(position_5));
    bic_sdf_position #(.WIDTH(7), .OFFSET(41))            u_position_128 (.clk(clk), .reset(reset), .first(product_first), .position(position_twiddle_128));
    bic_sdf_position #(.WIDTH(6), .OFFSET(45), .AHEAD(1)) u_position_6   (.clk(clk), .reset(reset), .first(product_first), .position(position_6));
    bic_sdf_position #(.WIDTH(7), .OFFSET(78), .AHEAD(1)) u_position_7   (.clk(clk), .reset(reset), .first(product_first), .position(position_7));

    wire [17:0] unused_position = {position_2[0], position_3[0], position_4[2:0], position_5[2:0], position_6[4:0], position_7[4:0]};

    // Stage 1, delay 1
    // The first stage sees its slot's first word before its counter restarts,
    // so product_first itself marks position 0 there.
    wire [33:0] stage_1_out;
    wire [33:0] stage_1_store;

    bic_sdf_stage #(.WIDTH(16), .INVERSE(1)) u_stage_1 (
        .clk          (clk),
        .combine_next (position_1[0]),
        .rotate_next  (1'b0),
        .restart      (product_first),
        .data_in      (product_data),
        .feedback     (stage_1_store),
        .data_out     (stage_1_out),
        .store        (stage_1_store)
    );

    // Conjugate twiddle W8, 17 to 18 bits, exponent n3 (k1 + 2 k2)
    wire [1:0]  exponent_8 = position_twiddle_8[0] ? {position_twiddle_8[1], position_twiddle_8[2]} : 2'd0;
    wire [35:0] rotated_8;

    bic_cmul8 #(.WIDTH_IN(17), .WIDTH_OUT(18), .INVERSE(1)) u_cmul_8 (
        .clk      (clk),
        .exponent (exponent_8),
        .data_in  (stage_1_out),
        .data_out (rotated_8)
    );

    // Stage 2, delay 2
    wire [37:0] stage_2_out;
    wire [37:0] stage_2_store;
    wire [37:0] stage_2_feedback;

    bic_sdf_stage #(.WIDTH(18), .INVERSE(1)) u_stage_2 (
        .clk          (clk),
        .combine_next (position_2[1]),
        .rotate_next  (1'b0),
        .restart      (1'b0),
        .data_in      (rotated_8),
        .feedback     (stage_2_feedback),
        .data_out     (stage_2_out),
        .store        (stage_2_store)
    );

    bic_sdf_delay #(.WIDTH(38), .LENGTH(1)) u_delay2 (
        .clk      (clk),
        .data_in  (stage_2_store),
        .data_out (stage_2_feedback)
    );

    // Stage 3, delay 4, +j
    wire [39:0] stage_3_out;
    wire [39:0] stage_3_store;
    wire [39:0] stage_3_feedback;

    bic_sdf_stage #(.WIDTH(19), .INVERSE(1)) u_stage_3 (
        .clk          (clk),
        .combine_next (position_3[2]),
        .rotate_next  (position_3[1]),
        .restart      (1'b0),
        .data_in      (stage_2_out),
        .feedback     (stage_3_feedback),
        .data_out     (stage_3_out),
        .store        (stage_3_store)
    );

    bic_sdf_delay #(.WIDTH(40), .LENGTH(3)) u_delay4 (
        .clk      (clk),
        .data_in  (stage_3_store),
        .data_out (stage_3_feedback)
    );

    // Conjugate twiddle W32, 20 bits
    wire [31:0] twiddle_32;
    wire [39:0] rotated_32;

    bic_twiddle_32 #(.CONJUGATE(1)) u_twiddle_32 (
        .position (position_twiddle_32),
        .twiddle  (twiddle_32)
    );

    bic_cmul #(.WIDTH_IN(20), .WIDTH_OUT(20)) u_cmul_32 (
        .clk      (clk),
        .twiddle  (twiddle_32),
        .data_in  (stage_3_out),
        .data_out (rotated_32)
    );

    // Stage 4, delay 8
    wire [41:0] stage_4_out;
    wire [41:0] stage_4_store;
    wire [41:0] stage_4_feedback;

    bic_sdf_stage #(.WIDTH(20), .INVERSE(1)) u_stage_4 (
        .clk          (clk),
        .combine_next (position_4[3]),
        .rotate_next  (1'b0),
        .restart      (1'b0),
        .data_in      (rotated_32),
        .feedback     (stage_4_feedback),
        .data_out     (stage_4_out),
        .store        (stage_4_store)
    );

    bic_sdf_delay #(.WIDTH(42), .LENGTH(7)) u_delay8 (
        .clk      (clk),
        .data_in  (stage_4_store),
        .data_out (stage_4_feedback)
    );

    // Stage 5, delay 16, +j
    wire [43:0] stage_5_out;
    wire [43:0] stage_5_store;
    wire [43:0] stage_5_feedback;

    bic_sdf_stage #(.WIDTH(21), .INVERSE(1)) u_stage_5 (
        .clk          (clk),
        .combine_next (position_5[4]),
        .rotate_next  (position_5[3]),
        .restart      (1'b0),
        .data_in      (stage_4_out),
        .feedback     (stage_5_feedback),
        .data_out     (stage_5_out),
        .store        (stage_5_store)
    );

    bic_sdf_delay #(.WIDTH(44), .LENGTH(15)) u_delay16 (
        .clk      (clk),
        .data_in  (stage_5_store),
        .data_out (stage_5_feedback)
    );

    // Conjugate twiddle W128, 22 bits
    wire [31:0] twiddle_128;
    wire [43:0] rotated_128;

    bic_twiddle_128 #(.CONJUGATE(1)) u_twiddle_128 (
        .position (position_twiddle_128),
        .twiddle  (twiddle_128)
    );

    bic_cmul #(.WIDTH_IN(22), .WIDTH_OUT(22)) u_cmul_128 (
        .clk      (clk),
        .twiddle  (twiddle_128),
        .data_in  (stage_5_out),
        .data_out (rotated_128)
    );

    // Stage 6, delay 32 in SRAM
    wire [45:0] stage_6_out;
    wire [45:0] stage_6_store;
    reg  [45:0] stage_6_feedback;
    wire [45:0] delay32_read_data;
    reg  [4:0]  delay32_write_address;
    reg  [4:0]  delay32_read_address;

    bic_sdf_stage #(.WIDTH(22), .INVERSE(1)) u_stage_6 (
        .clk          (clk),
        .combine_next (position_6[5]),
        .rotate_next  (1'b0),
        .restart      (1'b0),
        .data_in      (rotated_128),
        .feedback     (stage_6_feedback),
        .data_out     (stage_6_out),
        .store        (stage_6_store)
    );

    // The result flop, 29 words in the SRAM, its read and the read-data flop
    // make the 32 cycles of the loop, so we read 3 addresses ahead of the write.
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
        stage_6_feedback <= delay32_read_data;

    bic_sram_tp32x46 #(.WIDTH(46)) u_delay32 (
        .clk           (clk),
        .read_enable   (1'b1),
        .read_address  (delay32_read_address),
        .read_data     (delay32_read_data),
        .write_enable  (1'b1),
        .write_address (delay32_write_address),
        .write_data    (stage_6_store)
    );

    // Stage 7, delay 64 in SRAM, +j
    wire [47:0] stage_7_out;
    wire [47:0] stage_7_store;
    reg  [47:0] stage_7_feedback;
    wire [47:0] delay64_read_data;
    reg  [5:0]  delay64_write_address;
    reg  [5:0]  delay64_read_address;

    bic_sdf_stage #(.WIDTH(23), .INVERSE(1)) u_stage_7 (
        .clk          (clk),
        .combine_next (position_7[6]),
        .rotate_next  (position_7[5]),
        .restart      (1'b0),
        .data_in      (stage_6_out),
        .feedback     (stage_7_feedback),
        .data_out     (stage_7_out),
        .store        (stage_7_store)
    );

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
        stage_7_feedback <= delay64_read_data;

    bic_sram_tp64x64 #(.WIDTH(48)) u_delay64 (
        .clk           (clk),
        .read_enable   (1'b1),
        .read_address  (delay64_read_address),
        .read_data     (delay64_read_data),
        .write_enable  (1'b1),
        .write_address (delay64_write_address),
        .write_data    (stage_7_store)
    );

    // Samples, saturated to 16 bits
    wire [15:0] sample_re;
    wire [15:0] sample_im;
    reg  [31:0] samples;

    bic_sdf_saturate #(.WIDTH_IN(24), .WIDTH_OUT(16)) u_saturate_re (
        .value  (stage_7_out[47:24]),
        .result (sample_re)
    );

    bic_sdf_saturate #(.WIDTH_IN(24), .WIDTH_OUT(16)) u_saturate_im (
        .value  (stage_7_out[23:0]),
        .result (sample_im)
    );

    always @(posedge clk)
        samples <= {sample_re, sample_im};

    assign sample_data = samples;

    // Tags
    wire [6:0] sample_position;
    wire [6:0] unused_sample_position = sample_position;
    wire       sample_dropped;
    wire       unused_sample_dropped = sample_dropped;
    wire [1:0] sample_block;
    wire [1:0] unused_sample_block = sample_block;

    bic_sdf_tags #(.LATENCY(LATENCY)) u_tags (
        .clk          (clk),
        .reset        (reset),
        .flush        (flush),
        .in_valid     (product_valid),
        .in_first     (product_first),
        .in_block     (product_block),
        .dropped      (dropped),
        .out_valid    (sample_valid),
        .out_dropped  (sample_dropped),
        .out_block    (sample_block),
        .out_first    (sample_first),
        .out_position (sample_position)
    );

endmodule

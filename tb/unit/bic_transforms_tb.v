// Unit bench of bic_fft and bic_ifft, driven cycle by cycle from files
// Stimulus word: 36 reset, 35 flush, 34 first, 33 valid, 31:0 data.
// +chain feeds the inverse FFT from the FFT instead of its own file.
`timescale 1ns/1ps
module bic_transforms_tb;

    localparam DEPTH = 262144;

    reg clk = 1'b0;
    reg [36:0] fft_stimulus [0:DEPTH-1];
    reg [36:0] ifft_stimulus [0:DEPTH-1];
    reg [36:0] fft_word;
    reg [36:0] ifft_word;
    reg [1023:0] fft_file;
    reg [1023:0] ifft_file;
    reg [1023:0] output_file;
    integer cycles;
    integer cycle;
    integer handle;
    reg chain;

    wire [31:0] bin_data;
    wire        bin_valid;
    wire        bin_first;
    wire [6:0]  bin_position;
    wire        bin_dropped;
    wire [1:0]  bin_block;
    wire [31:0] sample_data;
    wire        sample_valid;
    wire        sample_first;

    wire        ifft_reset = chain ? fft_word[36] : ifft_word[36];
    wire        ifft_flush = chain ? fft_word[35] : ifft_word[35];
    wire        ifft_first = chain ? bin_first : ifft_word[34];
    wire        ifft_valid = chain ? bin_valid : ifft_word[33];
    wire [31:0] ifft_data = chain ? bin_data : ifft_word[31:0];

    bic_fft u_fft (
        .clk          (clk),
        .reset        (fft_word[36]),
        .x_data       (fft_word[27:0]),
        .x_valid      (fft_word[33]),
        .x_first      (fft_word[34]),
        .x_block      (2'd0),
        .dropped      (4'd0),
        .flush        (fft_word[35]),
        .bin_data     (bin_data),
        .bin_valid    (bin_valid),
        .bin_dropped  (bin_dropped),
        .bin_block    (bin_block),
        .bin_first    (bin_first),
        .bin_position (bin_position)
    );

    bic_ifft u_ifft (
        .clk           (clk),
        .reset         (ifft_reset),
        .product_data  (ifft_data),
        .product_valid (ifft_valid),
        .product_first (ifft_first),
        .product_block (2'd0),
        .dropped       (4'd0),
        .flush         (ifft_flush),
        .sample_data   (sample_data),
        .sample_valid  (sample_valid),
        .sample_first  (sample_first)
    );

    initial begin
        if (!$value$plusargs("fft=%s", fft_file) || !$value$plusargs("ifft=%s", ifft_file) ||
            !$value$plusargs("out=%s", output_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("BENCH FAIL missing plusargs");
            $finish;
        end
        chain = $test$plusargs("chain");
        $readmemh(fft_file, fft_stimulus);
        $readmemh(ifft_file, ifft_stimulus);
        handle = $fopen(output_file, "w");
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            fft_word = fft_stimulus[cycle];
            ifft_word = ifft_stimulus[cycle];
            #1;
            $fwrite(handle, "%b %b %02h %08h %b %b %08h\n", bin_valid, bin_first, bin_position, bin_data,
                    sample_valid, sample_first, sample_data);
            clk = 1'b1;
            #1;
            clk = 1'b0;
        end
        $fclose(handle);
        $display("BENCH DONE %0d cycles", cycles);
        $finish;
    end

endmodule

// Unit bench of bic_output
`timescale 1ns/1ps
module bic_output_tb;

    reg         clk = 1'b0;
    reg         reset = 1'b1;
    reg  [31:0] sample_data = 32'd0;
    reg         sample_valid = 1'b0;
    reg         sample_first = 1'b0;
    reg         flush = 1'b0;
    wire [31:0] out_data;
    wire        out_valid;

    bic_output dut (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .sample_data(sample_data),
        .sample_valid(sample_valid),
        .sample_first(sample_first),
        .flush(flush),
        .out_data(out_data),
        .out_valid(out_valid)
    );

    always #0.5 clk = ~clk;

    integer errors = 0;

    // Expected output, one cycle behind the input
    reg        expect_valid = 1'b0;
    reg [31:0] expect_data = 32'd0;
    integer    position = 0;
    reg        block_valid = 1'b0;
    reg        leaving = 1'b0;
    integer    kept = 0;

    integer edges = 0;

    always @(posedge clk) begin
        edges = edges + 1;
        if (edges > 1 && (out_valid !== expect_valid || out_data !== expect_data)) begin
            errors = errors + 1;
            if (errors <= 10) $display("ERROR %0t: out %b %h, expected %b %h", $time, out_valid, out_data, expect_valid, expect_data);
        end
        if (out_valid === 1'b1) kept = kept + 1;
        if (sample_first) begin
            position = 0;
            block_valid = sample_valid;
            leaving = 1'b0;
        end
        // Once its first kept sample has left, a block leaves whole
        if (flush && !leaving) block_valid = 1'b0;
        if (reset) begin
            block_valid = 1'b0;
            leaving = 1'b0;
            position = -1;
        end
        expect_valid = !reset && position >= 16 && position <= 111 && (leaving || (block_valid && sample_valid));
        expect_data = expect_valid ? sample_data : 32'd0;
        leaving = expect_valid;
        position = position + 1;
    end

    task block;
        input valid;
        input integer length;
        input integer flush_at;
        begin
            block_cut(valid, length, flush_at, length);
        end
    endtask

    // The valid tag drops from position cut_at on, as for a block dropped on its way
    task block_cut;
        input valid;
        input integer length;
        input integer flush_at;
        input integer cut_at;
        integer index;
        begin
            for (index = 0; index < length; index = index + 1) begin
                @(negedge clk);
                sample_first = (index == 0);
                sample_valid = valid && index < cut_at;
                sample_data = $random;
                flush = (index == flush_at);
            end
            @(negedge clk);
            sample_first = 1'b0;
            sample_valid = 1'b0;
            flush = 1'b0;
        end
    endtask

    initial begin
        repeat (3) @(negedge clk);
        reset = 1'b0;
        block(1'b1, 128, -1);
        block(1'b1, 128, -1);
        block(1'b0, 128, -1);
        block(1'b1, 128, 50);
        block(1'b1, 128, 0);
        block(1'b1, 128, 10);
        block(1'b1, 128, 16);
        block(1'b1, 128, 17);
        block_cut(1'b1, 128, -1, 60);
        block_cut(1'b1, 128, -1, 10);
        block_cut(1'b1, 128, -1, 16);
        block_cut(1'b1, 128, -1, 17);
        block(1'b1, 128, -1);
        block(1'b1, 60, -1);
        @(negedge clk);
        reset = 1'b1;
        @(negedge clk);
        reset = 1'b0;
        repeat (40) @(negedge clk);
        block(1'b1, 128, -1);
        repeat (3) @(negedge clk);
        if (kept < 96 * 8 + 44) begin
            $display("ERROR: %0d samples kept", kept);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS bic_output");
        end else begin
            $display("FAIL bic_output: %0d errors", errors);
        end
        $finish;
    end

endmodule

`timescale 1ns/1ps
// Release 1.1's lock-in beside the gated one, on the same bin stream
module twin_lockin_tb;
    reg clk = 0;
    always #1 clk = ~clk;

    reg         reset = 1'b1;
    reg         flush = 1'b0;
    reg         bin_valid = 1'b0;
    reg         config_update = 1'b0;
    reg  [31:0] bin_data;
    reg  [6:0]  position = 7'd0;
    reg  [6:0]  block_phase = 7'd0;
    reg  [55:0] channel_bins = {7'd1, 7'd1, 7'd90, 7'd5, 7'd20, 7'd64, 7'd127, 7'd0};
    reg  [3:0]  integration = 4'd2;
    wire        bin_first = (position == 7'd0);
    wire        end_old, end_new;
    wire [319:0] result_i_old, result_i_new, result_q_old, result_q_new;

    release_bic_lockin old (
        .clk(clk), .reset(reset), .bin_data(bin_data), .bin_valid(bin_valid), .bin_first(bin_first),
        .bin_position(position), .flush(flush), .block_phase(block_phase), .channel_bins(channel_bins),
        .integration(integration), .config_update(config_update), .period_end(end_old),
        .result_i(result_i_old), .result_q(result_q_old)
    );

    // Release 1.1 cleared the snapshot with the reset and had no dropped blocks
    bic_lockin dut (
        .clk(clk), .reset(reset), .scan_en(1'b0), .bin_data(bin_data), .bin_valid(bin_valid), .bin_first(bin_first),
        .bin_position(position), .bin_dropped(1'b0), .flush(flush), .block_phase(block_phase), .channel_bins(channel_bins),
        .integration(integration), .config_update(config_update), .results_clear(reset), .period_end(end_new),
        .result_i(result_i_new), .result_q(result_q_new)
    );

    integer cycle = 0;
    integer periods = 0;
    integer seed = 11;

    initial begin
        $dumpfile(`VCD);
        $dumpvars(0, twin_lockin_tb.old);
        $dumpvars(0, twin_lockin_tb.dut);
    end

    // Blocks valid seven in eight, new bins and lengths now and then, flushes and resets at random
    always @(posedge clk) begin
        cycle <= cycle + 1;
        position <= position + 7'd1;
        bin_data <= $random(seed);
        config_update <= 1'b0;
        if (position == 7'd127) begin
            bin_valid <= (($random(seed) & 7) != 0);
            block_phase <= $random(seed);
            if (($random(seed) & 15) == 0) begin
                channel_bins <= {$random(seed), $random(seed)};
                config_update <= 1'b1;
            end
            if (($random(seed) & 15) == 0)
                integration <= $random(seed) & 3;
        end
        flush <= (($random(seed) & 4095) == 0);
        reset <= (cycle < 5) || (($random(seed) & 8191) == 0) || (cycle >= 40000 && cycle < 40030);
        if (end_new)
            periods <= periods + 1;
        if ({end_old, result_i_old, result_q_old} !== {end_new, result_i_new, result_q_new}) begin
            $display("FAIL twin_lockin: outputs differ in cycle %0d", cycle);
            $finish;
        end
        if (cycle == 100000) begin
            $display("twin_lockin: %0d period ends in %0d cycles", periods, cycle);
            $finish;
        end
    end
endmodule

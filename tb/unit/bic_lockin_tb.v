// Unit bench of bic_lockin: drives one stimulus line a cycle and prints each snapshot
`timescale 1ns/1ps
module bic_lockin_tb;

    reg          clk = 1'b0;
    reg          reset;
    reg  [31:0]  bin_data;
    reg          bin_valid;
    reg          bin_first;
    reg  [6:0]   bin_position;
    reg          flush;
    reg  [6:0]   block_phase;
    reg  [55:0]  channel_bins;
    reg  [3:0]   integration;
    reg          config_update;
    reg          bin_dropped;
    reg          results_clear;
    wire         period_end;
    wire [319:0] result_i;
    wire [319:0] result_q;

    // Stimulus line: flags, position, phase, integration, bins, dropped, clear, data
    reg  [127:0] stimulus [0:1048575];
    reg  [1023:0] path;
    integer cycles;
    integer cycle;
    reg  [319:0] last_i;
    reg  [319:0] last_q;

    bic_lockin dut (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .bin_data(bin_data),
        .bin_valid(bin_valid),
        .bin_first(bin_first),
        .bin_position(bin_position),
        .bin_dropped(bin_dropped),
        .flush(flush),
        .block_phase(block_phase),
        .channel_bins(channel_bins),
        .integration(integration),
        .config_update(config_update),
        .results_clear(results_clear),
        .period_end(period_end),
        .result_i(result_i),
        .result_q(result_q)
    );

    always #0.5 clk = ~clk;

    initial begin
        if (!$value$plusargs("stimulus=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("BENCH FAIL missing plusargs");
            $finish;
        end
        $readmemh(path, stimulus);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            {reset, bin_valid, bin_first, flush, config_update} = stimulus[cycle][127:123];
            bin_position = stimulus[cycle][122:116];
            block_phase = stimulus[cycle][115:109];
            integration = stimulus[cycle][108:105];
            channel_bins = stimulus[cycle][104:49];
            bin_dropped = stimulus[cycle][48];
            results_clear = stimulus[cycle][47];
            bin_data = stimulus[cycle][31:0];
            @(posedge clk);
            #0.1;
            // A reset leaves the results until results_clear
            if (period_end) begin
                $display("SNAPSHOT %0d %h %h", cycle, result_i, result_q);
            end else if (results_clear) begin
                if (result_i !== 320'd0 || result_q !== 320'd0)
                    $display("BENCH FAIL results not cleared at %0d", cycle);
            end else if (cycle > 8 && (result_i !== last_i || result_q !== last_q)) begin
                $display("BENCH FAIL results changed without period_end or results_clear at %0d", cycle);
            end
            last_i = result_i;
            last_q = result_q;
        end
        $display("BENCH DONE");
        $finish;
    end

    initial begin
        last_i = 320'd0;
        last_q = 320'd0;
    end

endmodule

`timescale 1ns/1ps
// Release 1.1's fitter beside the gated one, on the same inputs
module twin_fitter_tb;
    reg clk = 0;
    always #1 clk = ~clk;

    reg          reset = 1'b1;
    reg          start = 1'b0;
    reg  [319:0] result_i;
    reg  [319:0] result_q;
    reg  [3:0]   integration = 4'd2;
    reg  [15:0]  pilot_level = 16'h4000;
    reg  [55:0]  channel_bins = {7'd100, 7'd90, 7'd70, 7'd50, 7'd30, 7'd20, 7'd10, 7'd3};
    reg  [63:0]  bank_data;
    wire         busy_old, busy_new;
    wire         start_old, start_new;
    wire         write_old, write_new;
    wire         read_old, read_new;
    wire         done_old, done_new;
    wire [6:0]   address_old, address_new;
    wire [63:0]  data_old, data_new;

    release_bic_fitter old (
        .clk(clk), .reset(reset), .scan_en(1'b0), .start(start), .result_i(result_i), .result_q(result_q),
        .integration(integration), .pilot_level(pilot_level), .channel_bins(channel_bins), .busy(busy_old),
        .fit_start(start_old), .fit_address(address_old), .fit_write(write_old), .fit_wdata(data_old),
        .fit_read(read_old), .fit_rdata(bank_data), .fit_done(done_old)
    );

    bic_fitter dut (
        .clk(clk), .reset(reset), .scan_en(1'b0), .start(start), .result_i(result_i), .result_q(result_q),
        .integration(integration), .pilot_level(pilot_level), .channel_bins(channel_bins), .busy(busy_new),
        .fit_start(start_new), .fit_address(address_new), .fit_write(write_new), .fit_wdata(data_new),
        .fit_read(read_new), .fit_rdata(bank_data), .fit_done(done_new)
    );

    integer cycle = 0;
    integer fits = 0;
    integer seed = 7;
    integer word;

    initial begin
        $dumpfile(`VCD);
        $dumpvars(0, twin_fitter_tb.old);
        $dumpvars(0, twin_fitter_tb.dut);
        for (word = 0; word < 10; word = word + 1) begin
            result_i[32 * word +: 32] = $random(seed);
            result_q[32 * word +: 32] = $random(seed);
        end
    end

    // Random starts, one on the cycle a fit ends, and resets of one and three cycles in mid-fit
    always @(posedge clk) begin
        cycle <= cycle + 1;
        bank_data <= {$random(seed), $random(seed)};
        reset <= (cycle < 5) || (cycle == 30000) || (cycle >= 52000 && cycle < 52003) || (cycle == 80000);
        start <= (cycle == 20) || (cycle == 30010) || (($random(seed) & 255) == 0)
            || (busy_new && dut.phase == 2'd3 && dut.count == 8'd127 && dut.step == 8'd133);
        if (start_new)
            fits <= fits + 1;
        if (($random(seed) & 1023) == 0 && !busy_new)
            for (word = 0; word < 10; word = word + 1) begin
                result_i[32 * word +: 32] = $random(seed);
                result_q[32 * word +: 32] = $random(seed);
            end
        if ({busy_old, start_old, address_old, write_old, data_old, read_old, done_old}
                !== {busy_new, start_new, address_new, write_new, data_new, read_new, done_new}) begin
            $display("FAIL twin_fitter: outputs differ in cycle %0d", cycle);
            $finish;
        end
        if (cycle == 120000) begin
            $display("twin_fitter: %0d fits in %0d cycles", fits, cycle);
            $finish;
        end
    end
endmodule

// Clock gates of release 1.2 under traffic, in the units that hold them
`timescale 1ps/1ps
module bic_gating_tb;

    reg clk = 1'b0;
    reg reset = 1'b1;

    always #500 clk = ~clk;

    integer cycle = 0;
    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0t ps: %0s", $time, message);
        end
    endtask

    // Framer with three-in-four input and pauses
    reg  [27:0] in_data = 28'd0;
    reg         in_valid = 1'b0;
    reg         input_on = 1'b0;
    reg         restart = 1'b0;
    wire [27:0] x_data;
    wire        x_valid;
    wire        x_first;
    wire [6:0]  x_phase;
    wire        flush;
    wire        underrun;
    wire        overrun;
    wire [15:0] restart_sample;
    wire        restarting;

    bic_framer u_framer (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .in_data(in_data),
        .in_valid(in_valid),
        .accept(1'b1),
        .restart(restart),
        .x_data(x_data),
        .x_valid(x_valid),
        .x_first(x_first),
        .x_phase(x_phase),
        .flush(flush),
        .underrun(underrun),
        .overrun(overrun),
        .restart_sample(restart_sample),
        .restarting(restarting)
    );

    // Bin stream: one bin a cycle in 128-cycle slots, some slots empty or dropped, a flush now and then
    reg  [6:0]  bin_position = 7'd0;
    reg         bin_valid = 1'b0;
    reg         bin_dropped = 1'b0;
    reg  [31:0] bin_data = 32'd0;
    reg  [6:0]  block_phase = 7'd0;
    reg         bin_flush = 1'b0;
    reg  [55:0] channel_bins = 56'd0;
    reg  [3:0]  integration = 4'd0;
    reg         config_update = 1'b0;
    wire        bin_first = (bin_position == 7'd0);
    wire        period_end;
    reg         results_clear = 1'b1;
    wire [319:0] result_i;
    wire [319:0] result_q;

    bic_lockin u_lockin (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .bin_data(bin_data),
        .bin_valid(bin_valid),
        .bin_first(bin_first),
        .bin_position(bin_position),
        .bin_dropped(bin_dropped),
        .flush(bin_flush),
        .block_phase(block_phase),
        .channel_bins(channel_bins),
        .integration(integration),
        .config_update(config_update),
        .results_clear(results_clear),
        .period_end(period_end),
        .result_i(result_i),
        .result_q(result_q)
    );

    // Fitter and coefficient store, with starts at period ends as in the top
    reg         fit_enable = 1'b0;
    reg  [15:0] pilot_level = 16'd1500;
    wire        fit_busy;
    wire        fit_start;
    wire [6:0]  fit_address;
    wire        fit_write;
    wire [63:0] fit_wdata;
    wire        fit_read;
    wire [63:0] fit_rdata;
    wire        fit_done;

    bic_fitter u_fitter (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .start(period_end & fit_enable & ~fit_busy),
        .result_i(result_i),
        .result_q(result_q),
        .integration(integration),
        .pilot_level(pilot_level),
        .channel_bins(channel_bins),
        .busy(fit_busy),
        .fit_start(fit_start),
        .fit_address(fit_address),
        .fit_write(fit_write),
        .fit_wdata(fit_wdata),
        .fit_read(fit_read),
        .fit_rdata(fit_rdata),
        .fit_done(fit_done)
    );

    reg         host_write = 1'b0;
    reg  [6:0]  host_index = 7'd0;
    reg  [31:0] host_data = 32'd0;
    reg         host_swap = 1'b0;
    wire [31:0] coef_data;
    wire        coef_unity;
    wire        bank0_valid;
    wire        bank1_valid;
    wire        active_bank;

    bic_coef_store u_coef (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .coef_address(bin_position),
        .coef_data(coef_data),
        .coef_unity(coef_unity),
        .block_boundary(bin_first),
        .fit_address(fit_address),
        .fit_write(fit_write),
        .fit_wdata(fit_wdata),
        .fit_read(fit_read),
        .fit_rdata(fit_rdata),
        .fit_start(fit_start),
        .fit_done(fit_done),
        .host_write(host_write),
        .host_index(host_index),
        .host_data(host_data),
        .host_swap(host_swap),
        .bank0_valid(bank0_valid),
        .bank1_valid(bank1_valid),
        .active_bank(active_bank)
    );

    // Output stage on a sample stream of its own
    reg  [6:0]  sample_position = 7'd0;
    reg         sample_valid = 1'b0;
    reg  [31:0] sample_data = 32'd0;
    reg         sample_flush = 1'b0;
    wire [31:0] out_data;
    wire        out_valid;

    bic_output u_output (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .sample_data(sample_data),
        .sample_valid(sample_valid),
        .sample_first(sample_position == 7'd0),
        .flush(sample_flush),
        .out_data(out_data),
        .out_valid(out_valid)
    );

    // The register block clears the results a cycle behind the core reset when no snapshot is on its way
    always @(posedge clk) results_clear <= reset;

    // Made-up streams, changed just after each rising edge
    integer input_step = 0;
    reg     bin_slot_valid = 1'b0;
    integer bin_drop_from = 128;
    reg     sample_slot_valid = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        #100;
        input_step = (input_step + 1) % 4;
        in_valid = input_on && input_step != 3;
        in_data = $random;

        bin_position = bin_position + 7'd1;
        if (bin_position == 7'd0) begin
            bin_slot_valid = ($random % 8) != 0;
            block_phase = $random;
            bin_drop_from = (($random & 15) == 0) ? {$random} % 128 : 128;
        end
        bin_dropped = bin_slot_valid && bin_position >= bin_drop_from;
        bin_valid = bin_slot_valid && !bin_dropped;
        bin_data = $random;
        bin_flush = bin_position == 7'd0 && ($random % 23) == 0;

        sample_position = sample_position + 7'd1;
        if (sample_position == 7'd0)
            sample_slot_valid = ($random % 6) != 0;
        sample_valid = sample_slot_valid;
        sample_data = $random;
        sample_flush = sample_position == 7'd60 && ($random % 9) == 0;
    end

    task wait_cycles;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk);
            #100;
        end
    endtask

    task configure;
        input [55:0] bins;
        input [3:0]  length;
        begin
            wait_cycles(1);
            channel_bins = bins;
            integration = length;
            config_update = 1'b1;
            wait_cycles(1);
            config_update = 1'b0;
        end
    endtask

    task core_reset;
        input integer cycles;
        begin
            wait_cycles(1);
            reset = 1'b1;
            wait_cycles(cycles);
            reset = 1'b0;
        end
    endtask

    task host_load;
        input integer words;
        integer index;
        begin
            for (index = 0; index < words; index = index + 1) begin
                wait_cycles(3 + index % 5);
                host_write = 1'b1;
                host_index = index * 11;
                host_data = $random;
                wait_cycles(1);
                host_write = 1'b0;
            end
            wait_cycles(2);
            host_swap = 1'b1;
            wait_cycles(1);
            host_swap = 1'b0;
        end
    endtask

`include "bic_gating_monitors.vh"

    initial begin
        // Power-on reset; the checks start at its release
        wait_cycles(12);
        reset = 1'b0;
        checking = 1'b1;

        // Channels next to each other, two on one bin, and two 60 positions apart in the stream
        configure({7'd127, 7'd68, 7'd36, 7'd36, 7'd5, 7'd20, 7'd1, 7'd0}, 4'd1);
        input_on = 1'b1;
        wait_cycles(10 * 128);

        // Host writes into the idle bank and a swap, a pause of the input and a framer restart
        host_load(12);
        wait_cycles(4 * 128);
        input_on = 1'b0;
        wait_cycles(3 * 128);
        restart = 1'b1;
        wait_cycles(1);
        restart = 1'b0;
        input_on = 1'b1;

        // One whole fit
        fit_enable = 1'b1;
        wait (fit_busy === 1'b1);
        wait_cycles(1);
        fit_enable = 1'b0;
        wait (fit_busy === 1'b0);
        $display("INFO fit done at cycle %0d", cycle);
        wait_cycles(6 * 128);

        // Other settings, then a core reset in the middle of a fit
        configure({7'd100, 7'd90, 7'd80, 7'd70, 7'd60, 7'd50, 7'd40, 7'd30}, 4'd0);
        fit_enable = 1'b1;
        wait (fit_busy === 1'b1);
        wait_cycles(1);
        fit_enable = 1'b0;
        wait_cycles(2500);
        core_reset(3);
        wait_cycles(6 * 128);

        // A second host load after the reset, then the input stops
        host_load(6);
        wait_cycles(4 * 128);
        input_on = 1'b0;
        wait_cycles(4 * 128);

        report;
        if (errors == 0)
            $display("PASS bic_gating");
        else
            $display("FAIL bic_gating, %0d errors", errors);
        $finish;
    end

    initial begin
        #200000000;
        fail("watchdog");
        $display("FAIL bic_gating, watchdog");
        $finish;
    end

endmodule

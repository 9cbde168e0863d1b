// Gated fitter against a twin with every gate held open by scan_en
`timescale 1ps/1ps
module bic_fitter_twin_tb;

    reg clk = 1'b0;
    always #500 clk = ~clk;

    reg          reset = 1'b1;
    reg          start = 1'b0;
    reg  [319:0] result_i = 320'd0;
    reg  [319:0] result_q = 320'd0;
    reg  [3:0]   integration = 4'd2;
    reg  [15:0]  pilot_level = 16'd2306;
    reg  [55:0]  channel_bins = 56'd0;

    wire        gated_busy, open_busy;
    wire        gated_fit_start, open_fit_start;
    wire [6:0]  gated_address, open_address;
    wire        gated_write, open_write;
    wire [63:0] gated_wdata, open_wdata;
    wire        gated_read, open_read;
    reg  [63:0] gated_rdata, open_rdata;
    wire        gated_done, open_done;

    bic_fitter u_gated (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .start(start),
        .result_i(result_i),
        .result_q(result_q),
        .integration(integration),
        .pilot_level(pilot_level),
        .channel_bins(channel_bins),
        .busy(gated_busy),
        .fit_start(gated_fit_start),
        .fit_address(gated_address),
        .fit_write(gated_write),
        .fit_wdata(gated_wdata),
        .fit_read(gated_read),
        .fit_rdata(gated_rdata),
        .fit_done(gated_done)
    );

    bic_fitter u_open (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b1),
        .start(start),
        .result_i(result_i),
        .result_q(result_q),
        .integration(integration),
        .pilot_level(pilot_level),
        .channel_bins(channel_bins),
        .busy(open_busy),
        .fit_start(open_fit_start),
        .fit_address(open_address),
        .fit_write(open_write),
        .fit_wdata(open_wdata),
        .fit_read(open_read),
        .fit_rdata(open_rdata),
        .fit_done(open_done)
    );

    // Banks: the read data holds while no read is made, as the macro's does
    reg [63:0] gated_bank [0:127];
    reg [63:0] open_bank [0:127];
    integer word;

    initial begin
        for (word = 0; word < 128; word = word + 1) begin
            gated_bank[word] = {$random, $random};
            open_bank[word] = gated_bank[word];
        end
        gated_rdata = 64'd0;
        open_rdata = 64'd0;
    end

    always @(posedge clk) begin
        if (gated_write)
            gated_bank[gated_address] <= gated_wdata;
        if (gated_read)
            gated_rdata <= gated_bank[gated_address];
        if (open_write)
            open_bank[open_address] <= open_wdata;
        if (open_read)
            open_rdata <= open_bank[open_address];
    end

    // Bench faults: the data path gate without its tail, without the accepting edge, or closed
    // for one cycle in the middle of the first fit
    integer cycle = 0;
    wire no_tail_enable = u_gated.busy | u_gated.accept | u_gated.reset;
    wire no_accept_enable = u_gated.busy | u_gated.reset | (u_gated.tail != 4'd0);
    wire stall_enable = (u_gated.busy | u_gated.accept | u_gated.reset | (u_gated.tail != 4'd0)) & (cycle != 300);

    initial begin
        if ($test$plusargs("fault_no_tail"))
            force u_gated.u_datapath_gate.u_icg.ENA = no_tail_enable;
        if ($test$plusargs("fault_no_accept"))
            force u_gated.u_datapath_gate.u_icg.ENA = no_accept_enable;
        if ($test$plusargs("fault_stall"))
            force u_gated.u_datapath_gate.u_icg.ENA = stall_enable;
    end


    // Data path registers of the two, which must also agree in every cycle from the first start on.
    // scan_en also opens the open twin's capture gate, so before that start its registers take
    // the integrals on the bench's inputs while the gated one's are still unknown.
    wire [1043:0] gated_registers = {u_gated.selected, u_gated.mean_real, u_gated.hand_gain, u_gated.hand_phase,
        u_gated.gain[0], u_gated.gain[1], u_gated.gain[2], u_gated.gain[3],
        u_gated.gain[4], u_gated.gain[5], u_gated.gain[6], u_gated.gain[7],
        u_gated.correction[0], u_gated.correction[1], u_gated.correction[2], u_gated.correction[3],
        u_gated.correction[4], u_gated.correction[5], u_gated.correction[6], u_gated.correction[7],
        u_gated.above_held, u_gated.below_held, u_gated.span_channel, u_gated.span_offset,
        u_gated.span_width, u_gated.reciprocal, u_gated.gain_step, u_gated.phase_step,
        u_gated.gain_change, u_gated.phase_change, u_gated.gain_interpolated, u_gated.phase_interpolated,
        u_gated.window_issue, u_gated.window_index, u_gated.window_diagonal, u_gated.window_first,
        u_gated.window_last, u_gated.diagonal, u_gated.sum_valid, u_gated.sum_first, u_gated.sum_last,
        u_gated.sum_real, u_gated.sum_imag, u_gated.sum_done, u_gated.window_real, u_gated.window_imag,
        u_gated.u_cordic.x, u_gated.u_cordic.y, u_gated.u_cordic.z, u_gated.u_cordic.x_step,
        u_gated.u_cordic.y_step, u_gated.u_cordic.z_step, u_gated.u_cordic.ascend,
        u_gated.u_cordic.rotating, u_gated.u_cordic.preparing, u_gated.u_cordic.iterating,
        u_gated.u_cordic.adding, u_gated.u_cordic.iteration,
        u_gated.u_divider.divisor, u_gated.u_divider.remainder, u_gated.u_divider.numerator_low,
        u_gated.u_divider.quotient, u_gated.u_divider.saturated, u_gated.u_divider.remaining,
        u_gated.u_multiplier.multiplicand[0], u_gated.u_multiplier.multiplicand[1],
        u_gated.u_multiplier.multiplier[0], u_gated.u_multiplier.multiplier[1],
        u_gated.u_multiplier.unit[0].result, u_gated.u_multiplier.unit[1].result,
        u_gated.u_multiplier.unit[0].middle[0], u_gated.u_multiplier.unit[1].middle[0]};
    wire [1043:0] open_registers = {u_open.selected, u_open.mean_real, u_open.hand_gain, u_open.hand_phase,
        u_open.gain[0], u_open.gain[1], u_open.gain[2], u_open.gain[3],
        u_open.gain[4], u_open.gain[5], u_open.gain[6], u_open.gain[7],
        u_open.correction[0], u_open.correction[1], u_open.correction[2], u_open.correction[3],
        u_open.correction[4], u_open.correction[5], u_open.correction[6], u_open.correction[7],
        u_open.above_held, u_open.below_held, u_open.span_channel, u_open.span_offset,
        u_open.span_width, u_open.reciprocal, u_open.gain_step, u_open.phase_step,
        u_open.gain_change, u_open.phase_change, u_open.gain_interpolated, u_open.phase_interpolated,
        u_open.window_issue, u_open.window_index, u_open.window_diagonal, u_open.window_first,
        u_open.window_last, u_open.diagonal, u_open.sum_valid, u_open.sum_first, u_open.sum_last,
        u_open.sum_real, u_open.sum_imag, u_open.sum_done, u_open.window_real, u_open.window_imag,
        u_open.u_cordic.x, u_open.u_cordic.y, u_open.u_cordic.z, u_open.u_cordic.x_step,
        u_open.u_cordic.y_step, u_open.u_cordic.z_step, u_open.u_cordic.ascend,
        u_open.u_cordic.rotating, u_open.u_cordic.preparing, u_open.u_cordic.iterating,
        u_open.u_cordic.adding, u_open.u_cordic.iteration,
        u_open.u_divider.divisor, u_open.u_divider.remainder, u_open.u_divider.numerator_low,
        u_open.u_divider.quotient, u_open.u_divider.saturated, u_open.u_divider.remaining,
        u_open.u_multiplier.multiplicand[0], u_open.u_multiplier.multiplicand[1],
        u_open.u_multiplier.multiplier[0], u_open.u_multiplier.multiplier[1],
        u_open.u_multiplier.unit[0].result, u_open.u_multiplier.unit[1].result,
        u_open.u_multiplier.unit[0].middle[0], u_open.u_multiplier.unit[1].middle[0]};
    integer register_errors = 0;

    // Comparison at each falling edge
    integer errors = 0;
    integer fits_done = 0;
    integer starts = 0;

    always @(negedge clk) begin
        cycle = cycle + 1;
        if ({gated_busy, gated_fit_start, gated_address, gated_write, gated_wdata, gated_read, gated_done}
            !== {open_busy, open_fit_start, open_address, open_write, open_wdata, open_read, open_done}) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR cycle %0d: gated fitter gives busy %b start %b address %h write %b data %h read %b done %b, open twin busy %b start %b address %h write %b data %h read %b done %b",
                         cycle, gated_busy, gated_fit_start, gated_address, gated_write, gated_wdata, gated_read, gated_done,
                         open_busy, open_fit_start, open_address, open_write, open_wdata, open_read, open_done);
        end
        if (starts > 0 && gated_registers !== open_registers) begin
            register_errors = register_errors + 1;
            if (register_errors <= 5)
                $display("ERROR cycle %0d: data path registers of the gated fitter differ from the open twin's", cycle);
        end
        if (gated_done)
            fits_done = fits_done + 1;
        if (gated_fit_start)
            starts = starts + 1;
    end

    task wait_cycles;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk);
            #100;
        end
    endtask

    // Integrals of 24 to 32 bits, sign-extended to 40, and eight ascending signed bins. They change
    // only at a start, as the lock-in's snapshot holds still through a fit.
    task new_inputs;
        integer channel;
        integer bin;
        reg [39:0] value;
        begin
            bin = -64 + ($random & 15);
            for (channel = 0; channel < 8; channel = channel + 1) begin
                value = {{8{1'b0}}, $random};
                value = $signed(value << 8) >>> (8 + ($random & 7));
                result_i[40 * channel +: 40] = value;
                value = {{8{1'b0}}, $random};
                value = $signed(value << 8) >>> (8 + ($random & 7));
                result_q[40 * channel +: 40] = value;
                channel_bins[7 * channel +: 7] = bin;
                bin = bin + 1 + ($random & 15);
            end
            integration = $random & 3;
            pilot_level = 1000 + ($random & 4095);
        end
    endtask

    task start_fit;
        begin
            start = 1'b1;
            wait_cycles(1);
            start = 1'b0;
        end
    endtask

    task core_reset;
        begin
            reset = 1'b1;
            wait_cycles(3);
            reset = 1'b0;
        end
    endtask

    // Starts while busy, which must be ignored
    task busy_starts;
        input integer cycles;
        integer step;
        begin
            for (step = 0; step < cycles; step = step + 1) begin
                start = ($random % 997) == 0;
                wait_cycles(1);
            end
            start = 1'b0;
        end
    endtask

    initial begin
        wait_cycles(5);
        reset = 1'b0;
        wait_cycles(10);

        // First fit to its end
        new_inputs;
        start_fit;
        busy_starts(2000);
        wait (gated_busy === 1'b0);
        #100;

        // Second fit started in the cycle in which busy falls, reset in its window pass
        new_inputs;
        start_fit;
        wait_cycles(18000);
        core_reset;
        wait_cycles(20);

        // Third fit reset in its spread pass, a fourth to its end
        new_inputs;
        start_fit;
        wait_cycles(1500);
        core_reset;
        new_inputs;
        start_fit;
        busy_starts(3000);
        wait (gated_busy === 1'b0);
        wait_cycles(40);

        // Both banks must hold the same words
        for (word = 0; word < 128; word = word + 1)
            if (gated_bank[word] !== open_bank[word])
                errors = errors + 1;
        $display("INFO %0d fits started, %0d completed, %0d cycles compared, %0d with outputs and %0d with registers apart",
                 starts, fits_done, cycle, errors, register_errors);
        errors = errors + register_errors;
        if (fits_done != 2 || starts != 4)
            errors = errors + 1;
        if (errors == 0)
            $display("PASS bic_fitter_twin");
        else
            $display("FAIL bic_fitter_twin, %0d errors", errors);
        $finish;
    end

    initial begin
        #200000000;
        $display("FAIL bic_fitter_twin, watchdog");
        $finish;
    end

endmodule

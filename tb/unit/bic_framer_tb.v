// Unit bench of bic_framer
`timescale 1ns/1ps
module bic_framer_tb;

    localparam MAX_SAMPLES = 16384;

    reg         clk = 1'b0;
    reg         reset = 1'b1;
    reg  [27:0] in_data = 28'd0;
    reg         in_valid = 1'b0;
    reg         accept = 1'b1;
    reg         restart = 1'b0;
    wire [27:0] x_data;
    wire        x_valid;
    wire        x_first;
    wire [6:0]  x_phase;
    wire [1:0]  x_block;
    wire [3:0]  dropped;
    wire        flush;
    wire        underrun;
    wire        overrun;
    wire [15:0] restart_sample;
    wire        restarting;

    bic_framer dut (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .in_data(in_data),
        .in_valid(in_valid),
        .accept(accept),
        .restart(restart),
        .x_data(x_data),
        .x_valid(x_valid),
        .x_first(x_first),
        .x_phase(x_phase),
        .x_block(x_block),
        .dropped(dropped),
        .flush(flush),
        .underrun(underrun),
        .overrun(overrun),
        .restart_sample(restart_sample),
        .restarting(restarting)
    );

    always #0.5 clk = ~clk;

    // Cycle c runs from posedge c to posedge c + 1; inputs change and outputs are read at its negedge
    integer cycle = 0;

    integer errors = 0;

    // Log of accepted samples
    reg [27:0] accepted_data [0:MAX_SAMPLES-1];
    integer    accepted_cycle [0:MAX_SAMPLES-1];
    integer    accepted_number [0:MAX_SAMPLES-1];
    integer    accepted_count = 0;
    integer    number_next = 0;

    // Checker state
    integer run_first = 0;
    integer restart_cycle = 0;
    integer restart_from_input = 0;
    integer expect_new_run = 1;
    integer block_index = -1;
    integer position = 0;
    integer in_block = 0;
    integer valid_blocks = 0;
    integer empty_slots = 0;
    integer runs = 0;
    integer underruns = 0;
    integer overruns = 0;
    integer empty_since_valid = 0;
    integer gaps_in_run = 0;
    integer block_start_cycle = 0;
    integer minimum_slack = 1000;
    integer check_slack = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR cycle %0d: %0s", cycle, message);
            end
        end
    endtask

    function integer first_index_from;
        input integer from_cycle;
        integer index;
        begin
            first_index_from = accepted_count;
            for (index = accepted_count - 1; index >= 0; index = index - 1) begin
                if (accepted_cycle[index] >= from_cycle) begin
                    first_index_from = index;
                end
            end
        end
    endfunction

    // Accepted samples, logged at the edge that takes them
    always @(posedge clk) begin
        if (!reset && in_valid && accept && !restart && !restarting) begin
            accepted_data[accepted_count] = in_data;
            accepted_cycle[accepted_count] = cycle;
            accepted_number[accepted_count] = number_next;
            accepted_count = accepted_count + 1;
            number_next = (number_next + 1) % 65536;
        end
        if (!reset && in_valid && (restart || restarting)) begin
            fail("bench drove in_valid during a restart");
        end
        if (!reset && restart && !restarting) begin
            fail("restarting low in the cycle of the restart input");
        end
        cycle = cycle + 1;
    end

    // Monitor. At the negedge of cycle c, x shows the read of cycle c - 2, and a fault pulse in
    // cycle c - 1 belongs to the read or the buffer write of that same cycle.
    integer sample;
    integer expected;
    integer word_ready;
    integer read_cycle;
    integer underrun_previous = 0;
    integer overrun_previous = 0;
    integer underrun_latched = 0;
    integer overrun_latched = 0;
    integer run_known = 0;
    integer run_broken = 0;
    integer expect_underrun;
    integer expect_overrun;
    integer search;
    integer written_before;
    integer oldest;

    // Block numbers and the dropped mask. A fault pulse seen with the word it belongs to sets its
    // bits one cycle earlier, and a number is cleared two cycles before its block's x_first.
    integer   number_shown = 0;
    integer   number_known = 0;
    reg [3:0] mask_model = 4'd0;
    reg [3:0] mask_set = 4'd0;
    reg [3:0] mask_clear;
    reg [3:0] mask_seen_1 = 4'd0;
    reg [3:0] mask_seen_2 = 4'd0;
    integer   mask_faults = 0;
    integer   mask_clears = 0;

    always @(negedge clk) begin
        if (!reset) begin
            read_cycle = cycle - 2;
            underrun_previous = underrun_latched;
            overrun_previous = overrun_latched;
            underrun_latched = underrun;
            overrun_latched = overrun;
            if (underrun) underruns = underruns + 1;
            if (overrun) overruns = overruns + 1;

            if (flush && !(x_first && x_valid)) begin
                fail("flush without a valid x_first");
            end

            mask_clear = 4'd0;
            if (x_first && x_valid) begin
                if (number_known && x_block !== (number_shown + 1) % 4) fail("x_block does not count the blocks");
                number_shown = x_block;
                number_known = 1;
                mask_clear[number_shown] = 1'b1;
                if (mask_model[number_shown]) mask_clears = mask_clears + 1;
            end else if (x_first && number_known && x_block !== number_shown) begin
                fail("x_block changed in an empty slot");
            end
            if (x_valid && !x_first && number_known && x_block !== number_shown) fail("x_block changed inside a block");

            if (x_first) begin
                if (in_block && position != 128) begin
                    fail("block cut short");
                end
                in_block = 0;
                if (x_valid) begin
                    if (expect_new_run) begin
                        if (!flush) fail("first block of a run without flush");
                        run_first = first_index_from(restart_cycle);
                        if (run_first + 1 >= accepted_count) begin
                            fail("run started before its sample 1 was accepted");
                        end else if (cycle != accepted_cycle[run_first + 1] + 4) begin
                            fail("first block not started when samples 0 and 1 became readable");
                        end
                        if (runs > 0 && !restart_from_input && restart_sample != accepted_number[run_first]) begin
                            fail("RESTART_SAMPLE does not match the new run's sample 0");
                        end
                        if (restart_from_input && accepted_number[run_first] != 0) begin
                            fail("sample counter not at 0 after the restart input");
                        end
                        if (restart_from_input && run_broken && restart_sample != 0) begin
                            fail("RESTART_SAMPLE not 0 after a fault merged with the restart input");
                        end
                        block_index = 0;
                        expect_new_run = 0;
                        restart_from_input = 0;
                        run_known = 1;
                        run_broken = 0;
                        runs = runs + 1;
                    end else begin
                        if (flush) fail("flush inside a run");
                        if (empty_since_valid) gaps_in_run = gaps_in_run + 1;
                        block_index = block_index + 1;
                    end
                    if (x_phase != ((accepted_number[run_first] + 96 * block_index - 32 + 131072) % 128)) begin
                        fail("x_phase");
                    end
                    in_block = 1;
                    position = 0;
                    empty_since_valid = 0;
                    block_start_cycle = cycle;
                    valid_blocks = valid_blocks + 1;
                    check_slack = 1;
                end else begin
                    if (expect_new_run) fail("empty slot while a run should restart");
                    empty_slots = empty_slots + 1;
                    empty_since_valid = 1;
                end
            end else if (x_valid && !in_block) begin
                fail("x_valid outside a block");
            end

            // Underrun: the word of the sample read was not written before the read
            expect_underrun = 0;
            sample = 96 * block_index - 32 + position;
            if (in_block && run_known && sample >= 0) begin
                search = run_first + (sample | 1);
                if (search >= accepted_count || accepted_cycle[search] + 2 > read_cycle) expect_underrun = 1;
            end

            // Overrun: the word written replaces a sample that this block or the next still reads
            expect_overrun = 0;
            if (run_known && !expect_new_run) begin
                for (search = accepted_count - 1; search >= 0 && search >= accepted_count - 4; search = search - 1) begin
                    if (accepted_cycle[search] == read_cycle - 1 && search > run_first && ((search - run_first) % 2) == 1) begin
                        written_before = search - run_first - 1;
                        if (!in_block) begin
                            oldest = 96 * (block_index + 1) - 32;
                        end else if (sample < 0) begin
                            oldest = 0;
                        end else if (position < 96) begin
                            oldest = sample;
                        end else begin
                            oldest = 96 * block_index + 64;
                        end
                        if (written_before - oldest >= 255) expect_overrun = 1;
                    end
                end
            end

            // Dropped mask two cycles back, then the bits of this cycle's fault pulse
            mask_model = (mask_model & ~mask_clear) | mask_set;
            if (mask_seen_2 !== mask_model) begin
                $display("  dropped %b, expected %b", mask_seen_2, mask_model);
                fail("dropped mask");
            end
            mask_set = 4'd0;
            if (underrun_previous || overrun_previous) begin
                mask_set[number_shown] = 1'b1;
                mask_set[(number_shown + 3) % 4] = 1'b1;
                mask_faults = mask_faults + 1;
            end
            mask_seen_2 = mask_seen_1;
            mask_seen_1 = dropped;

            if (run_broken) begin
                if (underrun_previous || overrun_previous) fail("fault pulse after the run broke");
            end else begin
                if (underrun_previous != expect_underrun) fail("underrun pulse");
                if (overrun_previous != expect_overrun) fail("overrun pulse");
                if (expect_underrun || expect_overrun) run_broken = 1;
            end

            if (in_block) begin
                if (!x_valid) fail("x_valid dropped inside a block");
                if (!run_broken) begin
                    if (sample < 0) begin
                        expected = 0;
                    end else if (run_first + sample < accepted_count) begin
                        expected = accepted_data[run_first + sample];
                    end else begin
                        expected = -1;
                    end
                    if (expected < 0) begin
                        fail("block read a sample that was not accepted yet");
                    end else if (x_data !== expected[27:0]) begin
                        fail("x_data");
                    end
                end
                // Slack of the word of new samples 94 and 95, read at position 126
                if (position == 126 && !run_broken && check_slack && run_first + sample + 1 < accepted_count) begin
                    word_ready = accepted_cycle[run_first + sample + 1] + 2;
                    if (read_cycle - word_ready < minimum_slack) begin
                        minimum_slack = read_cycle - word_ready;
                    end
                end
                position = position + 1;
                if (position == 128) begin
                    in_block = 0;
                    if (run_broken) begin
                        expect_new_run = 1;
                        restart_cycle = read_cycle;
                    end
                end
            end

            if (underrun === 1'bx || overrun === 1'bx || x_valid === 1'bx || x_first === 1'bx || flush === 1'bx || restarting === 1'bx) begin
                fail("control output unknown after reset");
            end
        end
    end

    // Stimulus tasks
    task idle;
        input integer cycles;
        integer index;
        begin
            for (index = 0; index < cycles; index = index + 1) begin
                @(negedge clk);
                in_valid = 1'b0;
            end
        end
    endtask

    task drive_pattern;
        input integer cycles;
        input integer period;
        input integer gaps;
        input integer rotation;
        integer index;
        begin
            for (index = 0; index < cycles; index = index + 1) begin
                @(negedge clk);
                in_valid = ((index + rotation) % period) >= gaps;
                in_data = $random;
            end
            @(negedge clk);
            in_valid = 1'b0;
        end
    endtask

    task drive_samples;
        input integer count;
        input integer rotation;
        integer index;
        integer sent;
        begin
            sent = 0;
            index = 0;
            while (sent < count) begin
                @(negedge clk);
                in_valid = ((index + rotation) % 4) != 0;
                in_data = $random;
                if (in_valid) sent = sent + 1;
                index = index + 1;
            end
            @(negedge clk);
            in_valid = 1'b0;
        end
    endtask

    task start_test;
        begin
            @(negedge clk);
            reset = 1'b1;
            in_valid = 1'b0;
            restart = 1'b0;
            accept = 1'b1;
            @(negedge clk);
            @(negedge clk);
            reset = 1'b0;
            accepted_count = 0;
            number_next = 0;
            expect_new_run = 1;
            restart_cycle = 0;
            restart_from_input = 0;
            in_block = 0;
            runs = 0;
            underruns = 0;
            overruns = 0;
            valid_blocks = 0;
            empty_slots = 0;
            run_known = 0;
            run_broken = 0;
            underrun_latched = 0;
            overrun_latched = 0;
            empty_since_valid = 0;
            gaps_in_run = 0;
            number_known = 0;
            mask_model = 4'd0;
            mask_set = 4'd0;
            mask_seen_1 = 4'd0;
            mask_seen_2 = 4'd0;
        end
    endtask

    task pulse_restart;
        begin
            @(negedge clk);
            restart = 1'b1;
            restart_from_input = 1;
            number_next = 0;
            @(negedge clk);
            restart = 1'b0;
            while (restarting) @(negedge clk);
            restart_cycle = cycle;
            expect_new_run = 1;
        end
    endtask

    integer rotation;
    integer delay;
    integer blocks_before;

    initial begin
        // Every phase of the three-in-four pattern, from several start delays
        for (rotation = 0; rotation < 4; rotation = rotation + 1) begin
            for (delay = 0; delay < 3; delay = delay + 1) begin
                start_test;
                idle(delay * 5);
                drive_pattern(20 * 128, 4, 1, rotation);
                idle(400);
                if (underruns != 0 || overruns != 0) fail("fault at three in four");
                if (valid_blocks != 20) fail("not 20 blocks from 1,920 samples at three in four");
                if (gaps_in_run != 0) fail("empty slot at three in four");
            end
        end
        if (minimum_slack != 0) begin
            $display("ERROR: the phase with no slack was not reached (minimum slack %0d)", minimum_slack);
            errors = errors + 1;
        end
        $display("three in four: all 4 phases, minimum slack %0d cycles", minimum_slack);

        // Two in three runs dry
        start_test;
        drive_pattern(40 * 128, 3, 1, 0);
        idle(400);
        if (underruns == 0) fail("no underrun at two in three");
        if (overruns != 0) fail("overrun at two in three");
        if (runs < 3) fail("no restart after the underruns");
        $display("two in three: %0d underruns, %0d runs, %0d blocks", underruns, runs, valid_blocks);

        // A burst of one sample a cycle fills the buffer
        start_test;
        drive_pattern(20 * 128, 4, 0, 0);
        idle(400);
        if (overruns == 0) fail("no overrun in a burst");
        if (runs < 2) fail("no restart after the overrun");
        $display("burst: %0d overruns, %0d underruns, %0d runs", overruns, underruns, runs);

        // Restart input between blocks and in the middle of a block
        start_test;
        drive_samples(96 * 4, 1);
        idle(300);
        if (underruns != 0) fail("underrun when the input stopped at a block end");
        pulse_restart;
        blocks_before = valid_blocks;
        drive_samples(96 * 3, 2);
        idle(300);
        if (runs != 2 || valid_blocks != blocks_before + 3) fail("restart between blocks");
        drive_samples(96 * 2 + 50, 3);
        idle(20);
        pulse_restart;
        if (!expect_new_run) fail("restart input ignored");
        drive_samples(96 * 3, 0);
        idle(300);
        if (runs != 3) fail("restart in the middle of a block");
        drive_pattern(8 * 128, 3, 1, 0);
        idle(300);
        if (runs < 4) fail("no underrun restart after the restart input");
        $display("restart input: %0d runs, %0d underruns", runs, underruns);

        // A pause of two slots right after a run's first block: the empty slots flush nothing
        start_test;
        drive_samples(96, 0);
        idle(300);
        drive_samples(96 * 3, 1);
        idle(300);
        if (underruns != 0 || overruns != 0) fail("fault after a pause behind the first block");
        if (runs != 1 || valid_blocks != 4) fail("not one run of 4 blocks around a pause behind the first block");
        $display("pause behind the first block: %0d runs, %0d blocks", runs, valid_blocks);

        // Samples are taken only while accept is high
        start_test;
        accept = 1'b0;
        drive_pattern(300, 4, 1, 0);
        if (accepted_count != 0 || valid_blocks != 0) fail("samples taken with accept low");
        accept = 1'b1;
        drive_samples(96 * 2, 0);
        idle(300);
        if (runs != 1 || valid_blocks != 2) fail("blocks after accept rose");

        $display("dropped mask: %0d faults marked, %0d numbers cleared by their next block", mask_faults, mask_clears);
        if (mask_faults == 0 || mask_clears == 0) fail("the dropped mask was never set or never cleared");

        if (errors == 0) begin
            $display("PASS bic_framer");
        end else begin
            $display("FAIL bic_framer: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL bic_framer: watchdog");
        $finish;
    end

endmodule

// Unit bench of bic_sdf_tags against a block-level model
`timescale 1ns/1ps
module bic_sdf_tags_tb;

    localparam LATENCY = 144;
    localparam BLOCKS = 1600;
    localparam HISTORY = 16;

    reg        clk = 1'b0;
    reg        reset = 1'b1;
    reg        flush = 1'b0;
    reg        in_valid = 1'b0;
    reg        in_first = 1'b0;
    reg  [1:0] in_block = 2'd0;
    reg  [3:0] dropped = 4'd0;
    wire       out_valid;
    wire       out_dropped;
    wire       out_first;
    wire [1:0] out_block;
    wire [6:0] out_position;

    bic_sdf_tags #(.LATENCY(LATENCY)) dut (
        .clk(clk),
        .reset(reset),
        .flush(flush),
        .in_valid(in_valid),
        .in_first(in_first),
        .in_block(in_block),
        .dropped(dropped),
        .out_valid(out_valid),
        .out_dropped(out_dropped),
        .out_first(out_first),
        .out_block(out_block),
        .out_position(out_position)
    );

    always #0.5 clk = ~clk;

    // Cycle c runs from posedge c to posedge c + 1; inputs change at its start and outputs are read at its negedge
    integer cycle = 0;
    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20) $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    // Blocks taken, by their first cycle
    integer block_start [0:HISTORY-1];
    reg     block_valid [0:HISTORY-1];
    reg     block_flushed [0:HISTORY-1];
    reg [1:0] block_number [0:HISTORY-1];
    integer taken = 0;
    integer last_reset = -1;

    // Coverage
    integer flushed_before_output = 0;
    integer kept_through_flush = 0;
    integer masked_from_first = 0;
    integer masked_part_way = 0;
    integer valid_words = 0;
    integer dropped_words = 0;

    // Model: the output slot holds the latest block whose first word has left, for 128 cycles
    integer slot;
    integer index;
    integer age;
    reg     slot_live;
    reg     expect_valid;
    reg     expect_dropped;
    reg     mask_seen;

    always @(negedge clk) begin
        slot = -1;
        for (index = 0; index < taken && index < HISTORY; index = index + 1) begin
            if (block_start[(taken - 1 - index) % HISTORY] + LATENCY <= cycle && slot < 0) slot = (taken - 1 - index) % HISTORY;
        end
        age = slot < 0 ? -1 : cycle - block_start[slot] - LATENCY;
        slot_live = slot >= 0 && age < 128 && block_start[slot] > last_reset;
        expect_valid = slot_live && block_valid[slot] && !block_flushed[slot] && !dropped[block_number[slot]];
        expect_dropped = slot_live && block_valid[slot] && !block_flushed[slot] && dropped[block_number[slot]];

        if (!reset) begin
            if (out_valid !== expect_valid) fail("out_valid");
            if (out_dropped !== expect_dropped) fail("out_dropped");
            if (out_first !== (slot_live && age == 0)) fail("out_first");
            if (slot_live && out_block !== block_number[slot]) fail("out_block");
            if (slot_live && out_position !== age[6:0]) fail("out_position");
        end

        // Each dropped block counted once, where its mask is first seen
        if (slot_live && block_valid[slot] && !block_flushed[slot]) begin
            if (age == 0) mask_seen = 1'b0;
            if (dropped[block_number[slot]] && !mask_seen) begin
                if (age == 0) masked_from_first = masked_from_first + 1;
                else masked_part_way = masked_part_way + 1;
                mask_seen = 1'b1;
            end
            if (expect_valid) valid_words = valid_words + 1;
            if (expect_dropped) dropped_words = dropped_words + 1;
        end
    end

    // Inputs for the cycle that starts now
    task step;
        input       first;
        input       valid;
        input       flush_now;
        input [1:0] number;
        integer     entry;
        begin
            @(posedge clk);
            #0.1;
            cycle = cycle + 1;
            in_first = first;
            in_valid = valid;
            in_block = number;
            flush = flush_now;

            // A flush drops the blocks whose first word has not left; one already leaving goes on
            if (flush_now && !reset) begin
                for (entry = 0; entry < taken && entry < HISTORY; entry = entry + 1) begin
                    if (block_start[entry] < cycle && cycle <= block_start[entry] + LATENCY - 1 && block_start[entry] > last_reset) begin
                        if (block_valid[entry] && !block_flushed[entry]) flushed_before_output = flushed_before_output + 1;
                        block_flushed[entry] = 1'b1;
                    end else if (block_start[entry] + LATENCY <= cycle && cycle < block_start[entry] + LATENCY + 128
                                 && block_valid[entry] && !block_flushed[entry]) begin
                        kept_through_flush = kept_through_flush + 1;
                    end
                end
            end
            if (first && !reset) begin
                block_start[taken % HISTORY] = cycle;
                block_valid[taken % HISTORY] = valid;
                block_flushed[taken % HISTORY] = 1'b0;
                block_number[taken % HISTORY] = number;
                taken = taken + 1;
            end
        end
    endtask

    // Framer-like stream: slots at least 128 cycles apart, a number for each valid block, empty
    // slots with the last number, a flush with a new run's first block, and faults that mark the
    // block in progress and the one before until their numbers come round again
    integer block;
    integer position;
    integer gap;
    integer fault_at;
    integer lone_flush_at;
    reg     slot_valid_now;
    reg     new_run;
    reg [1:0] number;
    reg [1:0] cleared;

    initial begin
        number = 2'd0;
        mask_seen = 1'b0;
        repeat (3) step(1'b0, 1'b0, 1'b0, 2'd0);
        last_reset = cycle;
        @(posedge clk);
        #0.1;
        cycle = cycle + 1;
        reset = 1'b0;
        for (block = 0; block < BLOCKS; block = block + 1) begin
            slot_valid_now = ($random & 7) != 0;
            new_run = block > 0 && ($random % 7) == 0;
            if (slot_valid_now) number = number + 2'd1;
            fault_at = ($random & 3) == 0 ? {$random} % 300 : -1;
            lone_flush_at = ($random % 29) == 0 ? {$random} % 128 : -1;

            // The framer clears a number as its next block starts
            cleared = number;
            if (slot_valid_now) dropped[cleared] = 1'b0;

            for (position = 0; position < 128; position = position + 1) begin
                if (position == fault_at) begin
                    dropped[number] = 1'b1;
                    dropped[number - 2'd1] = 1'b1;
                end
                step(position == 0, slot_valid_now, (position == 0 && new_run && slot_valid_now) || position == lone_flush_at, number);
            end

            // Gaps between slots, sometimes long enough for a block to leave first
            gap = ($random & 3) == 0 ? {$random} % 300 : 0;
            for (position = 0; position < gap; position = position + 1) begin
                if (position + 128 == fault_at) begin
                    dropped[number] = 1'b1;
                    dropped[number - 2'd1] = 1'b1;
                end
                step(1'b0, 1'b0, 1'b0, number);
            end

            // A reset now and then, with the mask cleared as the framer's reset does
            if (block % 500 == 499) begin
                @(posedge clk);
                #0.1;
                cycle = cycle + 1;
                reset = 1'b1;
                dropped = 4'd0;
                in_first = 1'b0;
                in_valid = 1'b0;
                flush = 1'b0;
                last_reset = cycle;
                @(posedge clk);
                #0.1;
                cycle = cycle + 1;
                reset = 1'b0;
            end
        end
        repeat (LATENCY + 140) step(1'b0, 1'b0, 1'b0, number);

        $display("bic_sdf_tags: %0d blocks, %0d valid and %0d dropped words; %0d flushed before leaving, %0d kept through a flush, %0d masked from the first word, %0d part way",
                 taken, valid_words, dropped_words, flushed_before_output, kept_through_flush, masked_from_first, masked_part_way);
        if (flushed_before_output == 0 || kept_through_flush == 0 || masked_from_first == 0 || masked_part_way == 0) begin
            fail("a case was not reached");
        end
        if (errors == 0) begin
            $display("PASS bic_sdf_tags");
        end else begin
            $display("FAIL bic_sdf_tags: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL bic_sdf_tags: watchdog");
        $finish;
    end

endmodule

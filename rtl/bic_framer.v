// Framer: packs accepted samples two a word into the 128x64 input buffer and
// reads 128-sample blocks that overlap by 32, one sample a cycle, on a grid of
// 128-cycle slots. A run's first block starts as soon as the word of samples 0
// and 1 has been written, and each later block at the first slot boundary at
// which its first two new samples have been written. An underrun or overrun
// marks the block in progress and the block before it as dropped, lets the
// block finish and then starts a new run, as does the restart input, which
// also sets the sample counter back to 0.
module bic_framer (
    input             clk,
    input             reset,
    input             scan_en,
    input      [27:0] in_data,
    input             in_valid,
    input             accept,
    input             restart,
    output reg [27:0] x_data,
    output reg        x_valid,
    output reg        x_first,
    output reg [6:0]  x_phase,
    output reg [1:0]  x_block,
    output reg [3:0]  dropped,
    output reg        flush,
    output reg        underrun,
    output reg        overrun,
    output reg [15:0] restart_sample,
    output            restarting
);

    // Run-relative sample numbers are kept mod 1024 and compared as signed differences.
    // A run's first block starts at sample -32, a block may start once the samples at
    // its base plus 32 and 33 are written, and a word write replaces samples 256 and
    // 255 before the count written so far.
    localparam [9:0] FIRST_BASE = 10'h3E0;
    localparam [9:0] HOP = 10'd96;
    localparam [9:0] START_MARGIN = 10'd34;
    localparam [8:0] BUFFER_LIMIT = 9'd255;

    // Read side
    reg         grid_running;
    reg  [6:0]  position;
    reg         live;
    reg         first_block;
    reg  [9:0]  read_sample;
    reg  [9:0]  next_base;
    reg         next_first;
    reg  [6:0]  block_phase;
    reg         broken;
    reg         restart_pending;
    reg  [1:0]  block_number;

    // Write side
    reg         hold_valid;
    reg  [27:0] hold_data;
    reg  [27:0] even_data;
    reg         odd_next;
    reg  [9:0]  written;
    reg  [15:0] sample_count;
    reg  [6:0]  run_base;

    // Input register
    wire take = in_valid & accept & ~restart & ~restart_pending & ~reset;

    always @(posedge clk) begin
        if (reset) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= take;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            hold_data <= in_data;
        end
    end

    // Buffer write, one word for each odd sample
    wire        write_enable = hold_valid & odd_next;
    wire [9:0]  written_next = written + {8'd0, write_enable, 1'b0};

    // Buffer read
    wire        zero_region = first_block & (position[6:5] == 2'd0);
    wire        read_enable = live & ~zero_region;
    wire [55:0] read_data;

    bic_sram_tp128x64 #(.WIDTH(56)) u_buffer (
        .clk(clk),
        .scan_en(scan_en),
        .read_enable(read_enable),
        .read_address(read_sample[7:1]),
        .read_data(read_data),
        .write_enable(write_enable),
        .write_address(written[7:1]),
        .write_data({hold_data, even_data})
    );

    // Underrun: the sample read now was not written in an earlier cycle
    wire [9:0] written_ahead = written - read_sample;
    wire       underrun_now = read_enable & ~broken & (written_ahead[9] | (written_ahead == 10'd0));

    // Overrun: the word written now replaces a sample that this block or the next still reads
    wire [9:0] block_oldest = (position[6:5] == 2'd3) ? next_base : (zero_region ? 10'd0 : read_sample);
    wire [9:0] oldest = live ? block_oldest : (next_first ? 10'd0 : next_base);
    wire [9:0] fill = written - oldest;
    wire       overrun_now = write_enable & ~broken & ~fill[9] & (fill[8:0] >= BUFFER_LIMIT);

    // Slot grid
    wire       slot_end = grid_running & (position == 7'd127);
    wire       block_continues = live & ~slot_end;
    wire       fault = broken | underrun_now | overrun_now;
    wire       restart_now = (fault | restart_pending | restart) & ~block_continues;
    wire       restart_counter = restart_pending | restart;
    wire       boundary_next = ~grid_running | slot_end;
    wire [9:0] start_ahead = written_next - next_base;
    wire       start_ready = ~start_ahead[9] & (start_ahead >= START_MARGIN);
    wire       start_block = boundary_next & start_ready;
    wire [15:0] sample_count_next = sample_count + {15'd0, hold_valid};

    always @(posedge clk) begin
        if (reset) begin
            grid_running <= 1'b0;
            position <= 7'd0;
            live <= 1'b0;
            first_block <= 1'b0;
            read_sample <= 10'd0;
            block_phase <= 7'd0;
            block_number <= 2'd0;
            next_base <= FIRST_BASE;
            next_first <= 1'b1;
        end else if (restart_now) begin
            grid_running <= 1'b0;
            position <= 7'd0;
            live <= 1'b0;
            first_block <= 1'b0;
            next_base <= FIRST_BASE;
            next_first <= 1'b1;
        end else if (start_block) begin
            block_number <= block_number + 2'd1;
            grid_running <= 1'b1;
            position <= 7'd0;
            live <= 1'b1;
            first_block <= next_first;
            block_phase <= run_base + next_base[6:0];
            read_sample <= next_base;
            next_base <= next_base + HOP;
            next_first <= 1'b0;
        end else if (slot_end) begin
            position <= 7'd0;
            live <= 1'b0;
        end else if (grid_running) begin
            position <= position + 7'd1;
            read_sample <= read_sample + 10'd1;
        end
    end

    // Faults and restarts
    always @(posedge clk) begin
        if (reset) begin
            broken <= 1'b0;
            restart_pending <= 1'b0;
            underrun <= 1'b0;
            overrun <= 1'b0;
        end else begin
            broken <= fault & ~restart_now;
            restart_pending <= (restart_pending | restart) & ~restart_now;
            underrun <= underrun_now;
            overrun <= overrun_now;
        end
    end

    assign restarting = restart_pending | restart;

    // Dropped blocks, by their number modulo 4. A number comes round again only
    // four blocks later, when its old block has left every unit.
    wire       new_fault = underrun_now | overrun_now;
    wire [1:0] block_before = block_number - 2'd1;
    wire [1:0] block_next = block_number + 2'd1;

    wire       block_begins = ~restart_now & start_block;
    integer    number;

    always @(posedge clk) begin
        if (reset) begin
            dropped <= 4'd0;
        end else begin
            for (number = 0; number < 4; number = number + 1) begin
                if (new_fault & ((block_number == number[1:0]) | (block_before == number[1:0])))
                    dropped[number] <= 1'b1;
                else if (block_begins & (block_next == number[1:0]))
                    dropped[number] <= 1'b0;
            end
        end
    end

    // Write side and sample counters
    always @(posedge clk) begin
        if (reset) begin
            odd_next <= 1'b0;
            written <= 10'd0;
            sample_count <= 16'd0;
            run_base <= 7'd0;
            restart_sample <= 16'd0;
        end else if (restart_now) begin
            odd_next <= 1'b0;
            written <= 10'd0;
            if (restart_counter) begin
                sample_count <= 16'd0;
                run_base <= 7'd0;
            end else begin
                sample_count <= sample_count_next;
                run_base <= sample_count_next[6:0];
            end
            if (fault) begin
                restart_sample <= restart_counter ? 16'd0 : sample_count_next;
            end
        end else begin
            sample_count <= sample_count_next;
            if (hold_valid) begin
                odd_next <= ~odd_next;
            end
            written <= written_next;
        end
    end

    always @(posedge clk) begin
        if (hold_valid & ~odd_next) begin
            even_data <= hold_data;
        end
    end

    // Read data stage
    reg stage_live;
    reg stage_first;
    reg stage_zero;
    reg stage_odd;
    reg stage_flush;
    reg [1:0] stage_block;

    always @(posedge clk) begin
        if (reset) begin
            stage_live <= 1'b0;
            stage_first <= 1'b0;
            stage_zero <= 1'b0;
            stage_odd <= 1'b0;
            stage_flush <= 1'b0;
            stage_block <= 2'd0;
        end else begin
            stage_live <= live;
            stage_first <= grid_running & (position == 7'd0);
            stage_zero <= ~read_enable;
            stage_odd <= read_sample[0];
            stage_block <= block_number;
            // first_block holds through the empty slots after a run's first block, so only a live slot flushes
            stage_flush <= grid_running & (position == 7'd0) & first_block & live;
        end
    end

    // Block stream
    always @(posedge clk) begin
        if (reset) begin
            x_data <= 28'd0;
            x_valid <= 1'b0;
            x_first <= 1'b0;
            x_phase <= 7'd0;
            x_block <= 2'd0;
            flush <= 1'b0;
        end else begin
            if (stage_zero) begin
                x_data <= 28'd0;
            end else if (stage_odd) begin
                x_data <= read_data[55:28];
            end else begin
                x_data <= read_data[27:0];
            end
            x_valid <= stage_live;
            x_first <= stage_first;
            flush <= stage_flush;
            x_block <= stage_block;
            if (stage_first & stage_live) begin
                x_phase <= block_phase;
            end
        end
    end

endmodule

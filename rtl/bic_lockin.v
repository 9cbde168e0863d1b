// Lock-in: eight channels, each integrating the derotated value d of its bin
// over 2^L valid blocks in 40-bit I and Q integrators. One derotator and one
// adder pair serve all channels, since each channel sees its bin once a block.
// A run's block 0, the first valid block after a reset or flush, is never
// integrated, because its zero overlap reads the pilots low. A block that the
// framer drops starts the period again, even when part of it was integrated.
module bic_lockin (
    input              clk,
    input              reset,
    input              scan_en,
    input      [31:0]  bin_data,
    input              bin_valid,
    input              bin_first,
    input      [6:0]   bin_position,
    input              bin_dropped,
    input              flush,
    input      [6:0]   block_phase,
    input      [55:0]  channel_bins,
    input      [3:0]   integration,
    input              config_update,
    input              results_clear,
    output reg         period_end,
    output reg [319:0] result_i,
    output reg [319:0] result_q
);

    localparam DEROTATOR_LATENCY = 6;

    // Block settings, taken with the first position of each slot
    reg        block_live;
    reg        run_start;
    reg [6:0]  phase_held;
    reg [55:0] bins_held;
    reg [3:0]  length_held;
    reg        update_waiting;
    reg        dropped_seen;

    wire [6:0]  phase_now = bin_first ? block_phase : phase_held;
    wire [55:0] bins_now = bin_first ? channel_bins : bins_held;
    wire [3:0]  length_now = bin_first ? integration : length_held;
    wire        live_now = bin_first ? (bin_valid & ~run_start) : block_live;
    wire        valid_now = bin_valid & live_now & ~flush;

    always @(posedge clk) begin
        if (reset) begin
            block_live <= 1'b0;
            run_start <= 1'b1;
            update_waiting <= 1'b0;
            dropped_seen <= 1'b0;
        end else begin
            block_live <= live_now & ~flush;
            run_start <= flush | (run_start & ~(bin_first & bin_valid));
            update_waiting <= (update_waiting | config_update) & ~bin_first;
            dropped_seen <= bin_dropped;
        end
    end

    wire settings_clk;

    bic_clock_gate u_settings_gate (
        .clk(clk),
        .enable(bin_first),
        .test_enable(scan_en),
        .gated_clk(settings_clk)
    );

    always @(posedge settings_clk) begin
        phase_held <= block_phase;
        bins_held <= channel_bins;
        length_held <= integration;
    end

    // Channel match
    wire [6:0] bin_index = {bin_position[0], bin_position[1], bin_position[2], bin_position[3], bin_position[4], bin_position[5], bin_position[6]};
    wire [7:0] match_now;

    genvar channel;

    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : compare
            assign match_now[channel] = valid_now & (bins_now[7 * channel +: 7] == bin_index);
        end
    endgenerate

    reg [2:0] lowest_now;
    integer search;

    always @(*) begin
        lowest_now = 3'd0;
        for (search = 7; search >= 0; search = search - 1)
            if (match_now[search])
                lowest_now = search[2:0];
    end

    // Period count, in completed valid blocks
    reg  [14:0] blocks_done;
    wire [14:0] period_last = (15'd1 << length_now) - 15'd1;
    wire        drop_now = bin_dropped & ~dropped_seen;
    wire        restart_now = flush | drop_now | (bin_first & (config_update | update_waiting));
    wire        complete_now = valid_now & (bin_position == 7'd127);
    wire        ends_now = complete_now & (blocks_done >= period_last);

    always @(posedge clk) begin
        if (reset | restart_now)
            blocks_done <= 15'd0;
        else if (ends_now)
            blocks_done <= 15'd0;
        else if (complete_now)
            blocks_done <= blocks_done + 15'd1;
    end

    // Derotation
    wire [33:0] derotated;

    bic_lockin_derotator u_derotator (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .load(|match_now),
        .bin_data(bin_data),
        .bin_index(bin_index),
        .block_phase(phase_now),
        .derotated(derotated)
    );

    // Tags alongside the derotator. Restarts and period ends travel with the
    // bins, so the adds of a finished block are never lost or mixed into the
    // next period.
    reg [7:0] match_delay [0:DEROTATOR_LATENCY - 1];
    reg [2:0] lowest_delay [0:DEROTATOR_LATENCY - 1];
    reg [DEROTATOR_LATENCY-1:0] restart_delay;
    reg [DEROTATOR_LATENCY-1:0] ends_delay;
    integer stage;

    always @(posedge clk) begin
        match_delay[0] <= reset ? 8'd0 : match_now;
        lowest_delay[0] <= lowest_now;
        restart_delay[0] <= reset | restart_now;
        ends_delay[0] <= ~reset & ends_now;
        for (stage = 1; stage < DEROTATOR_LATENCY; stage = stage + 1) begin
            match_delay[stage] <= reset ? 8'd0 : match_delay[stage - 1];
            lowest_delay[stage] <= lowest_delay[stage - 1];
            restart_delay[stage] <= reset | restart_delay[stage - 1];
            ends_delay[stage] <= ~reset & ends_delay[stage - 1];
        end
    end

    wire [7:0] add_match = match_delay[DEROTATOR_LATENCY - 1];
    wire       add_restart = restart_delay[DEROTATOR_LATENCY - 1];
    wire       add_ends = ends_delay[DEROTATOR_LATENCY - 1];

    // Integrators. A channel is stale from a period start until its first add,
    // and reads as zero then, so the integrators themselves need no clearing.
    reg         snapshot;
    reg  [7:0]  stale;
    wire        period_start = snapshot | add_restart;
    wire [319:0] integrals_i;
    wire [319:0] integrals_q;

    // The selected integrals are read a cycle ahead, already zeroed where the
    // channel starts a period. Two bins in a row never share a channel, so the
    // integral read was not written in between. Channels on one bin always hold
    // equal integrals, so both are written from the lower channel's sum.
    wire [2:0]  next_lowest = lowest_delay[DEROTATOR_LATENCY - 2];
    wire        next_start = add_ends | restart_delay[DEROTATOR_LATENCY - 2];
    wire [7:0]  next_stale = ~add_match & (stale | {8{period_start}});
    wire        next_zero = next_start | next_stale[next_lowest];
    reg  [39:0] base_i;
    reg  [39:0] base_q;

    always @(posedge clk) begin
        base_i <= next_zero ? 40'd0 : integrals_i[40 * next_lowest +: 40];
        base_q <= next_zero ? 40'd0 : integrals_q[40 * next_lowest +: 40];
    end

    // Prefix adders, since ABC folded these 40-bit adds into ripple chains
    wire [39:0] sum_i;
    wire [39:0] sum_q;
    wire        unused_sum_i_out;
    wire        unused_sum_q_out;

    bic_prefix_add #(.WIDTH(40)) u_add_i (
        .a         (base_i),
        .b         ({{23{derotated[33]}}, derotated[33:17]}),
        .carry_in  (1'b0),
        .sum       (sum_i),
        .carry_out (unused_sum_i_out)
    );

    bic_prefix_add #(.WIDTH(40)) u_add_q (
        .a         (base_q),
        .b         ({{23{derotated[16]}}, derotated[16:0]}),
        .carry_in  (1'b0),
        .sum       (sum_q),
        .carry_out (unused_sum_q_out)
    );

    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : integrator
            reg [39:0] integral_i;
            reg [39:0] integral_q;
            wire       integral_clk;

            bic_clock_gate u_gate (
                .clk(clk),
                .enable(add_match[channel]),
                .test_enable(scan_en),
                .gated_clk(integral_clk)
            );

            always @(posedge integral_clk) begin
                integral_i <= sum_i;
                integral_q <= sum_q;
            end

            assign integrals_i[40 * channel +: 40] = integral_i;
            assign integrals_q[40 * channel +: 40] = integral_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            stale <= 8'hff;
        else
            stale <= next_stale;
        snapshot <= ~reset & add_ends;
        period_end <= ~reset & snapshot;
    end

    // Snapshot of the period that just ended. A core reset leaves it alone while it
    // is on its way to the register side, which clears it afterwards.
    wire snapshot_clk;

    bic_clock_gate u_snapshot_gate (
        .clk(clk),
        .enable(results_clear | snapshot),
        .test_enable(scan_en),
        .gated_clk(snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (results_clear) begin
            result_i <= 320'd0;
            result_q <= 320'd0;
        end else begin
            result_i <= integrals_i;
            result_q <= integrals_q;
        end
    end

endmodule

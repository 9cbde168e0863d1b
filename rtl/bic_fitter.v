// Fitter: turns the eight lock-in integrals into the 128 coefficients of the
// idle bank, with one two-lane multiplier for every step. Per channel, a
// vectoring CORDIC and a divider give the gain and phase corrections. Per bin,
// these are interpolated, scaled by 1/K and rotated back to U, while the next
// bin is already being interpolated. Then each bin's windowed C is summed from
// all 128 words and written back beside U.
module bic_fitter (
    input             clk,
    input             reset,
    input             scan_en,
    input             start,
    input      [319:0] result_i,
    input      [319:0] result_q,
    input      [3:0]  integration,
    input      [15:0] pilot_level,
    input      [55:0] channel_bins,
    output reg        busy,
    output reg        fit_start,
    output     [6:0]  fit_address,
    output            fit_write,
    output     [63:0] fit_wdata,
    output            fit_read,
    input      [63:0] fit_rdata,
    output reg        fit_done
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] CHANNELS = 2'd1;
    localparam [1:0] SPREAD = 2'd2;
    localparam [1:0] WINDOW = 2'd3;

    // Steps within a channel, a bin of the spread pass and a bin of the window pass
    localparam [7:0] CHANNEL_LAST = 8'd52;
    localparam [7:0] SPREAD_LAST = 8'd34;
    localparam [7:0] WINDOW_READS = 8'd128;
    localparam [7:0] WINDOW_LAST = 8'd133;

    localparam [15:0] INVERSE_K = 16'd19898;

    reg [1:0] phase;
    reg [7:0] step;
    reg [7:0] count;

    wire accept = start & ~busy;

    // Inputs taken at start
    wire capture_clk;

    bic_clock_gate u_capture_gate (
        .clk(clk),
        .enable(accept),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    reg [319:0] integral_i;
    reg [319:0] integral_q;
    reg [3:0]   length;
    reg [15:0]  level;
    reg [55:0]  pilot_bins;

    always @(posedge capture_clk) begin
        integral_i <= result_i;
        integral_q <= result_q;
        length <= integration;
        level <= pilot_level;
        pilot_bins <= channel_bins;
    end

    // Data path clock. Its registers change only while a fit runs, on the edge
    // that accepts a start, in reset, and for a few cycles after the fit or the
    // reset ends, while the window pass's tags and the multiplier's feedback from
    // product_0 to a_1 settle (six cycles at most); the tail covers eight.
    reg  [3:0] tail;
    wire       datapath_active = busy | accept | reset;
    wire       datapath_clk;

    always @(posedge clk) begin
        if (datapath_active)
            tail <= 4'd8;
        else if (tail != 4'd0)
            tail <= tail - 4'd1;
    end

    bic_clock_gate u_datapath_gate (
        .clk(clk),
        .enable(datapath_active | (tail != 4'd0)),
        .test_enable(scan_en),
        .gated_clk(datapath_clk)
    );

    // Sequencer
    wire in_channels = (phase == CHANNELS);
    wire in_spread = (phase == SPREAD);
    wire in_window = (phase == WINDOW);
    wire [2:0] channel = count[2:0];

    always @(posedge clk) begin
        fit_start <= ~reset & accept;
        fit_done <= 1'b0;
        if (reset) begin
            phase <= IDLE;
            busy <= 1'b0;
            step <= 8'd0;
            count <= 8'd0;
        end else if (accept) begin
            phase <= CHANNELS;
            busy <= 1'b1;
            step <= 8'd0;
            count <= 8'd0;
        end else if (in_channels) begin
            step <= step + 8'd1;
            if (step == CHANNEL_LAST) begin
                step <= 8'd0;
                count <= count + 8'd1;
                if (channel == 3'd7) begin
                    phase <= SPREAD;
                    count <= 8'd0;
                end
            end
        end else if (in_spread) begin
            step <= step + 8'd1;
            if (step == SPREAD_LAST) begin
                step <= 8'd0;
                count <= count + 8'd1;
                if (count == 8'd128) begin
                    phase <= WINDOW;
                    count <= 8'd0;
                end
            end
        end else if (in_window) begin
            step <= step + 8'd1;
            if (step == WINDOW_LAST) begin
                step <= 8'd0;
                count <= count + 8'd1;
                if (count == 8'd127) begin
                    phase <= IDLE;
                    busy <= 1'b0;
                    fit_done <= 1'b1;
                end
            end
        end
    end

    // Step 1: integral scaled by 2^-L and saturated to 18 bits, I then Q
    reg [39:0] selected;

    always @(posedge datapath_clk) begin
        selected <= (step == 8'd0) ? integral_i[40 * channel +: 40] : integral_q[40 * channel +: 40];
    end

    wire signed [39:0] scaled = $signed(selected) >>> length;
    wire scaled_high = ~scaled[39] & (scaled[38:17] != 22'd0);
    wire scaled_low = scaled[39] & (scaled[38:17] != {22{1'b1}});
    wire [17:0] mean = scaled_high ? 18'h1ffff : (scaled_low ? 18'h20000 : scaled[17:0]);

    reg [17:0] mean_real;

    always @(posedge datapath_clk) begin
        if (in_channels && step == 8'd1)
            mean_real <= mean;
    end

    // Steps 2 and 5: the CORDIC, vectoring per channel on 16 m, with four fraction
    // bits, and rotating per bin
    reg  [14:0] hand_gain;
    reg  [15:0] hand_phase;
    wire signed [23:0] cordic_x;
    wire signed [23:0] cordic_y;
    wire signed [16:0] cordic_z;
    wire        vector_start = in_channels & (step == 8'd2);
    wire        rotate_start = in_spread & (step == 8'd0);

    bic_cordic u_cordic (
        .clk(datapath_clk),
        .reset(reset),
        .start(vector_start | rotate_start),
        .rotate(in_spread),
        .x_start(in_spread ? {9'd0, hand_gain} : {{2{mean_real[17]}}, mean_real, 4'd0}),
        .y_start(in_spread ? 24'd0 : {{2{mean[17]}}, mean, 4'd0}),
        .z_start(in_spread ? {hand_phase[15], hand_phase} : 17'd0),
        .x(cordic_x),
        .y(cordic_y),
        .z(cordic_z)
    );

    // Step 3: gain and phase correction per channel, with r = (x + 8) >> 4
    wire [14:0] divided;
    wire [19:0] magnitude;
    wire [3:0]  magnitude_fraction_unused;

    assign {magnitude, magnitude_fraction_unused} = cordic_x + 24'sd8;

    bic_divider u_divider (
        .clk(datapath_clk),
        .start(in_channels && step == 8'd36),
        .pilot_level(level),
        .magnitude(magnitude),
        .gain(divided)
    );

    reg [14:0] gain [0:7];
    reg [15:0] correction [0:7];

    // Only the vectoring angle is read, modulo 2^16
    wire angle_sign_unused = cordic_z[16];

    always @(posedge datapath_clk) begin
        if (in_channels && step == 8'd36)
            correction[channel] <= -cordic_z[15:0];
        if (in_channels && step == CHANNEL_LAST)
            gain[channel] <= divided;
    end

    // Step 4: segment of the bin among the channels' signed bins
    wire [6:0] bin = count[6:0];
    wire [7:0] above;
    wire       below_first;

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : order
            assign above[index] = ($signed(bin) >= $signed(pilot_bins[7 * index +: 7]));
        end
    endgenerate

    assign below_first = ~above[0] | (bin == pilot_bins[6:0]);

    // Comparisons are registered first, then the span is formed from them
    reg [7:0] above_held;
    reg       below_held;

    always @(posedge datapath_clk) begin
        above_held <= above;
        below_held <= below_first;
    end

    wire [6:0] bracketed = above_held[6:0] & ~above_held[7:1];
    reg  [2:0] segment;
    integer search;

    always @(*) begin
        segment = 3'd7;
        for (search = 6; search >= 0; search = search - 1)
            if (bracketed[search])
                segment = search[2:0];
    end

    wire       interpolate = ~below_held & (|bracketed);
    wire [2:0] low_channel = below_held ? 3'd0 : segment;
    wire [2:0] high_channel = low_channel + 3'd1;
    wire [6:0] low_bin = pilot_bins[7 * low_channel +: 7];
    wire [6:0] high_bin = pilot_bins[7 * high_channel +: 7];

    reg [2:0] span_channel;
    reg [6:0] span_offset;
    reg [6:0] span_width;

    always @(posedge datapath_clk) begin
        if (in_spread && step == 8'd1) begin
            span_channel <= low_channel;
            span_offset <= interpolate ? bin - low_bin : 7'd0;
            span_width <= high_bin - low_bin;
        end
    end

    // The table's output is registered so that synthesis cannot fold the width
    // register into the table and put the whole segment search in one cycle
    wire [15:0] reciprocal_value;
    reg  [15:0] reciprocal;

    bic_rom_reciprocal u_reciprocal (
        .address(span_width),
        .value(reciprocal_value)
    );

    always @(posedge datapath_clk) begin
        reciprocal <= reciprocal_value;
    end

    // The shared multiplier and what each step gives it
    wire [32:0] product_0;
    wire [32:0] product_1;
    wire [15:0] window_value;

    wire [2:0]  next_channel = span_channel + 3'd1;
    wire [16:0] fraction = product_0[16:0];
    reg  [15:0] gain_step;
    reg  [15:0] phase_step;

    always @(posedge datapath_clk) begin
        gain_step <= {1'b0, gain[next_channel]} - {1'b0, gain[span_channel]};
        phase_step <= correction[next_channel] - correction[span_channel];
    end

    reg [15:0] gain_interpolated;
    reg [16:0] a_0;
    reg [15:0] b_0;
    reg [16:0] a_1;
    reg [15:0] b_1;
    reg        window_issue;

    always @(*) begin
        a_0 = {1'b0, reciprocal};
        b_0 = {9'd0, span_offset};
        a_1 = fraction;
        b_1 = phase_step;
        if (window_issue) begin
            a_0 = {fit_rdata[63], fit_rdata[63:48]};
            b_0 = window_value;
            a_1 = {fit_rdata[47], fit_rdata[47:32]};
            b_1 = window_value;
        end else if (step == 8'd6) begin
            a_0 = fraction;
            b_0 = gain_step;
        end else if (step == 8'd11) begin
            a_0 = {1'b0, gain_interpolated};
            b_0 = INVERSE_K;
        end
    end

    bic_fitter_multiplier u_multiplier (
        .clk(datapath_clk),
        .a_0(a_0),
        .b_0(b_0),
        .a_1(a_1),
        .b_1(b_1),
        .product_0(product_0),
        .product_1(product_1)
    );

    // Interpolated gain and phase, scaled by 1/K, handed to the CORDIC. The gain
    // stays within 0 to 32767 and the phase wraps, so 16 bits of each change do.
    wire [15:0] gain_rounded;
    wire [15:0] phase_rounded;
    wire [14:0] scale_rounded;
    wire [16:0] gain_dropped_unused;
    wire [16:0] phase_dropped_unused;
    wire [17:0] scale_dropped_unused;

    assign {gain_dropped_unused[16], gain_rounded, gain_dropped_unused[15:0]} = product_0 + 33'd32768;
    assign {phase_dropped_unused[16], phase_rounded, phase_dropped_unused[15:0]} = product_1 + 33'd32768;
    assign {scale_dropped_unused[17:15], scale_rounded, scale_dropped_unused[14:0]} = product_0 + 33'd16384;

    reg [15:0] gain_change;
    reg [15:0] phase_change;
    reg [15:0] phase_interpolated;

    always @(posedge datapath_clk) begin
        if (in_spread && step == 8'd9) begin
            gain_change <= gain_rounded;
            phase_change <= phase_rounded;
        end
        if (in_spread && step == 8'd10) begin
            gain_interpolated <= {1'b0, gain[span_channel]} + gain_change;
            phase_interpolated <= correction[span_channel] + phase_change;
        end
        if (in_spread && step == 8'd14) begin
            hand_gain <= scale_rounded;
            hand_phase <= phase_interpolated;
        end
    end

    // U from the rotated vector
    wire [15:0] u_real = (cordic_x > 24'sd32767) ? 16'h7fff : ((cordic_x < -24'sd32768) ? 16'h8000 : cordic_x[15:0]);
    wire [15:0] u_imag = (cordic_y > 24'sd32767) ? 16'h7fff : ((cordic_y < -24'sd32768) ? 16'h8000 : cordic_y[15:0]);
    wire [6:0]  previous_bin = bin - 7'd1;
    wire        spread_write = in_spread & (step == SPREAD_LAST) & (count != 8'd0);

    // Step 6: window pass. Word a holds bin bitrev(a), which meets the window at
    // j = (k - bitrev(a)) mod 128, folded to 0 to 64.
    wire [6:0] read_address = step[6:0];
    wire [6:0] read_bin = {read_address[0], read_address[1], read_address[2], read_address[3], read_address[4], read_address[5], read_address[6]};
    wire [6:0] distance = bin - read_bin;
    wire [6:0] folded = distance[6] ? 7'd0 - distance : distance;
    wire       window_read = in_window & (step < WINDOW_READS);

    reg [6:0] window_index;
    reg       window_diagonal;
    reg       window_first;
    reg       window_last;

    always @(posedge datapath_clk) begin
        window_issue <= ~reset & window_read;
        window_index <= folded;
        window_diagonal <= (read_bin == bin);
        window_first <= (step == 8'd0);
        window_last <= (step == WINDOW_READS - 8'd1);
    end

    bic_rom_window u_window (
        .address(window_index),
        .value(window_value)
    );

    reg [31:0] diagonal;

    // The bank's coefficient half is only ever written here
    wire [31:0] coefficient_unused = fit_rdata[31:0];

    always @(posedge datapath_clk) begin
        if (window_issue && window_diagonal)
            diagonal <= fit_rdata[63:32];
    end

    // Products reach the accumulators three cycles after issue
    reg [2:0] sum_valid;
    reg [2:0] sum_first;
    reg [2:0] sum_last;

    always @(posedge datapath_clk) begin
        sum_valid <= reset ? 3'd0 : {sum_valid[1:0], window_issue};
        sum_first <= {sum_first[1:0], window_first};
        sum_last <= {sum_last[1:0], window_last};
    end

    reg  [35:0] sum_real;
    reg  [35:0] sum_imag;
    reg         sum_done;
    reg  [15:0] window_real;
    reg  [15:0] window_imag;

    // Each sum starts from the rounding half of C, 2^16
    wire [35:0] next_real = (sum_first[2] ? 36'd65536 : sum_real) + {{3{product_0[32]}}, product_0};
    wire [35:0] next_imag = (sum_first[2] ? 36'd65536 : sum_imag) + {{3{product_1[32]}}, product_1};

    always @(posedge datapath_clk) begin
        if (sum_valid[2]) begin
            sum_real <= next_real;
            sum_imag <= next_imag;
        end
        sum_done <= ~reset & sum_valid[2] & sum_last[2];
    end

    // C = sat16((sum + 2^16) >> 17)
    wire [18:0] real_rounded;
    wire [18:0] imag_rounded;
    wire [16:0] real_dropped_unused;
    wire [16:0] imag_dropped_unused;

    assign {real_rounded, real_dropped_unused} = sum_real;
    assign {imag_rounded, imag_dropped_unused} = sum_imag;

    wire real_fits = (real_rounded[18:15] == {4{real_rounded[15]}});
    wire imag_fits = (imag_rounded[18:15] == {4{imag_rounded[15]}});

    always @(posedge datapath_clk) begin
        if (sum_done) begin
            window_real <= real_fits ? real_rounded[15:0] : {real_rounded[18], {15{~real_rounded[18]}}};
            window_imag <= imag_fits ? imag_rounded[15:0] : {imag_rounded[18], {15{~imag_rounded[18]}}};
        end
    end

    // Step 7: bank port
    wire window_write = in_window & (step == WINDOW_LAST);
    wire [6:0] written_bin = in_window ? bin : previous_bin;

    assign fit_read = window_read;
    assign fit_write = spread_write | window_write;
    assign fit_address = window_read ? read_address : {written_bin[0], written_bin[1], written_bin[2], written_bin[3], written_bin[4], written_bin[5], written_bin[6]};
    assign fit_wdata = in_window ? {diagonal, window_real, window_imag} : {u_real, u_imag, 32'd0};

endmodule

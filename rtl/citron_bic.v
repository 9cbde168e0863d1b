// Citron-BIC band equalizer: framer, FFT, bin multiply, inverse FFT and output
// on the core clock, with the lock-in, fitter and coefficient store beside the
// multiply, and the register block on reg_clk. The core clock comes from the
// glitch-free mux of clk_a and clk_b, and every reset passes a synchronizer.
module citron_bic (
    input  [27:0] in_data,
    input         in_valid,
    output [31:0] out_data,
    output        out_valid,
    input         reg_req,
    input         reg_we,
    input  [9:0]  reg_addr,
    input  [31:0] reg_wdata,
    output        reg_ack,
    output [31:0] reg_rdata,
    input         clk_a,
    input         clk_b,
    input         reg_clk,
    input         scan_clk,
    input         rst_core_n,
    input         rst_reg_n,
    input         scan_en,
    input         scan_mode,
    input  [15:0] scan_in,
    output [15:0] scan_out
);

    // Chains are stitched by the flow
    assign scan_out = 16'd0;

    // Clocks
    wire core_clk;
    wire reg_clock;
    wire a_running;
    wire b_running;
    wire mux_select;
    wire power_on_reset = ~rst_core_n & ~rst_reg_n;

    bic_clock_mux u_clock_mux (
        .clk_a(clk_a),
        .clk_b(clk_b),
        .scan_clk(scan_clk),
        .reg_clk(reg_clk),
        .scan_mode(scan_mode),
        .power_on_reset(power_on_reset),
        .select(mux_select),
        .core_clk(core_clk),
        .reg_clock(reg_clock),
        .a_running(a_running),
        .b_running(b_running)
    );

    // Resets; the core reset is held until the selected source runs
    wire reg_reset;
    wire power_reset;
    wire core_reset;
    wire clock_settled;

    bic_reset_sync u_reset_reg (
        .clk(reg_clock),
        .reset_in(~rst_reg_n),
        .release_enable(1'b1),
        .scan_mode(scan_mode),
        .reset_out(reg_reset)
    );

    bic_reset_sync u_reset_power (
        .clk(reg_clock),
        .reset_in(power_on_reset),
        .release_enable(1'b1),
        .scan_mode(scan_mode),
        .reset_out(power_reset)
    );

    bic_reset_sync u_reset_core (
        .clk(core_clk),
        .reset_in(~rst_core_n),
        .release_enable(clock_settled),
        .scan_mode(scan_mode),
        .reset_out(core_reset)
    );

    // Both resets together, in the core domain
    wire core_power_reset;

    bic_reset_sync u_reset_power_core (
        .clk(core_clk),
        .reset_in(power_on_reset),
        .release_enable(1'b1),
        .scan_mode(scan_mode),
        .reset_out(core_power_reset)
    );

    // Framer
    wire        accept;
    wire        framer_restart;
    wire        framer_restarting;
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

    bic_framer u_framer (
        .clk(core_clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .in_data(in_data),
        .in_valid(in_valid),
        .accept(accept),
        .restart(framer_restart),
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
        .restarting(framer_restarting)
    );

    // FFT
    wire [31:0] bin_data;
    wire        bin_valid;
    wire        bin_dropped;
    wire [1:0]  bin_block;
    wire        bin_first;
    wire [6:0]  bin_position;

    bic_fft u_fft (
        .clk(core_clk),
        .reset(core_reset),
        .x_data(x_data),
        .x_valid(x_valid),
        .x_first(x_first),
        .x_block(x_block),
        .dropped(dropped),
        .flush(flush),
        .bin_data(bin_data),
        .bin_valid(bin_valid),
        .bin_dropped(bin_dropped),
        .bin_block(bin_block),
        .bin_first(bin_first),
        .bin_position(bin_position)
    );

    // Block phases wait here from x_first to bin_first, at most two blocks
    reg  [6:0] phase_head;
    reg  [6:0] phase_tail;
    reg  [1:0] phase_count;
    wire       phase_push = x_first & x_valid;
    wire       phase_pop = bin_first & (bin_valid | bin_dropped) & (phase_count != 2'd0);

    always @(posedge core_clk) begin
        if (core_reset | flush) begin
            phase_count <= {1'b0, phase_push};
        end else begin
            phase_count <= phase_count + {1'b0, phase_push} - {1'b0, phase_pop};
        end
    end

    always @(posedge core_clk) begin
        if (flush | (phase_pop & (phase_count == 2'd1)) | (phase_count == 2'd0)) begin
            phase_head <= x_phase;
        end else if (phase_pop) begin
            phase_head <= phase_tail;
        end
        if (phase_push) begin
            phase_tail <= x_phase;
        end
    end

    // Bin multiply and coefficient store
    wire [6:0]  coef_address;
    wire [31:0] coef_data;
    wire        coef_unity;
    wire [31:0] product_data;
    wire        product_valid;
    wire        product_first;

    bic_binmul u_binmul (
        .clk(core_clk),
        .reset(core_reset),
        .bin_data(bin_data),
        .bin_valid(bin_valid),
        .bin_first(bin_first),
        .bin_position(bin_position),
        .flush(flush),
        .coef_address(coef_address),
        .coef_data(coef_data),
        .coef_unity(coef_unity),
        .product_data(product_data),
        .product_valid(product_valid),
        .product_first(product_first)
    );

    wire [6:0]  fit_address;
    wire        fit_write;
    wire [63:0] fit_wdata;
    wire        fit_read;
    wire [63:0] fit_rdata;
    wire        fit_start;
    wire        fit_done;
    wire        host_write;
    wire [6:0]  host_index;
    wire [31:0] host_data;
    wire        host_swap;
    wire        bank0_valid;
    wire        bank1_valid;
    wire        active_bank;

    bic_coef_store u_coef (
        .clk(core_clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .coef_address(coef_address),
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

    // Lock-in and fitter
    wire         fit_enable;
    wire [3:0]   integration;
    wire [15:0]  pilot_level;
    wire [55:0]  channel_bins;
    wire         config_update;
    wire         results_clear;
    wire         period_end;
    wire [319:0] result_i;
    wire [319:0] result_q;
    wire         fit_busy;

    bic_lockin u_lockin (
        .clk(core_clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .bin_data(bin_data),
        .bin_valid(bin_valid),
        .bin_first(bin_first),
        .bin_position(bin_position),
        .bin_dropped(bin_dropped),
        .flush(flush),
        .block_phase(phase_head),
        .channel_bins(channel_bins),
        .integration(integration),
        .config_update(config_update),
        .results_clear(results_clear),
        .period_end(period_end),
        .result_i(result_i),
        .result_q(result_q)
    );

    wire start_fit = period_end & fit_enable & ~fit_busy;

    bic_fitter u_fitter (
        .clk(core_clk),
        .reset(core_reset),
        .start(start_fit),
        .result_i(result_i),
        .result_q(result_q),
        .integration(integration),
        .pilot_level(pilot_level),
        .channel_bins(channel_bins),
        .scan_en(scan_en),
        .busy(fit_busy),
        .fit_start(fit_start),
        .fit_address(fit_address),
        .fit_write(fit_write),
        .fit_wdata(fit_wdata),
        .fit_read(fit_read),
        .fit_rdata(fit_rdata),
        .fit_done(fit_done)
    );

    // Block numbers alongside the bin multiply
    localparam BINMUL_LATENCY = 5;

    reg [1:0] block_delay [0:BINMUL_LATENCY - 1];
    integer   delay_stage;

    always @(posedge core_clk) begin
        block_delay[0] <= bin_block;
        for (delay_stage = 1; delay_stage < BINMUL_LATENCY; delay_stage = delay_stage + 1)
            block_delay[delay_stage] <= block_delay[delay_stage - 1];
    end

    // Inverse FFT and output
    wire [31:0] sample_data;
    wire        sample_valid;
    wire        sample_first;

    bic_ifft u_ifft (
        .clk(core_clk),
        .reset(core_reset),
        .product_data(product_data),
        .product_valid(product_valid),
        .product_first(product_first),
        .product_block(block_delay[BINMUL_LATENCY - 1]),
        .dropped(dropped),
        .flush(flush),
        .sample_data(sample_data),
        .sample_valid(sample_valid),
        .sample_first(sample_first)
    );

    bic_output u_output (
        .clk(core_clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .sample_data(sample_data),
        .sample_valid(sample_valid),
        .sample_first(sample_first),
        .flush(flush),
        .out_data(out_data),
        .out_valid(out_valid)
    );

    // Registers and every crossing to reg_clk; the configuration is applied in the cycle before a bin block starts
    bic_regs u_regs (
        .reg_clock(reg_clock),
        .reg_reset(reg_reset),
        .power_reset(power_reset),
        .scan_en(scan_en),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .mux_select(mux_select),
        .a_running(a_running),
        .b_running(b_running),
        .core_clk(core_clk),
        .core_reset(core_reset),
        .core_power_reset(core_power_reset),
        .clock_settled(clock_settled),
        .accept(accept),
        .framer_restart(framer_restart),
        .framer_restarting(framer_restarting),
        .underrun(underrun),
        .overrun(overrun),
        .fit_busy(fit_busy),
        .bank0_valid(bank0_valid),
        .bank1_valid(bank1_valid),
        .active_bank(active_bank),
        .block_boundary(bin_position == 7'd127),
        .fit_enable(fit_enable),
        .integration(integration),
        .pilot_level(pilot_level),
        .channel_bins(channel_bins),
        .config_update(config_update),
        .results_clear(results_clear),
        .host_swap(host_swap),
        .host_write(host_write),
        .host_index(host_index),
        .host_data(host_data),
        .period_end(period_end),
        .result_i(result_i),
        .result_q(result_q),
        .restart_sample(restart_sample)
    );

endmodule

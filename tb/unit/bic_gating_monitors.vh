    // Monitors of the gating bench: one a gate, with the enable written from the gating plan
    reg checking = 1'b0;

    // Delays of the derotator's load and of the fitter's activity, taken before each edge
    wire       derotator_load = u_lockin.u_derotator.load;
    wire       lockin_reset = u_lockin.reset;
    reg  [6:1] load_history = 6'd0;
    wire       fitter_active = u_fitter.busy | u_fitter.accept | u_fitter.reset;
    reg  [8:1] active_history = 8'd0;

    always @(posedge clk) begin
        load_history <= {load_history[5:1], derotator_load};
        active_history <= {active_history[7:1], fitter_active};
    end

    wire fitter_enable = fitter_active | (|active_history);
    wire bank0_enable = (u_coef.read_bank == 1'b0) | u_coef.fit_write | u_coef.fit_read | u_coef.host_write;
    wire bank1_enable = (u_coef.read_bank == 1'b1) | u_coef.fit_write | u_coef.fit_read | u_coef.host_write;

    // Bench faults, each of which must make the bench fail
    reg settings_extra_flop = 1'b0;

    initial begin
        if ($test$plusargs("fault_snapshot_open"))
            force u_lockin.u_snapshot_gate.u_icg.ENA = 1'b1;
        if ($test$plusargs("fault_integrator_closed"))
            force u_lockin.integrator[2].u_gate.u_icg.ENA = 1'b0;
        if ($test$plusargs("fault_bank_open"))
            force u_coef.u_bank1.u_gate.u_icg.ENA = 1'b1;
        if ($test$plusargs("fault_ungated_flop"))
            settings_extra_flop = 1'b1;
    end

    // The fault puts a flop on the free clock into the settings group
    wire [14:0] settings_extra = settings_extra_flop ? u_lockin.blocks_done : 15'd0;

    // Coefficient banks and input buffer, watched at the macro's clock pin
    bic_gate_monitor #(.WIDTH(64), .NAME("u_coef.u_bank0.u_gate")) m_bank0 (
        .clk(clk), .gated_clk(u_coef.u_bank0.u_macro.clk), .active(checking),
        .allowed(bank0_enable), .required(bank0_enable), .group(u_coef.u_bank0.u_macro.rd_out));

    bic_gate_monitor #(.WIDTH(64), .NAME("u_coef.u_bank1.u_gate")) m_bank1 (
        .clk(clk), .gated_clk(u_coef.u_bank1.u_macro.clk), .active(checking),
        .allowed(bank1_enable), .required(bank1_enable), .group(u_coef.u_bank1.u_macro.rd_out));

    bic_gate_monitor #(.WIDTH(1), .NAME("u_framer.u_buffer.u_write_gate")) m_buffer_write (
        .clk(clk), .gated_clk(u_framer.u_buffer.u_macro.wclk), .active(checking),
        .allowed(u_framer.hold_valid & u_framer.odd_next), .required(u_framer.hold_valid & u_framer.odd_next),
        .group(1'b0));

    bic_gate_monitor #(.WIDTH(64), .NAME("u_framer.u_buffer.u_read_gate")) m_buffer_read (
        .clk(clk), .gated_clk(u_framer.u_buffer.u_macro.rclk), .active(checking),
        .allowed(u_framer.live & ~u_framer.zero_region), .required(u_framer.live & ~u_framer.zero_region),
        .group(u_framer.u_buffer.u_macro.rdata_out));

    // Lock-in
    genvar channel;

    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : integrator
            bic_gate_monitor #(.WIDTH(80), .NAME("u_lockin.integrator[N].u_gate")) m_integrator (
                .clk(clk), .gated_clk(u_lockin.integrator[channel].u_gate.u_icg.GCLK), .active(checking),
                .allowed(u_lockin.add_match[channel]), .required(u_lockin.add_match[channel]),
                .group({u_lockin.integrator[channel].integral_i, u_lockin.integrator[channel].integral_q}));
        end
    endgenerate

    bic_gate_monitor #(.WIDTH(640), .NAME("u_lockin.u_snapshot_gate")) m_snapshot (
        .clk(clk), .gated_clk(u_lockin.u_snapshot_gate.u_icg.GCLK), .active(checking),
        .allowed(u_lockin.results_clear | u_lockin.snapshot), .required(u_lockin.results_clear | u_lockin.snapshot),
        .group({u_lockin.result_i, u_lockin.result_q}));

    bic_gate_monitor #(.WIDTH(82), .NAME("u_lockin.u_settings_gate")) m_settings (
        .clk(clk), .gated_clk(u_lockin.u_settings_gate.u_icg.GCLK), .active(checking),
        .allowed(u_lockin.bin_first), .required(u_lockin.bin_first),
        .group({u_lockin.phase_held, u_lockin.bins_held, u_lockin.length_held, settings_extra}));

    bic_gate_monitor #(.WIDTH(46), .NAME("u_lockin.u_derotator.u_input_gate")) m_input (
        .clk(clk), .gated_clk(u_lockin.u_derotator.u_input_gate.u_icg.GCLK), .active(checking),
        .allowed(derotator_load), .required(derotator_load),
        .group({u_lockin.u_derotator.data_1, u_lockin.u_derotator.index_1, u_lockin.u_derotator.phase_1}));

    bic_gate_monitor #(.WIDTH(39), .NAME("u_lockin.u_derotator.u_stage_2_gate")) m_stage_2 (
        .clk(clk), .gated_clk(u_lockin.u_derotator.u_stage_2_gate.u_icg.GCLK), .active(checking),
        .allowed(load_history[1] | lockin_reset), .required(load_history[1] | lockin_reset),
        .group({u_lockin.u_derotator.data_2, u_lockin.u_derotator.rotation_2}));

    bic_gate_monitor #(.WIDTH(80), .NAME("u_lockin.u_derotator.u_stage_3_gate")) m_stage_3 (
        .clk(clk), .gated_clk(u_lockin.u_derotator.u_stage_3_gate.u_icg.GCLK), .active(checking),
        .allowed(load_history[2] | lockin_reset), .required(load_history[2] | lockin_reset),
        .group({u_lockin.u_derotator.data_3, u_lockin.u_derotator.w_real, u_lockin.u_derotator.w_imag,
                u_lockin.u_derotator.w_imag_negated}));

    bic_gate_monitor #(.WIDTH(310), .NAME("u_lockin.u_derotator.u_stage_4_gate")) m_stage_4 (
        .clk(clk), .gated_clk(u_lockin.u_derotator.u_stage_4_gate.u_icg.GCLK), .active(checking),
        .allowed(load_history[3] | lockin_reset), .required(load_history[3] | lockin_reset),
        .group({u_lockin.u_derotator.component[0].middle[0], u_lockin.u_derotator.component[0].middle[1],
                u_lockin.u_derotator.component[0].middle[2], u_lockin.u_derotator.component[0].middle[3],
                u_lockin.u_derotator.component[0].middle[4], u_lockin.u_derotator.component[1].middle[0],
                u_lockin.u_derotator.component[1].middle[1], u_lockin.u_derotator.component[1].middle[2],
                u_lockin.u_derotator.component[1].middle[3], u_lockin.u_derotator.component[1].middle[4]}));

    bic_gate_monitor #(.WIDTH(70), .NAME("u_lockin.u_derotator.u_stage_5_gate")) m_stage_5 (
        .clk(clk), .gated_clk(u_lockin.u_derotator.u_stage_5_gate.u_icg.GCLK), .active(checking),
        .allowed(load_history[4] | lockin_reset), .required(load_history[4] | lockin_reset),
        .group({u_lockin.u_derotator.component[0].sum_high, u_lockin.u_derotator.component[0].carry_high,
                u_lockin.u_derotator.component[0].carry_low, u_lockin.u_derotator.component[1].sum_high,
                u_lockin.u_derotator.component[1].carry_high, u_lockin.u_derotator.component[1].carry_low}));

    bic_gate_monitor #(.WIDTH(34), .NAME("u_lockin.u_derotator.u_stage_6_gate")) m_stage_6 (
        .clk(clk), .gated_clk(u_lockin.u_derotator.u_stage_6_gate.u_icg.GCLK), .active(checking),
        .allowed(load_history[5] | lockin_reset), .required(load_history[5] | lockin_reset),
        .group({u_lockin.u_derotator.component[0].result, u_lockin.u_derotator.component[1].result}));

    // Fitter data path, with the flops of its CORDIC, divider and multiplier
    bic_gate_monitor #(.WIDTH(1044), .NAME("u_fitter.u_datapath_gate")) m_fitter (
        .clk(clk), .gated_clk(u_fitter.u_datapath_gate.u_icg.GCLK), .active(checking),
        .allowed(fitter_enable), .required(fitter_enable),
        .group({u_fitter.selected, u_fitter.mean_real, u_fitter.hand_gain, u_fitter.hand_phase,
                u_fitter.gain[0], u_fitter.gain[1], u_fitter.gain[2], u_fitter.gain[3],
                u_fitter.gain[4], u_fitter.gain[5], u_fitter.gain[6], u_fitter.gain[7],
                u_fitter.correction[0], u_fitter.correction[1], u_fitter.correction[2], u_fitter.correction[3],
                u_fitter.correction[4], u_fitter.correction[5], u_fitter.correction[6], u_fitter.correction[7],
                u_fitter.above_held, u_fitter.below_held, u_fitter.span_channel, u_fitter.span_offset,
                u_fitter.span_width, u_fitter.reciprocal, u_fitter.gain_step, u_fitter.phase_step,
                u_fitter.gain_change, u_fitter.phase_change, u_fitter.gain_interpolated, u_fitter.phase_interpolated,
                u_fitter.window_issue, u_fitter.window_index, u_fitter.window_diagonal, u_fitter.window_first,
                u_fitter.window_last, u_fitter.diagonal, u_fitter.sum_valid, u_fitter.sum_first, u_fitter.sum_last,
                u_fitter.sum_real, u_fitter.sum_imag, u_fitter.sum_done, u_fitter.window_real, u_fitter.window_imag,
                u_fitter.u_cordic.x, u_fitter.u_cordic.y, u_fitter.u_cordic.z, u_fitter.u_cordic.x_step,
                u_fitter.u_cordic.y_step, u_fitter.u_cordic.z_step, u_fitter.u_cordic.ascend,
                u_fitter.u_cordic.rotating, u_fitter.u_cordic.preparing, u_fitter.u_cordic.iterating,
                u_fitter.u_cordic.adding, u_fitter.u_cordic.iteration,
                u_fitter.u_divider.divisor, u_fitter.u_divider.remainder, u_fitter.u_divider.numerator_low,
                u_fitter.u_divider.quotient, u_fitter.u_divider.saturated, u_fitter.u_divider.remaining,
                u_fitter.u_multiplier.multiplicand[0], u_fitter.u_multiplier.multiplicand[1],
                u_fitter.u_multiplier.multiplier[0], u_fitter.u_multiplier.multiplier[1],
                u_fitter.u_multiplier.unit[0].result, u_fitter.u_multiplier.unit[1].result,
                u_fitter.u_multiplier.unit[0].middle[0], u_fitter.u_multiplier.unit[1].middle[0]}));

    // Output data
    bic_gate_monitor #(.WIDTH(32), .NAME("u_output.u_data_gate")) m_output (
        .clk(clk), .gated_clk(u_output.u_data_gate.u_icg.GCLK), .active(checking),
        .allowed(u_output.reset | u_output.keep | u_output.out_valid),
        .required(u_output.reset | u_output.keep | u_output.out_valid),
        .group(u_output.out_data));

    // The idle bank: neither read by the multiply nor accessed by the fitter or the host
    integer idle_cycles [0:1];
    integer idle_edges [0:1];
    integer idle_bank;
    reg     idle_before = 1'b0;
    reg     idle_bank_before = 1'b0;
    integer bank_edges [0:1];

    initial begin
        for (idle_bank = 0; idle_bank < 2; idle_bank = idle_bank + 1) begin
            idle_cycles[idle_bank] = 0;
            idle_edges[idle_bank] = 0;
            bank_edges[idle_bank] = 0;
        end
    end

    always @(posedge u_coef.u_bank0.u_macro.clk) bank_edges[0] = bank_edges[0] + 1;
    always @(posedge u_coef.u_bank1.u_macro.clk) bank_edges[1] = bank_edges[1] + 1;

    always @(posedge clk) begin
        idle_before = checking & ~(u_coef.fit_write | u_coef.fit_read | u_coef.host_write);
        idle_bank_before = ~u_coef.read_bank;
    end

    always @(negedge clk) begin
        if (idle_before) begin
            idle_cycles[idle_bank_before] = idle_cycles[idle_bank_before] + 1;
            idle_edges[idle_bank_before] = idle_edges[idle_bank_before] + bank_edges[idle_bank_before];
        end
        bank_edges[0] = 0;
        bank_edges[1] = 0;
    end

    // Summary; a gate that never opened or never closed has not been tested
    task report_gate;
        input [8*48-1:0] name;
        input integer open_edges;
        input integer closed_edges;
        input integer gate_errors;
        begin
            $display("GATE %0s: %0d edges passed, %0d held, %0d errors", name, open_edges, closed_edges, gate_errors);
            errors = errors + gate_errors;
            if (open_edges == 0 || closed_edges == 0)
                fail("a gate never opened or never closed");
        end
    endtask

    task report;
        begin
            report_gate("u_coef.u_bank0.u_gate", m_bank0.open_edges, m_bank0.closed_edges, m_bank0.errors);
            report_gate("u_coef.u_bank1.u_gate", m_bank1.open_edges, m_bank1.closed_edges, m_bank1.errors);
            report_gate("u_framer.u_buffer.u_write_gate", m_buffer_write.open_edges, m_buffer_write.closed_edges, m_buffer_write.errors);
            report_gate("u_framer.u_buffer.u_read_gate", m_buffer_read.open_edges, m_buffer_read.closed_edges, m_buffer_read.errors);
            report_gate("u_lockin.integrator[0].u_gate", integrator[0].m_integrator.open_edges, integrator[0].m_integrator.closed_edges, integrator[0].m_integrator.errors);
            report_gate("u_lockin.integrator[1].u_gate", integrator[1].m_integrator.open_edges, integrator[1].m_integrator.closed_edges, integrator[1].m_integrator.errors);
            report_gate("u_lockin.integrator[2].u_gate", integrator[2].m_integrator.open_edges, integrator[2].m_integrator.closed_edges, integrator[2].m_integrator.errors);
            report_gate("u_lockin.integrator[3].u_gate", integrator[3].m_integrator.open_edges, integrator[3].m_integrator.closed_edges, integrator[3].m_integrator.errors);
            report_gate("u_lockin.integrator[4].u_gate", integrator[4].m_integrator.open_edges, integrator[4].m_integrator.closed_edges, integrator[4].m_integrator.errors);
            report_gate("u_lockin.integrator[5].u_gate", integrator[5].m_integrator.open_edges, integrator[5].m_integrator.closed_edges, integrator[5].m_integrator.errors);
            report_gate("u_lockin.integrator[6].u_gate", integrator[6].m_integrator.open_edges, integrator[6].m_integrator.closed_edges, integrator[6].m_integrator.errors);
            report_gate("u_lockin.integrator[7].u_gate", integrator[7].m_integrator.open_edges, integrator[7].m_integrator.closed_edges, integrator[7].m_integrator.errors);
            report_gate("u_lockin.u_snapshot_gate", m_snapshot.open_edges, m_snapshot.closed_edges, m_snapshot.errors);
            report_gate("u_lockin.u_settings_gate", m_settings.open_edges, m_settings.closed_edges, m_settings.errors);
            report_gate("u_lockin.u_derotator.u_input_gate", m_input.open_edges, m_input.closed_edges, m_input.errors);
            report_gate("u_lockin.u_derotator.u_stage_2_gate", m_stage_2.open_edges, m_stage_2.closed_edges, m_stage_2.errors);
            report_gate("u_lockin.u_derotator.u_stage_3_gate", m_stage_3.open_edges, m_stage_3.closed_edges, m_stage_3.errors);
            report_gate("u_lockin.u_derotator.u_stage_4_gate", m_stage_4.open_edges, m_stage_4.closed_edges, m_stage_4.errors);
            report_gate("u_lockin.u_derotator.u_stage_5_gate", m_stage_5.open_edges, m_stage_5.closed_edges, m_stage_5.errors);
            report_gate("u_lockin.u_derotator.u_stage_6_gate", m_stage_6.open_edges, m_stage_6.closed_edges, m_stage_6.errors);
            report_gate("u_fitter.u_datapath_gate", m_fitter.open_edges, m_fitter.closed_edges, m_fitter.errors);
            report_gate("u_output.u_data_gate", m_output.open_edges, m_output.closed_edges, m_output.errors);
            for (idle_bank = 0; idle_bank < 2; idle_bank = idle_bank + 1) begin
                $display("IDLE bank %0d: %0d cycles idle and unaccessed, %0d clock edges at its macro", idle_bank,
                         idle_cycles[idle_bank], idle_edges[idle_bank]);
                if (idle_cycles[idle_bank] == 0)
                    fail("a bank was never idle");
                if (idle_edges[idle_bank] != 0)
                    fail("the idle bank's clock did not stop");
            end
        end
    endtask

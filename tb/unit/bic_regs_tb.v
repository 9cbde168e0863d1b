// Unit bench of bic_regs, with reg_clk and the core clock asynchronous
`timescale 1ps/1ps
module bic_regs_tb;

    reg reg_clk = 1'b0;
    reg core_clk = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_reg_n = 1'b0;

    // reg_clk at 8 ns and a core clock of 1136 ps with an offset, so the two drift against each other
    initial begin
        #1000;
        forever #4000 reg_clk = ~reg_clk;
    end

    // The core clock can be held low, as in the gap of a clock switch
    reg core_running = 1'b1;
    initial begin
        #211;
        forever begin
            #568;
            core_clk = ~core_clk & core_running;
        end
    end

    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [9:0]   reg_addr = 10'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire         mux_select;
    wire         clock_settled;
    wire         accept;
    wire         framer_restart;
    reg          underrun = 1'b0;
    reg          overrun = 1'b0;
    reg          fit_busy = 1'b0;
    reg          bank0_valid = 1'b0;
    reg          bank1_valid = 1'b0;
    reg          active_bank = 1'b0;
    reg          block_boundary = 1'b0;
    wire         fit_enable;
    wire [3:0]   integration;
    wire [15:0]  pilot_level;
    wire [55:0]  channel_bins;
    wire         config_update;
    wire         results_clear;
    wire         host_swap;
    wire         host_write;
    wire [6:0]   host_index;
    wire [31:0]  host_data;
    reg          period_end = 1'b0;
    reg  [319:0] result_i = 320'd0;
    reg  [319:0] result_q = 320'd0;
    reg  [15:0]  restart_sample = 16'd0;

    wire reg_reset;
    wire power_reset;
    wire core_reset;
    wire core_power_reset;
    wire power_on_reset = ~rst_core_n & ~rst_reg_n;

    bic_reset_sync u_reset_reg (
        .clk(reg_clk),
        .reset_in(~rst_reg_n),
        .release_enable(1'b1),
        .scan_mode(1'b0),
        .reset_out(reg_reset)
    );

    bic_reset_sync u_reset_power (
        .clk(reg_clk),
        .reset_in(power_on_reset),
        .release_enable(1'b1),
        .scan_mode(1'b0),
        .reset_out(power_reset)
    );

    bic_reset_sync u_reset_core (
        .clk(core_clk),
        .reset_in(~rst_core_n),
        .release_enable(clock_settled),
        .scan_mode(1'b0),
        .reset_out(core_reset)
    );

    bic_reset_sync u_reset_power_core (
        .clk(core_clk),
        .reset_in(power_on_reset),
        .release_enable(1'b1),
        .scan_mode(1'b0),
        .reset_out(core_power_reset)
    );

    bic_regs dut (
        .reg_clock(reg_clk),
        .reg_reset(reg_reset),
        .power_reset(power_reset),
        .scan_en(1'b0),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .mux_select(mux_select),
        .a_running(~mux_select),
        .b_running(mux_select),
        .core_clk(core_clk),
        .core_reset(core_reset),
        .core_power_reset(core_power_reset),
        .clock_settled(clock_settled),
        .accept(accept),
        .framer_restart(framer_restart),
        .framer_restarting(1'b0),
        .underrun(underrun),
        .overrun(overrun),
        .fit_busy(fit_busy),
        .bank0_valid(bank0_valid),
        .bank1_valid(bank1_valid),
        .active_bank(active_bank),
        .block_boundary(block_boundary),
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

    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 30) begin
                $display("ERROR %0t ps: %0s", $time, message);
            end
        end
    endtask

    // Block boundaries every 128 core cycles
    integer core_cycle = 0;
    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        block_boundary <= (core_cycle % 128) == 126;
    end

    // The active configuration changes only with config_update, one cycle after a boundary or the first copy
    reg [76:0] active_previous;
    reg        boundary_previous = 1'b0;
    reg        configured_previous = 1'b0;
    wire [76:0] active_now = {fit_enable, integration, pilot_level, channel_bins};
    always @(posedge core_clk) begin
        #1;
        if (!core_reset && active_now !== active_previous && !config_update) begin
            fail("configuration changed without config_update");
        end
        if (!core_reset && config_update && !boundary_previous && configured_previous) begin
            fail("configuration applied away from a block boundary");
        end
        active_previous = active_now;
        boundary_previous = block_boundary;
        configured_previous = dut.configured;
    end

    // The core takes the holding register only while it is stable since the request toggled
    integer hold_change_time = 0;
    integer req_toggle_time = 0;
    integer reg_reset_time = -1000000;
    always @(dut.hold_fit_enable or dut.hold_integration or dut.hold_pilot_level or dut.hold_bins or
             dut.hold_coef_valid or dut.hold_coef_index or dut.hold_coef_data or dut.hold_swap or dut.hold_clear) begin
        hold_change_time = $time;
    end
    always @(dut.cfg_req) req_toggle_time = $time;
    always @(posedge reg_reset) reg_reset_time = $time;
    always @(posedge core_clk) begin
        if (dut.take === 1'b1 && hold_change_time > req_toggle_time && $time - reg_reset_time > 100000) begin
            fail("holding register changed during a transfer");
        end
    end

    // Lock-in snapshot and framer counter as the core keeps them
    always @(posedge core_clk) begin
        if (results_clear === 1'b1) begin
            result_i <= 320'd0;
            result_q <= 320'd0;
        end
        if (core_reset) restart_sample <= 16'd0;
    end

    // The data behind a toggle of snap_req stays still until the acknowledge is back
    reg         in_flight = 1'b0;
    reg         request_before = 1'b0;
    reg [319:0] sent_i;
    reg [319:0] sent_q;
    reg [15:0]  sent_restart;

    always @(posedge core_clk) begin
        #2;
        if (dut.snap_req !== request_before && !core_reset) begin
            sent_i = result_i;
            sent_q = result_q;
            sent_restart = dut.restart_held;
            in_flight = 1'b1;
        end else if (in_flight && (result_i !== sent_i || result_q !== sent_q || dut.restart_held !== sent_restart)) begin
            fail("snapshot changed while on its way");
        end
        if (dut.snap_req === dut.snap_ack_core) in_flight = 1'b0;
        request_before = dut.snap_req;
    end

    // The register side takes the data as sent
    reg capture_next = 1'b0;

    always @(negedge reg_clk) capture_next = dut.snap_capture;

    always @(posedge reg_clk) begin
        #1;
        if (capture_next === 1'b1 && (dut.copy_i !== sent_i || dut.copy_q !== sent_q || dut.copy_restart_sample !== sent_restart)) begin
            fail("register side took other data than was sent");
        end
    end

    // Configuration updates seen by the lock-in
    integer config_updates = 0;

    always @(posedge core_clk) begin
        if (config_update === 1'b1) config_updates = config_updates + 1;
    end

    // Core-side command log
    integer swaps = 0;
    integer coef_writes = 0;
    reg [6:0]  last_index;
    reg [31:0] last_data;
    always @(posedge core_clk) begin
        if (host_swap === 1'b1) swaps = swaps + 1;
        if (host_write === 1'b1) begin
            coef_writes = coef_writes + 1;
            last_index = host_index;
            last_data = host_data;
        end
    end

    // Register port, with reg_req dropped in the cycle after reg_ack
    reg [31:0] read_data;
    integer    ack_wait;

    task access;
        input        write;
        input [9:0]  address;
        input [31:0] data;
        begin
            @(negedge reg_clk);
            reg_req = 1'b1;
            reg_we = write;
            reg_addr = address;
            reg_wdata = data;
            ack_wait = 0;
            @(posedge reg_clk);
            #1;
            while (!reg_ack) begin
                ack_wait = ack_wait + 1;
                if (ack_wait > 20) begin
                    fail("no reg_ack");
                    ack_wait = -1000000;
                end
                @(posedge reg_clk);
                #1;
            end
            if (ack_wait != 0) fail("reg_ack not in the cycle after the request");
            read_data = reg_rdata;
            @(posedge reg_clk);
            #1;
            if (reg_ack) fail("reg_ack held for more than one cycle");
            reg_req = 1'b0;
        end
    endtask

    task write_register;
        input [9:0]  address;
        input [31:0] data;
        begin
            access(1'b1, address, data);
        end
    endtask

    task expect_register;
        input [9:0]  address;
        input [31:0] value;
        begin
            access(1'b0, address, 32'd0);
            if (read_data !== value) begin
                $display("  address %h read %h, expected %h", address, read_data, value);
                fail("register read");
            end
        end
    endtask

    task wait_status_clear;
        input integer bit_number;
        integer polls;
        begin
            polls = 0;
            access(1'b0, 10'h003, 32'd0);
            while (read_data[bit_number] !== 1'b0) begin
                polls = polls + 1;
                if (polls > 60) begin
                    fail("status bit never cleared");
                    polls = -1000000;
                end
                access(1'b0, 10'h003, 32'd0);
            end
        end
    endtask

    task wait_status_set;
        input integer bit_number;
        integer polls;
        begin
            polls = 0;
            access(1'b0, 10'h003, 32'd0);
            while (read_data[bit_number] !== 1'b1) begin
                polls = polls + 1;
                if (polls > 60) begin
                    fail("status bit never set");
                    polls = -1000000;
                end
                access(1'b0, 10'h003, 32'd0);
            end
        end
    endtask

    task idle_reg;
        input integer cycles;
        integer index;
        begin
            for (index = 0; index < cycles; index = index + 1) @(posedge reg_clk);
        end
    endtask

    // Shadow of the configuration
    reg        shadow_fit_enable;
    reg [3:0]  shadow_integration;
    reg [15:0] shadow_pilot_level;
    reg [55:0] shadow_bins;

    task shadow_reset;
        begin
            shadow_fit_enable = 1'b0;
            shadow_integration = 4'd0;
            shadow_pilot_level = 16'd0;
            shadow_bins = 56'd0;
        end
    endtask

    task write_configuration;
        input integer which;
        input [31:0]  value;
        begin
            case (which)
                0: begin write_register(10'h001, {30'd0, value[0], 1'b0}); shadow_fit_enable = value[0]; end
                1: begin write_register(10'h004, value); shadow_integration = value[3:0]; end
                2: begin write_register(10'h005, value); shadow_pilot_level = value[15:0]; end
                default: begin
                    write_register(10'h010 + which - 3, value);
                    shadow_bins[7 * (which - 3) +: 7] = value[6:0];
                end
            endcase
        end
    endtask

    // Wait for the transfer and two block boundaries, then compare the core's copy
    task expect_active;
        begin
            wait_status_clear(11);
            repeat (2) @(posedge block_boundary);
            repeat (3) @(posedge core_clk);
            if (active_now !== {shadow_fit_enable, shadow_integration, shadow_pilot_level, shadow_bins}) begin
                $display("  active %h expected %h", active_now, {shadow_fit_enable, shadow_integration, shadow_pilot_level, shadow_bins});
                fail("core configuration differs from the registers");
            end
        end
    endtask

    task expect_configuration_registers;
        integer channel;
        begin
            expect_register(10'h001, {30'd0, shadow_fit_enable, mux_select});
            expect_register(10'h004, {28'd0, shadow_integration});
            expect_register(10'h005, {16'd0, shadow_pilot_level});
            for (channel = 0; channel < 8; channel = channel + 1) begin
                expect_register(10'h010 + channel, {25'd0, shadow_bins[7 * channel +: 7]});
            end
        end
    endtask

    task pulse_underrun;
        begin
            @(posedge core_clk);
            #1;
            underrun = 1'b1;
            @(posedge core_clk);
            #1;
            underrun = 1'b0;
        end
    endtask

    task pulse_overrun;
        begin
            @(posedge core_clk);
            #1;
            overrun = 1'b1;
            @(posedge core_clk);
            #1;
            overrun = 1'b0;
        end
    endtask

    task snapshot;
        input [319:0] values_i;
        input [319:0] values_q;
        begin
            @(posedge core_clk);
            #1;
            result_i = values_i;
            result_q = values_q;
            period_end = 1'b1;
            @(posedge core_clk);
            #1;
            period_end = 1'b0;
        end
    endtask

    task expect_results;
        input [319:0] values_i;
        input [319:0] values_q;
        integer channel;
        reg [39:0] word_i;
        reg [39:0] word_q;
        begin
            for (channel = 0; channel < 8; channel = channel + 1) begin
                word_i = values_i[40 * channel +: 40];
                word_q = values_q[40 * channel +: 40];
                expect_register(10'h020 + 4 * channel, word_i[31:0]);
                expect_register(10'h021 + 4 * channel, {{24{word_i[39]}}, word_i[39:32]});
                expect_register(10'h022 + 4 * channel, word_q[31:0]);
                expect_register(10'h023 + 4 * channel, {{24{word_q[39]}}, word_q[39:32]});
            end
        end
    endtask

    // Waits on the snapshot handshake, each with a limit
    task wait_send;
        integer cycles;
        reg     request;
        begin
            request = dut.snap_req;
            cycles = 0;
            while (dut.snap_req === request && cycles < 32) begin
                @(posedge core_clk);
                #1;
                cycles = cycles + 1;
            end
            if (dut.snap_req === request) fail("no snapshot sent");
        end
    endtask

    task wait_arrival;
        integer cycles;
        begin
            cycles = 0;
            while (dut.snap_arrived !== 1'b1 && cycles < 16) begin
                @(posedge reg_clk);
                #1;
                cycles = cycles + 1;
            end
            if (dut.snap_arrived !== 1'b1) fail("snapshot never arrived at the register side");
        end
    endtask

    task wait_refusal;
        integer cycles;
        begin
            cycles = 0;
            while (dut.snap_ack !== dut.snap_req && cycles < 16) begin
                @(posedge reg_clk);
                #1;
                cycles = cycles + 1;
            end
            if (dut.snap_ack !== dut.snap_req) fail("snapshot never acknowledged");
        end
    endtask

    reg [319:0] pattern_i;
    reg [319:0] pattern_q;
    reg [319:0] sweep_i;
    reg [319:0] sweep_q;
    reg [15:0]  count_before;
    integer     taken;
    integer     refused;
    integer     late;
    reg         on_its_way;
    integer     updates_before;
    integer     index;
    integer     offset;
    integer     pending_cycles;
    integer     release_time;

    initial begin
        shadow_reset;
        pattern_i = {10{$random}};
        pattern_q = {10{$random}};

        // Power-on, with no acknowledge during the register reset
        fork
            begin
                #40000;
                rst_core_n = 1'b1;
                rst_reg_n = 1'b1;
            end
            begin
                @(negedge reg_clk);
                reg_req = 1'b1;
                reg_we = 1'b0;
                reg_addr = 10'h000;
                #30000;
                if (reg_ack !== 1'b0) fail("reg_ack during register reset");
                reg_req = 1'b0;
            end
        join
        repeat (2) @(posedge reg_clk);
        wait_status_set(8);
        if (accept !== 1'b1) fail("accept low with READY set");

        // Reset values and the map
        expect_register(10'h000, 32'h0B1C0128);
        expect_register(10'h001, 32'd0);
        expect_register(10'h002, 32'd0);
        expect_register(10'h004, 32'd0);
        expect_register(10'h005, 32'd0);
        expect_register(10'h006, 32'd0);
        expect_register(10'h008, 32'd0);
        expect_register(10'h009, 32'd0);
        expect_register(10'h020, 32'd0);
        expect_register(10'h03F, 32'd0);
        access(1'b0, 10'h003, 32'd0);
        if (read_data !== 32'h0000_0100) fail("STATUS after power-on");
        write_register(10'h007, 32'hFFFF_FFFF);
        write_register(10'h00A, 32'hFFFF_FFFF);
        write_register(10'h018, 32'hFFFF_FFFF);
        write_register(10'h040, 32'hFFFF_FFFF);
        write_register(10'h3FF, 32'hFFFF_FFFF);
        expect_register(10'h007, 32'd0);
        expect_register(10'h00A, 32'd0);
        expect_register(10'h018, 32'd0);
        expect_register(10'h040, 32'd0);
        expect_register(10'h3FF, 32'd0);
        expect_register(10'h100, 32'd0);

        // Back-to-back writes of every configuration register, then the core's copy
        for (index = 0; index < 11; index = index + 1) begin
            write_configuration(index, $random);
        end
        write_configuration(0, 0);
        expect_configuration_registers;
        expect_active;

        // Transfer time
        @(posedge reg_clk);
        write_configuration(5, 33);
        pending_cycles = 0;
        access(1'b0, 10'h003, 32'd0);
        while (read_data[11]) begin
            pending_cycles = pending_cycles + 2;
            access(1'b0, 10'h003, 32'd0);
        end
        $display("configuration transfer: CONFIG_PENDING read 0 after about %0d register cycles", pending_cycles + 2);
        expect_active;

        // Status bits from the core
        bank0_valid = 1'b1;
        active_bank = 1'b1;
        fit_busy = 1'b1;
        pulse_underrun;
        idle_reg(4);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[7:0] !== 8'b1101_0001) fail("STATUS bits from the core");
        pulse_overrun;
        idle_reg(4);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[1] !== 1'b1) fail("OVERRUN");
        bank0_valid = 1'b0;
        bank1_valid = 1'b1;
        active_bank = 1'b0;
        fit_busy = 1'b0;
        idle_reg(4);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[7:4] !== 4'b0010) fail("bank and busy status");

        // SWAP, accepted and rejected
        write_register(10'h002, 32'd1);
        wait_status_clear(11);
        idle_reg(2);
        if (swaps != 1) fail("SWAP not passed to the core");
        fit_busy = 1'b1;
        idle_reg(4);
        write_register(10'h002, 32'd1);
        wait_status_clear(11);
        idle_reg(4);
        access(1'b0, 10'h003, 32'd0);
        if (swaps != 1 || read_data[2] !== 1'b1) fail("SWAP while busy not rejected");
        fit_busy = 1'b0;
        write_register(10'h002, 32'd2);
        wait_status_clear(11);
        idle_reg(4);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[2:0] !== 3'b000) fail("CLEAR_STATUS left sticky bits");
        write_configuration(0, 1);
        write_register(10'h002, 32'd1);
        wait_status_clear(11);
        idle_reg(4);
        access(1'b0, 10'h003, 32'd0);
        if (swaps != 1 || read_data[2] !== 1'b1) fail("SWAP with FIT_ENABLE not rejected");
        write_configuration(0, 0);
        write_register(10'h002, 32'd2);

        // Coefficient writes, with the index counting up
        write_register(10'h008, 32'd126);
        for (index = 0; index < 4; index = index + 1) begin
            write_register(10'h009, 32'h1234_0000 + index);
            wait_status_clear(12);
            if (coef_writes != index + 1 || last_index !== (126 + index) % 128 || last_data !== 32'h1234_0000 + index) begin
                fail("coefficient write");
            end
        end
        expect_register(10'h008, 32'd2);
        write_register(10'h009, 32'hAAAA_0001);
        write_register(10'h009, 32'hAAAA_0002);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[3] !== 1'b1) fail("COEF_DATA while pending not dropped");
        wait_status_clear(12);
        if (coef_writes != 5 || last_data !== 32'hAAAA_0001) fail("dropped write reached the core");
        expect_register(10'h008, 32'd3);
        write_register(10'h002, 32'd2);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[3] !== 1'b0) fail("CLEAR_STATUS did not clear COEF_DROPPED at once");
        write_configuration(0, 1);
        write_register(10'h009, 32'h5555_0000);
        write_configuration(0, 0);
        fit_busy = 1'b1;
        idle_reg(4);
        write_register(10'h009, 32'h5555_0001);
        wait_status_clear(11);
        idle_reg(4);
        access(1'b0, 10'h003, 32'd0);
        if (coef_writes != 5 || read_data[3] !== 1'b1) fail("COEF_DATA while the fitter is enabled or busy");
        fit_busy = 1'b0;
        write_register(10'h002, 32'd2);

        // Snapshots; a framer restart sends one of its own
        access(1'b0, 10'h003, 32'd0);
        count_before = read_data[31:16];
        restart_sample = 16'hBEEF;
        idle_reg(8);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[31:16] !== count_before + 16'd1) fail("no snapshot after a framer restart");
        expect_register(10'h006, 32'h0000_BEEF);
        snapshot(pattern_i, pattern_q);
        idle_reg(8);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[31:16] !== count_before + 16'd2) fail("SNAPSHOT_COUNT");
        expect_results(pattern_i, pattern_q);
        expect_register(10'h006, 32'h0000_BEEF);
        restart_sample = 16'h0000;
        idle_reg(8);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[31:16] !== count_before + 16'd3) fail("no snapshot after the restart sample moved back");
        expect_register(10'h006, 32'h0000_0000);
        count_before = count_before + 16'd1;
        snapshot(~pattern_i, ~pattern_q);
        repeat (6) @(posedge core_clk);
        snapshot(~pattern_i, ~pattern_q);
        idle_reg(8);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[31:16] !== count_before + 16'd3) fail("snapshot in flight not dropped");
        expect_results(~pattern_i, ~pattern_q);

        // Commands and coefficient writes leave the lock-in period alone
        updates_before = config_updates;
        write_register(10'h002, 32'd1);
        wait_status_clear(11);
        write_register(10'h002, 32'd2);
        wait_status_clear(11);
        write_register(10'h008, 32'd40);
        write_register(10'h009, 32'h0BAD_F00D);
        wait_status_clear(12);
        wait_status_clear(11);
        repeat (2) @(posedge block_boundary);
        repeat (3) @(posedge core_clk);
        if (config_updates != updates_before) fail("a command or a coefficient write pulsed config_update");

        // A configuration write and the copies after each reset pulse it once
        write_configuration(7, 99);
        expect_active;
        if (config_updates != updates_before + 1) fail("a configuration write did not pulse config_update once");
        updates_before = config_updates;
        rst_core_n = 1'b0;
        #20000;
        rst_core_n = 1'b1;
        wait_status_set(8);
        expect_active;
        if (config_updates != updates_before + 1) fail("the copy after a core reset did not pulse config_update once");
        updates_before = config_updates;
        rst_reg_n = 1'b0;
        #32000;
        rst_reg_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        shadow_reset;
        expect_active;
        if (config_updates != updates_before + 1) fail("the copy after a register reset did not pulse config_update once");

        // Core reset alone after an odd and after an even number of transfers
        for (index = 0; index < 2; index = index + 1) begin
            write_configuration(4 + index, 7 + index);
            write_configuration(2, 1000 + index);
            wait_status_clear(11);
            rst_core_n = 1'b0;
            #20000;
            rst_core_n = 1'b1;
            release_time = $time;
            wait_status_set(8);
            expect_configuration_registers;
            expect_active;
        end

        // Core reset in each cycle of a transfer
        for (offset = 0; offset < 14; offset = offset + 1) begin
            write_configuration(3 + offset % 8, 20 + offset);
            repeat (offset) @(posedge core_clk);
            rst_core_n = 1'b0;
            #20000;
            rst_core_n = 1'b1;
            wait_status_set(8);
            if (dut.configured !== 1'b1 || accept !== 1'b1) fail("core not ready after its reset");
            expect_active;
        end

        // Register reset alone in each cycle of a transfer; the core then gets the reset configuration
        for (offset = 0; offset < 8; offset = offset + 1) begin
            write_configuration(1, 9);
            if (offset % 2) write_configuration(3, 60 + offset);
            repeat (offset) @(posedge core_clk);
            rst_reg_n = 1'b0;
            #32000;
            rst_reg_n = 1'b1;
            repeat (2) @(posedge reg_clk);
            shadow_reset;
            expect_active;
            expect_configuration_registers;
            access(1'b0, 10'h003, 32'd0);
            if (read_data[31:16] !== 16'd0) fail("SNAPSHOT_COUNT after register reset");
            expect_register(10'h020, 32'd0);
            expect_register(10'h006, 32'd0);
        end

        // A request raised with the release of the register reset waits for the domain to leave reset
        @(posedge reg_clk);
        #1000;
        rst_reg_n = 1'b0;
        #32000;
        rst_reg_n = 1'b1;
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = 10'h005;
        reg_wdata = 32'd77;
        repeat (2) begin
            @(posedge reg_clk);
            #1;
            if (reg_ack !== 1'b0) fail("reg_ack while the register domain is still in reset");
        end
        @(posedge reg_clk);
        #1;
        if (reg_ack !== 1'b1) fail("request in the first cycle after the register reset not acknowledged");
        @(posedge reg_clk);
        #1;
        reg_req = 1'b0;
        shadow_pilot_level = 16'd77;
        expect_configuration_registers;
        expect_active;

        // With the core clock stopped the holding register must stay as sent
        @(negedge core_clk);
        core_running = 1'b0;
        write_configuration(1, 3);
        write_configuration(2, 555);
        write_configuration(4, 44);
        idle_reg(4);
        @(negedge reg_clk);
        core_running = 1'b1;
        expect_active;

        // Commands waiting at a register reset are dropped
        write_register(10'h002, 32'd2);
        wait_status_clear(11);
        pulse_underrun;
        wait_status_set(0);
        swaps = 0;
        index = coef_writes;
        @(negedge core_clk);
        core_running = 1'b0;
        write_configuration(1, 5);
        write_register(10'h002, 32'd3);
        write_register(10'h009, 32'h7777_0000);
        @(negedge reg_clk);
        rst_reg_n = 1'b0;
        @(posedge reg_clk);
        #10;
        core_running = 1'b1;
        #32000;
        rst_reg_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        shadow_reset;
        expect_active;
        if (swaps != 0) fail("SWAP waiting at a register reset reached the core");
        if (coef_writes != index) fail("COEF_DATA waiting at a register reset reached the core");
        access(1'b0, 10'h003, 32'd0);
        if (read_data[0] !== 1'b1) fail("CLEAR_STATUS waiting at a register reset reached the core");
        write_register(10'h002, 32'd2);
        wait_status_clear(0);

        // A core reset alone leaves snap_req, so an odd number of snapshots gives no extra one
        snapshot(pattern_i, pattern_q);
        idle_reg(8);
        if (dut.snap_req !== 1'b1) begin
            snapshot(pattern_i, pattern_q);
            idle_reg(8);
        end
        access(1'b0, 10'h003, 32'd0);
        count_before = read_data[31:16];
        if (dut.snap_req !== 1'b1) fail("bench expected an odd number of snapshots");
        rst_core_n = 1'b0;
        #20000;
        rst_core_n = 1'b1;
        wait_status_set(8);
        if (dut.snap_req !== 1'b1) fail("core reset alone moved snap_req");
        if (result_i !== 320'd0 || result_q !== 320'd0 || dut.restart_held !== 16'd0) fail("snapshot not cleared after a core reset");
        access(1'b0, 10'h003, 32'd0);
        if (read_data[31:16] !== count_before) fail("core reset counted as a snapshot");
        expect_results(pattern_i, pattern_q);

        // A core reset seen late by the register side, which takes the snapshot on its way as sent
        snapshot(pattern_q, pattern_i);
        idle_reg(8);
        access(1'b0, 10'h003, 32'd0);
        count_before = read_data[31:16];
        restart_sample = 16'h0A5A;
        idle_reg(8);
        expect_register(10'h006, 32'h0000_0A5A);
        force dut.core_in_reset_reg = 1'b0;
        snapshot(~pattern_q, ~pattern_i);
        wait_send;
        #1500;
        rst_core_n = 1'b0;
        wait_arrival;
        @(posedge reg_clk);
        #1;
        release dut.core_in_reset_reg;
        #20000;
        rst_core_n = 1'b1;
        wait_status_set(8);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[31:16] !== count_before + 16'd2) fail("snapshot taken over a core reset not counted");
        expect_results(~pattern_q, ~pattern_i);
        expect_register(10'h006, 32'h0000_0A5A);

        // A core reset seen early by the register side, which refuses the snapshot on its way
        snapshot(pattern_i, pattern_q);
        idle_reg(8);
        expect_results(pattern_i, pattern_q);
        restart_sample = 16'h0B6B;
        idle_reg(8);
        expect_register(10'h006, 32'h0000_0B6B);
        access(1'b0, 10'h003, 32'd0);
        count_before = read_data[31:16];
        force dut.core_in_reset_reg = 1'b1;
        snapshot(~pattern_i, ~pattern_q);
        wait_send;
        rst_core_n = 1'b0;
        wait_refusal;
        @(posedge reg_clk);
        #1;
        release dut.core_in_reset_reg;
        #20000;
        rst_core_n = 1'b1;
        wait_status_set(8);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[31:16] !== count_before) fail("refused snapshot counted");
        expect_results(pattern_i, pattern_q);
        expect_register(10'h006, 32'h0000_0B6B);
        snapshot(pattern_q, pattern_i);
        idle_reg(8);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[31:16] !== count_before + 16'd1) fail("no snapshot after a refused one");
        expect_results(pattern_q, pattern_i);
        expect_register(10'h006, 32'd0);

        // A core reset at a sweep of offsets behind the toggle
        taken = 0;
        refused = 0;
        late = 0;
        for (offset = 0; offset < 48; offset = offset + 1) begin
            sweep_i = {10{$random}} | {10{32'h0100_0000}};
            sweep_q = {10{$random}} | {10{32'h0100_0000}};
            restart_sample = 16'h1000 + offset;
            snapshot(~sweep_i, ~sweep_q);
            idle_reg(8);
            access(1'b0, 10'h003, 32'd0);
            count_before = read_data[31:16];
            expect_register(10'h006, 16'h1000 + offset);
            snapshot(sweep_i, sweep_q);
            wait_send;
            #(offset * 700);
            on_its_way = (dut.snap_req !== dut.snap_ack_core);
            rst_core_n = 1'b0;
            #20000;
            rst_core_n = 1'b1;
            wait_status_set(8);
            idle_reg(4);
            access(1'b0, 10'h003, 32'd0);
            if (read_data[31:16] === count_before + 16'd1) begin
                if (on_its_way) taken = taken + 1;
                else late = late + 1;
                expect_results(sweep_i, sweep_q);
            end else if (read_data[31:16] === count_before && on_its_way) begin
                refused = refused + 1;
                expect_results(~sweep_i, ~sweep_q);
            end else begin
                fail("SNAPSHOT_COUNT after a core reset over a snapshot on its way");
            end
            expect_register(10'h006, 16'h1000 + offset);

            // RESTART_SAMPLE reads 0 from the next snapshot on
            snapshot(sweep_q, sweep_i);
            idle_reg(8);
            expect_results(sweep_q, sweep_i);
            expect_register(10'h006, 32'd0);
        end
        $display("core reset over a snapshot on its way: %0d offsets taken, %0d refused, %0d after the acknowledge",
                 taken, refused, late);
        if (taken == 0 || refused == 0) fail("the sweep did not reach both outcomes");

        // A register reset asserted in the acknowledge cycle drops reg_ack at once
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = 10'h000;
        @(posedge reg_clk);
        #1000;
        if (reg_ack !== 1'b1) fail("no reg_ack for the read before the reset");
        rst_reg_n = 1'b0;
        #1;
        if (reg_ack !== 1'b0) fail("reg_ack high after the register reset was asserted");
        reg_req = 1'b0;
        #32000;
        rst_reg_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        idle_reg(2);
        write_register(10'h005, 32'd77);
        shadow_reset;
        shadow_pilot_level = 16'd77;
        expect_active;

        // Snapshots still arrive after both resets
        snapshot(pattern_q, pattern_i);
        idle_reg(8);
        expect_results(pattern_q, pattern_i);

        // Both resets together return snap_req to 0, and counting starts again
        if (dut.snap_req !== 1'b1) begin
            snapshot(pattern_i, pattern_q);
            idle_reg(8);
        end
        if (dut.snap_req !== 1'b1) fail("bench expected an odd number of snapshots");
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        #40000;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        wait_status_set(8);
        if (dut.snap_req !== 1'b0) fail("both resets left snap_req at 1");
        access(1'b0, 10'h003, 32'd0);
        if (read_data[31:16] !== 16'd0) fail("SNAPSHOT_COUNT after both resets");
        expect_register(10'h020, 32'd0);
        shadow_reset;
        expect_active;
        snapshot(~pattern_q, ~pattern_i);
        idle_reg(8);
        access(1'b0, 10'h003, 32'd0);
        if (read_data[31:16] !== 16'd1) fail("first snapshot after both resets not counted");
        expect_results(~pattern_q, ~pattern_i);
        expect_register(10'h006, 32'd0);

        if (errors == 0) begin
            $display("PASS bic_regs");
        end else begin
            $display("FAIL bic_regs: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000000;
        $display("FAIL bic_regs: watchdog");
        $finish;
    end

endmodule

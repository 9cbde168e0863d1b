// Unit bench of bic_clock_mux, with its select driven through the register port as in the top
`timescale 1ps/1ps
module bic_clock_mux_tb;

    localparam MINIMUM_PHASE = 455;
    localparam CLK_B_PERIOD = 1136;
    localparam SWITCH_LIMIT = 8 * CLK_B_PERIOD;
    localparam SWITCHES = 200;

    reg clk_a = 1'b0;
    reg clk_b = 1'b0;
    reg reg_clk = 1'b0;
    reg scan_clk = 1'b0;
    reg scan_mode = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_reg_n = 1'b0;

    // clk_a at 455/455 ps, since a 50% clock at exactly 1.1 GHz has 454.5 ps phases
    initial begin
        #137;
        forever #455 clk_a = ~clk_a;
    end

    initial begin
        #301;
        forever #568 clk_b = ~clk_b;
    end

    initial begin
        #1000;
        forever #4000 reg_clk = ~reg_clk;
    end

    initial begin
        #2500;
        forever #5000 scan_clk = ~scan_clk;
    end

    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [9:0]  reg_addr = 10'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    wire core_clk;
    wire reg_clock;
    wire a_running;
    wire b_running;
    wire mux_select;
    wire clock_settled;
    wire reg_reset;
    wire power_reset;
    wire core_reset;
    wire core_power_reset;
    wire power_on_reset = ~rst_core_n & ~rst_reg_n;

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

    bic_reset_sync u_reset_power_core (
        .clk(core_clk),
        .reset_in(power_on_reset),
        .release_enable(1'b1),
        .scan_mode(scan_mode),
        .reset_out(core_power_reset)
    );

    bic_clock_mux dut (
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

    wire        unused_accept;
    wire        unused_restart;
    wire        unused_fit_enable;
    wire [3:0]  unused_integration;
    wire [15:0] unused_pilot_level;
    wire [55:0] unused_bins;
    wire        unused_update;
    wire        unused_clear;
    wire        unused_swap;
    wire        unused_write;
    wire [6:0]  unused_index;
    wire [31:0] unused_data;

    bic_regs u_regs (
        .reg_clock(reg_clock),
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
        .a_running(a_running),
        .b_running(b_running),
        .core_clk(core_clk),
        .core_reset(core_reset),
        .core_power_reset(core_power_reset),
        .clock_settled(clock_settled),
        .accept(unused_accept),
        .framer_restart(unused_restart),
        .framer_restarting(1'b0),
        .underrun(1'b0),
        .overrun(1'b0),
        .fit_busy(1'b0),
        .bank0_valid(1'b0),
        .bank1_valid(1'b0),
        .active_bank(1'b0),
        .block_boundary(1'b1),
        .fit_enable(unused_fit_enable),
        .integration(unused_integration),
        .pilot_level(unused_pilot_level),
        .channel_bins(unused_bins),
        .config_update(unused_update),
        .results_clear(unused_clear),
        .host_swap(unused_swap),
        .host_write(unused_write),
        .host_index(unused_index),
        .host_data(unused_data),
        .period_end(1'b0),
        .result_i(320'd0),
        .result_q(320'd0),
        .restart_sample(16'd0)
    );

    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR %0t ps: %0s", $time, message);
            end
        end
    endtask

    // Phases of the core clock and overlap of the two gated sources
    reg     monitor_on = 1'b0;
    integer last_edge = 0;
    integer shortest_phase = 1000000;

    always @(core_clk) begin
        if (monitor_on) begin
            if (core_clk !== 1'b0 && core_clk !== 1'b1) begin
                fail("core clock unknown");
            end else begin
                if ($time - last_edge < shortest_phase) shortest_phase = $time - last_edge;
                if ($time - last_edge < MINIMUM_PHASE) fail("core clock phase under 455 ps");
            end
        end
        last_edge = $time;
    end

    always @(dut.gated_a or dut.gated_b) begin
        if (monitor_on && dut.gated_a === 1'b1 && dut.gated_b === 1'b1) begin
            fail("clk_a and clk_b gated on together");
        end
    end

    // Shift: only scan_clk reaches either tree
    reg shift_check = 1'b0;
    always @(core_clk or reg_clock or scan_clk) begin
        #1;
        if (shift_check && (core_clk !== scan_clk || reg_clock !== scan_clk)) begin
            fail("a functional clock reached a tree in shift");
        end
    end

    // Register port, with reg_req dropped in the cycle after reg_ack
    integer     ack_time;
    reg  [31:0] read_data;

    task access;
        input        write;
        input [9:0]  address;
        input [31:0] data;
        integer waited;
        begin
            @(negedge reg_clk);
            reg_req = 1'b1;
            reg_we = write;
            reg_addr = address;
            reg_wdata = data;
            waited = 0;
            @(posedge reg_clk);
            #1;
            while (!reg_ack) begin
                waited = waited + 1;
                if (waited > 50) begin
                    fail("no reg_ack");
                    waited = -1000000;
                end
                @(posedge reg_clk);
                #1;
            end
            ack_time = $time - 1;
            read_data = reg_rdata;
            @(posedge reg_clk);
            #1;
            if (reg_ack) fail("reg_ack longer than one cycle");
            reg_req = 1'b0;
        end
    endtask

    // The framer restart of a switch's end must come before READY
    integer restarts = 0;
    integer restart_mark = 0;
    reg     expect_restart = 1'b0;

    always @(posedge core_clk) begin
        if (unused_restart === 1'b1) restarts = restarts + 1;
    end

    task wait_settled;
        input expected;
        integer polls;
        begin
            polls = 0;
            access(1'b0, 10'h003, 32'd0);
            while (read_data[10] || read_data[9] !== expected || !read_data[8]) begin
                if (read_data[8] && expect_restart && restarts == restart_mark) fail("READY before the framer restart");
                polls = polls + 1;
                if (polls > 40) begin
                    fail("switch never settled");
                    polls = -1000000;
                end
                access(1'b0, 10'h003, 32'd0);
            end
            if (expect_restart && restarts == restart_mark) fail("READY before the framer restart");
            expect_restart = 1'b0;
        end
    endtask

    // One switch from the acknowledge of the write to the first edge of the new source
    integer longest_switch = 0;
    integer switch_time;
    integer timeout;

    reg     watching = 1'b0;
    reg     watch_target = 1'b0;
    integer first_new_edge = 0;

    always @(posedge dut.gated_a) begin
        if (watching && !watch_target && first_new_edge == 0) first_new_edge = $time;
    end

    always @(posedge dut.gated_b) begin
        if (watching && watch_target && first_new_edge == 0) first_new_edge = $time;
    end

    task switch_to;
        input target;
        begin
            watch_target = target;
            first_new_edge = 0;
            watching = 1'b1;
            restart_mark = restarts;
            expect_restart = 1'b1;
            access(1'b1, 10'h001, {31'd0, target});
            timeout = 0;
            while (first_new_edge == 0 && timeout < 4 * SWITCH_LIMIT) begin
                #100;
                timeout = timeout + 100;
            end
            watching = 1'b0;
            switch_time = first_new_edge - ack_time;
            if (first_new_edge == 0) begin
                fail("new source never started");
            end else begin
                if (switch_time > longest_switch) longest_switch = switch_time;
                if (switch_time > SWITCH_LIMIT) fail("switch took more than 8 clk_b cycles");
            end
            wait_settled(target);
        end
    endtask

    task idle_reg;
        input integer cycles;
        integer index;
        begin
            for (index = 0; index < cycles; index = index + 1) @(posedge reg_clk);
        end
    endtask

    // Rising edges of each source while a check is open
    integer a_edges = 0;
    integer b_edges = 0;
    always @(posedge dut.gated_a) a_edges = a_edges + 1;
    always @(posedge dut.gated_b) b_edges = b_edges + 1;

    integer core_release_time = 0;
    always @(negedge core_reset) core_release_time = $time;

    task core_reset_during_switch;
        input target;
        integer first_edge;
        begin
            rst_core_n = 1'b0;
            idle_reg(2);
            access(1'b1, 10'h001, {31'd0, target});
            rst_core_n = 1'b1;
            if (target) @(posedge dut.gated_b);
            else @(posedge dut.gated_a);
            first_edge = $time;
            wait (core_reset === 1'b0);
            if (core_release_time < first_edge) fail("core reset released before the new source ran");
            wait_settled(target);
        end
    endtask

    task shift_from;
        input source;
        begin
            @(negedge scan_clk);
            monitor_on = 1'b0;
            scan_mode = 1'b1;
            #3000;
            shift_check = 1'b1;
            #60000;
            shift_check = 1'b0;
            @(negedge scan_clk);
            scan_mode = 1'b0;
            #3000;
            monitor_on = 1'b1;
            wait_settled(source);
        end
    endtask

    integer index;
    integer b_before;
    integer a_before;

    initial begin
        // Power-on with both resets
        #40000;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        wait_settled(1'b0);
        monitor_on = 1'b1;
        access(1'b0, 10'h000, 32'd0);
        if (read_data !== 32'h0B1C0128) fail("ID");

        // Switches at random phase
        for (index = 0; index < SWITCHES; index = index + 1) begin
            idle_reg($unsigned($random) % 8);
            #($unsigned($random) % 8000);
            switch_to(index % 2 == 0);
        end
        $display("%0d switches, longest %0d ps from the acknowledge (limit %0d), shortest core phase %0d ps",
                 SWITCHES, longest_switch, SWITCH_LIMIT, shortest_phase);

        // A second write during a switch follows in order
        b_before = b_edges;
        access(1'b1, 10'h001, 32'd1);
        access(1'b1, 10'h001, 32'd0);
        wait_settled(1'b0);
        if (b_edges == b_before) fail("queued switch skipped clk_b");
        access(1'b0, 10'h001, 32'd0);
        if (read_data[0] !== 1'b0) fail("CLOCK_SELECT read back");

        // A core reset in the middle of a switch is released only once the new source runs
        core_reset_during_switch(1'b1);
        core_reset_during_switch(1'b0);
        switch_to(1'b1);

        // Each reset alone keeps clk_b
        a_before = a_edges;
        rst_core_n = 1'b0;
        #20000;
        rst_core_n = 1'b1;
        idle_reg(10);
        rst_reg_n = 1'b0;
        #32000;
        rst_reg_n = 1'b1;
        idle_reg(4);
        wait_settled(1'b1);
        if (a_edges != a_before) fail("a single reset moved the clock to clk_a");
        access(1'b0, 10'h001, 32'd0);
        if (read_data[0] !== 1'b1) fail("register reset cleared CLOCK_SELECT");

        // Both resets together settle on clk_a, already while they are asserted
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        #10000;
        a_before = a_edges;
        b_before = b_edges;
        #30000;
        if (b_edges != b_before || a_edges < a_before + 30) fail("clk_a not running during power-on reset");
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        wait_settled(1'b0);
        access(1'b0, 10'h001, 32'd0);
        if (read_data[0] !== 1'b0) fail("power-on reset left CLOCK_SELECT set");
        b_before = b_edges;
        idle_reg(4);
        if (b_edges != b_before) fail("clk_b still running after power-on reset");

        // Shift with both sources toggling, from either source
        shift_from(1'b0);
        switch_to(1'b1);
        shift_from(1'b1);
        switch_to(1'b0);

        if (errors == 0) begin
            $display("PASS bic_clock_mux");
        end else begin
            $display("FAIL bic_clock_mux: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100000000;
        $display("FAIL bic_clock_mux: watchdog");
        $finish;
    end

endmodule

// Clock switch simulation of the citron_bic netlist
//
// The select is written through the register port at random points against both sources,
// and the core clock is watched at the output cell of bic_clock_mux, at one leaf flop and at one
// SRAM clock pin. A switch is timed from the reg_clk edge on which CLOCK_SELECT takes the write,
// which is the edge that raises reg_ack, to the first core clock edge that the new source makes.
`timescale 1ps/1ps

// Watched leaf flop and SRAM clock pin, by their names after flat_names.py
`ifndef LEAF_CELL
`define LEAF_CELL u_output_out_data_31_
`define LEAF_PORT CLK
`define LEAF_NAME "u_output.out_data[31]/CLK"
`endif
`ifndef SRAM_CELL
`define SRAM_CELL u_coef_u_bank0_u_macro
`define SRAM_PORT clk
`define SRAM_NAME "u_coef.u_bank0.u_macro/clk"
`endif

module clock_switch_tb;

    // Shortest pulses of release 1.3 at 455 ps phases, at the mux output, a leaf flop and the SRAM clock pin
    localparam RELEASE_MUX = 452;
    localparam RELEASE_LEAF = 445;
    localparam RELEASE_SRAM = 447;
    localparam CLK_B_PERIOD = 1136;
    localparam SWITCH_LIMIT = 8 * CLK_B_PERIOD;
    localparam SWITCHES = 200;

    // Clocks; clk_a at 455/455 ps by default, since a 50% clock at exactly 1.1 GHz has 454.5 ps phases,
    // and +half_ps=417 for the 1,200 MHz grade. Every pulse must be at least one phase long.
    integer half_ps;
    integer minimum_pulse;
    initial begin
        if (!$value$plusargs("half_ps=%d", half_ps)) half_ps = 455;
        minimum_pulse = half_ps;
    end

    reg clk_a = 1'b0;
    reg clk_b = 1'b0;
    reg reg_clk = 1'b0;

    initial begin
        #137;
        forever #(half_ps) clk_a = ~clk_a;
    end

    initial begin
        #1000;
        forever #4000 reg_clk = ~reg_clk;
    end

    // clk_b runs off nominal by up to 4 ps a period, drawn again at every switch, and takes a
    // random phase then by stretching one low phase. Only a low phase is stretched, so the
    // source itself never makes a short pulse.
    integer b_high = 568;
    integer b_low = 568;
    integer b_stretch = 0;
    integer seed = 1;
    integer switches = SWITCHES;

    initial begin
        #301;
        forever begin
            clk_b = 1'b1;
            #(b_high);
            clk_b = 1'b0;
            #(b_low + b_stretch);
            b_stretch = 0;
        end
    end

    task new_clk_b_phase;
        begin
            b_high = 566 + {$random(seed)} % 5;
            b_low = 566 + {$random(seed)} % 5;
            b_stretch = {$random(seed)} % CLK_B_PERIOD;
        end
    endtask

    // Device
    reg         rst_core_n = 1'b0;
    reg         rst_reg_n = 1'b0;
    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [9:0]  reg_addr = 10'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        out_valid;
    wire [31:0] out_data;
    wire [15:0] scan_out;

    citron_bic dut (
        .clk_a(clk_a),
        .clk_b(clk_b),
        .reg_clk(reg_clk),
        .scan_clk(1'b0),
        .rst_core_n(rst_core_n),
        .rst_reg_n(rst_reg_n),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out),
        .in_valid(1'b0),
        .in_data(28'd0),
        .out_valid(out_valid),
        .out_data(out_data),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata)
    );

    // Observed cells, by their instance names in the netlist with dots made underscores
    wire core_clock = dut.u_clock_mux_u_clock_or.Y;
    wire gated_a = dut.u_clock_mux_u_gate_a.GCLK;
    wire gated_b = dut.u_clock_mux_u_gate_b.GCLK;
    wire leaf_clock = dut.`LEAF_CELL.`LEAF_PORT;
    wire sram_clock = dut.`SRAM_CELL.`SRAM_PORT;

    // A clock gate above the leaf flop is held open, since the idle bench never enables most groups. Only
    // the group's flops see the difference. The SRAM's gate is left to the design (coefficient bank 0 is
    // the bank being read from reset).
`ifdef LEAF_GATE
    initial force dut.`LEAF_GATE.ENA = 1'b1;
`endif

    // Timing of the run
    reg [8*1024-1:0] sdf_file;

    initial begin
        if ($value$plusargs("sdf=%s", sdf_file)) begin
            $display("timing: SDF %0s", sdf_file);
            $sdf_annotate(sdf_file, dut);
        end else begin
            $display("timing: unit delays of the cell models, no SDF");
        end
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("switches=%d", switches)) switches = SWITCHES;
        $display("seed %0d, %0d switches, leaf flop %0s, SRAM clock pin %0s", seed, switches, `LEAF_NAME, `SRAM_NAME);
`ifdef LEAF_GATE
        $display("the clock gate above the leaf flop is held open");
`endif
    end

    integer errors = 0;

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20) $display("ERROR %0t ps: %0s", $time, message);
        end
    endtask

    // Pulse widths at the mux output and at the leaf flop, overall and between switches, where only one
    // source runs and any shrink comes from the cells' rise and fall delays
    reg     monitor_on = 1'b0;
    reg     switching = 1'b0;
    integer core_edge = -1;
    integer leaf_edge = -1;
    integer core_high = 1000000;
    integer core_low = 1000000;
    integer leaf_high = 1000000;
    integer leaf_low = 1000000;
    integer core_high_steady = 1000000;
    integer core_low_steady = 1000000;
    integer leaf_high_steady = 1000000;
    integer leaf_low_steady = 1000000;
    integer sram_edge = -1;
    integer sram_high = 1000000;
    integer sram_low = 1000000;
    integer sram_high_steady = 1000000;
    integer sram_low_steady = 1000000;
    integer width;

    always @(core_clock) begin
        if (!monitor_on) begin
            core_edge = -1;
        end else if (core_clock !== 1'b0 && core_clock !== 1'b1) begin
            fail("core clock unknown at the mux output");
        end else begin
            if (core_edge >= 0) begin
                width = $time - core_edge;
                if (core_clock == 1'b0 && width < core_high) core_high = width;
                if (core_clock == 1'b1 && width < core_low) core_low = width;
                if (!switching && core_clock == 1'b0 && width < core_high_steady) core_high_steady = width;
                if (!switching && core_clock == 1'b1 && width < core_low_steady) core_low_steady = width;
                if (width < minimum_pulse) fail("core clock pulse shorter than a clk_a phase at the mux output");
            end
            core_edge = $time;
        end
    end

    always @(leaf_clock) begin
        if (!monitor_on) begin
            leaf_edge = -1;
        end else if (leaf_clock !== 1'b0 && leaf_clock !== 1'b1) begin
            fail("core clock unknown at the leaf flop");
        end else begin
            if (leaf_edge >= 0) begin
                width = $time - leaf_edge;
                if (leaf_clock == 1'b0 && width < leaf_high) leaf_high = width;
                if (leaf_clock == 1'b1 && width < leaf_low) leaf_low = width;
                if (!switching && leaf_clock == 1'b0 && width < leaf_high_steady) leaf_high_steady = width;
                if (!switching && leaf_clock == 1'b1 && width < leaf_low_steady) leaf_low_steady = width;
                if (width < minimum_pulse) fail("core clock pulse shorter than a clk_a phase at the leaf flop");
            end
            leaf_edge = $time;
        end
    end

    always @(sram_clock) begin
        if (!monitor_on) begin
            sram_edge = -1;
        end else if (sram_clock !== 1'b0 && sram_clock !== 1'b1) begin
            fail("core clock unknown at the SRAM clock pin");
        end else begin
            if (sram_edge >= 0) begin
                width = $time - sram_edge;
                if (sram_clock == 1'b0 && width < sram_high) sram_high = width;
                if (sram_clock == 1'b1 && width < sram_low) sram_low = width;
                if (!switching && sram_clock == 1'b0 && width < sram_high_steady) sram_high_steady = width;
                if (!switching && sram_clock == 1'b1 && width < sram_low_steady) sram_low_steady = width;
                if (width < minimum_pulse) fail("core clock pulse shorter than a clk_a phase at the SRAM clock pin");
            end
            sram_edge = $time;
        end
    end

    always @(gated_a or gated_b) begin
        if (monitor_on && gated_a === 1'b1 && gated_b === 1'b1) fail("clk_a and clk_b gated on together");
    end

    // Register port; reg_ack rises on the edge that samples the request and writes the register
    integer     reg_edge = 0;
    integer     ack_edge = 0;
    reg  [31:0] read_data;

    always @(posedge reg_clk) reg_edge = $time;

    always @(posedge reg_ack) ack_edge = reg_edge;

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
            @(negedge reg_clk);
            while (reg_ack !== 1'b1 && waited < 50) begin
                waited = waited + 1;
                @(negedge reg_clk);
            end
            if (reg_ack !== 1'b1) fail("no reg_ack");
            read_data = reg_rdata;
            @(posedge reg_clk);
            #1000;
            reg_req = 1'b0;
            reg_we = 1'b0;
        end
    endtask

    // Switch timing: the first core clock edge after the write that the new source makes
    reg     target = 1'b0;
    reg     watching = 1'b0;
    integer completed = 0;
    integer longest_switch = 0;
    integer switch_time;

    always @(posedge core_clock) begin
        if (watching && completed == 0 && (target ? gated_b : gated_a) === 1'b1) completed = $time;
    end

    // The old source must not reach the core once the new one runs
    always @(posedge gated_a) begin
        if (monitor_on && completed != 0 && target == 1'b1) fail("clk_a on the core after the switch to clk_b");
    end

    always @(posedge gated_b) begin
        if (monitor_on && completed != 0 && target == 1'b0) fail("clk_b on the core after the switch to clk_a");
    end

    task read_status;
        input expected;
        integer polls;
        begin
            polls = 0;
            access(1'b0, 10'h003, 32'd0);
            while ((read_data[10] !== 1'b0 || read_data[9] !== expected || read_data[8] !== 1'b1) && polls < 40) begin
                polls = polls + 1;
                access(1'b0, 10'h003, 32'd0);
            end
            if (polls == 40) fail("STATUS never showed the source settled and the core ready");
        end
    endtask

    task switch_to;
        input value;
        integer waited;
        begin
            new_clk_b_phase;
            #({$random(seed)} % 8000);
            switching = 1'b1;
            target = value;
            completed = 0;
            watching = 1'b1;
            access(1'b1, 10'h001, {31'd0, value});
            waited = 0;
            while (completed == 0 && waited < 4 * SWITCH_LIMIT) begin
                #100;
                waited = waited + 100;
            end
            watching = 1'b0;
            if (completed == 0) begin
                fail("the new source never reached the core");
            end else begin
                switch_time = completed - ack_edge;
                if (switch_time > longest_switch) longest_switch = switch_time;
                if (switch_time > SWITCH_LIMIT) fail("switch took more than 8 clk_b cycles");
            end
            // Four clk_b cycles for the old side's synchronizers to see the new source running
            #(4 * CLK_B_PERIOD);
            switching = 1'b0;
        end
    endtask

    integer index;

    initial begin
        // Both resets with every clock running
        #40000;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        read_status(1'b0);
        access(1'b0, 10'h000, 32'd0);
        if (read_data !== 32'h0B1C0128) fail("ID");
        monitor_on = 1'b1;

        for (index = 0; index < switches; index = index + 1) begin
            switch_to(index % 2 == 0);
            if (index % 25 == 24) read_status(index % 2 == 0);
        end
        read_status(1'b0);

        $display("switches %0d, clk_a at %0d/%0d ps, limit %0d ps on every pulse", switches, half_ps, half_ps, minimum_pulse);
        $display("mux output: shortest high pulse %0d ps, shortest low pulse %0d ps (between switches %0d and %0d ps)",
                 core_high, core_low, core_high_steady, core_low_steady);
        $display("leaf flop: shortest high pulse %0d ps, shortest low pulse %0d ps (between switches %0d and %0d ps)",
                 leaf_high, leaf_low, leaf_high_steady, leaf_low_steady);
        $display("SRAM clock pin: shortest high pulse %0d ps, shortest low pulse %0d ps (between switches %0d and %0d ps)",
                 sram_high, sram_low, sram_high_steady, sram_low_steady);
        if (half_ps == 455)
            $display("against release 1.3 (%0d, %0d and %0d ps): mux output %0s, leaf flop %0s, SRAM clock pin %0s",
                     RELEASE_MUX, RELEASE_LEAF, RELEASE_SRAM, (core_high < RELEASE_MUX || core_low < RELEASE_MUX) ? "worse" : "not worse",
                     (leaf_high < RELEASE_LEAF || leaf_low < RELEASE_LEAF) ? "worse" : "not worse",
                     (sram_high < RELEASE_SRAM || sram_low < RELEASE_SRAM) ? "worse" : "not worse");
        $display("longest switch %0d ps, %0d.%02d clk_b cycles from the acknowledging reg_clk edge (limit 8)",
                 longest_switch, longest_switch / CLK_B_PERIOD, (longest_switch % CLK_B_PERIOD) * 100 / CLK_B_PERIOD);
        if (core_high == 1000000 || leaf_high == 1000000 || sram_high == 1000000) fail("no pulse measured");
        if (errors == 0) $display("PASS clock_switch");
        else $display("FAIL clock_switch: %0d errors", errors);
        $finish;
    end

    initial begin
        #1;
        #(switches * 200000 + 2000000);
        $display("FAIL clock_switch: watchdog");
        $finish;
    end

endmodule

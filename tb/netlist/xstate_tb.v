// Four-state reset simulation of the citron_bic netlist
//
// Every flop and SRAM word starts at X. The resets are applied at their minimum lengths with
// all clocks running: both together (40 ns) from time 0, then the core reset alone (20 ns) and
// the register reset alone (32 ns). From the first release on, the control outputs out_valid and
// reg_ack must be 0 or 1 at every change and every clock edge, and ID must read 0x0B1C0128.
`timescale 1ps/1ps
module xstate_tb;

    localparam CYCLES_AFTER_RESET = 300;

    reg clk_a = 1'b0;
    reg clk_b = 1'b0;
    reg reg_clk = 1'b0;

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

    integer errors = 0;

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20) $display("ERROR %0t ps: %0s", $time, message);
        end
    endtask

    // Control outputs, at every change and at every edge of the clock that launches them
    reg monitor_on = 1'b0;

    always @(out_valid or reg_ack) begin
        if (monitor_on && (^out_valid === 1'bx)) fail("out_valid unknown");
        if (monitor_on && (^reg_ack === 1'bx)) fail("reg_ack unknown");
    end

    always @(negedge clk_a) begin
        if (monitor_on && ^out_valid === 1'bx) fail("out_valid unknown at a clk_a edge");
        if (monitor_on && out_valid === 1'b1 && ^out_data === 1'bx) fail("out_data unknown while out_valid is high");
    end

    always @(negedge reg_clk) begin
        if (monitor_on && ^reg_ack === 1'bx) fail("reg_ack unknown at a reg_clk edge");
        if (monitor_on && reg_ack === 1'b1 && ^reg_rdata === 1'bx) fail("reg_rdata unknown while reg_ack is high");
    end

    // Register port, with reg_req dropped in the cycle after reg_ack
    reg [31:0] read_data;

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

    task read_id;
        begin
            access(1'b0, 10'h000, 32'd0);
            if (read_data !== 32'h0B1C0128) fail("ID did not read 0x0B1C0128");
            $display("%0t ps: ID reads 0x%08h", $time, read_data);
        end
    endtask

    task run_cycles;
        input integer cycles;
        integer index;
        begin
            for (index = 0; index < cycles; index = index + 1) @(posedge clk_a);
        end
    endtask

    initial begin
        $display("timing: unit delays of the cell models, no SDF");

        // Both resets, 40 ns from time 0
        #40000;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        monitor_on = 1'b1;
        run_cycles(CYCLES_AFTER_RESET);
        read_id;

        // Core reset alone, 20 ns
        @(posedge clk_a);
        rst_core_n = 1'b0;
        #20000;
        rst_core_n = 1'b1;
        run_cycles(CYCLES_AFTER_RESET);

        // Register reset alone, 32 ns
        @(posedge reg_clk);
        rst_reg_n = 1'b0;
        #32000;
        rst_reg_n = 1'b1;
        run_cycles(CYCLES_AFTER_RESET);
        read_id;

        if (errors == 0) $display("PASS xstate");
        else $display("FAIL xstate: %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL xstate: watchdog");
        $finish;
    end

endmodule

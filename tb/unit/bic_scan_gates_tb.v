// Shift: every ICGx1 of the block passes each scan_clk edge
`timescale 1ps/1ps
module bic_scan_gates_tb;

    localparam SHIFT_CYCLES = 100;
    // The two source ICGs of the clock mux (ICGx1_ASAP7_75t_SL) keep SE at 0 and are not counted
    localparam GATES = 27;

    reg clk_a = 1'b0;
    reg clk_b = 1'b0;
    reg reg_clk = 1'b0;
    reg scan_clk = 1'b0;

    always #455 clk_a = ~clk_a;
    always #568 clk_b = ~clk_b;
    always #4000 reg_clk = ~reg_clk;

    initial begin
        #2500;
        forever #5000 scan_clk = ~scan_clk;
    end

    wire [31:0] out_data;
    wire        out_valid;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [15:0] scan_out;

    citron_bic u_dut (
        .in_data(28'h5A5A5A5),
        .in_valid(1'b1),
        .out_data(out_data),
        .out_valid(out_valid),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr(10'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .clk_a(clk_a),
        .clk_b(clk_b),
        .reg_clk(reg_clk),
        .scan_clk(scan_clk),
        .rst_core_n(1'b1),
        .rst_reg_n(1'b1),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(16'hA5C3),
        .scan_out(scan_out)
    );

    // Bench fault: one gate's latch held shut, which must fail. SE itself cannot be forced here,
    // since the simulator joins it with scan_en across the ports.
    initial begin
        if ($test$plusargs("fault_gate_shut"))
            force u_dut.u_lockin.u_snapshot_gate.u_icg.open = 1'b0;
    end

    reg     counting = 1'b0;
    event   report;
    integer gates = 0;
    integer errors = 0;
    integer core_edges = 0;

    always @(posedge u_dut.core_clk)
        if (counting)
            core_edges = core_edges + 1;

    initial begin
        repeat (3) @(negedge scan_clk);
        counting = 1'b1;
        repeat (SHIFT_CYCLES) @(negedge scan_clk);
        counting = 1'b0;
        -> report;
        #1;
        $display("INFO %0d core clock edges, %0d gates counted, %0d of them not passing every edge", core_edges, gates, errors);
        if (core_edges != SHIFT_CYCLES || gates != GATES)
            errors = errors + 1;
        if (errors == 0)
            $display("PASS bic_scan_gates");
        else
            $display("FAIL bic_scan_gates, %0d errors", errors);
        $finish;
    end

endmodule

// The ICG model of bic_lockin_icg_model.v with edge counts, for bic_scan_gates_tb
`timescale 1ps/1ps
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);
    reg open;

    always @(*) begin
        if (!CLK)
            open = ENA | SE;
    end

    assign GCLK = CLK & open;

    integer clock_edges = 0;
    integer gated_edges = 0;

    // Only rises to 1 count, since a rise to X would pass an unknown enable
    always @(posedge CLK)
        if (bic_scan_gates_tb.counting && CLK === 1'b1)
            clock_edges = clock_edges + 1;

    always @(posedge GCLK)
        if (bic_scan_gates_tb.counting && GCLK === 1'b1)
            gated_edges = gated_edges + 1;

    always @(bic_scan_gates_tb.report) begin
        $display("ICG %m: %0d clock edges, %0d passed", clock_edges, gated_edges);
        bic_scan_gates_tb.gates = bic_scan_gates_tb.gates + 1;
        if (clock_edges != bic_scan_gates_tb.SHIFT_CYCLES || gated_edges != clock_edges)
            bic_scan_gates_tb.errors = bic_scan_gates_tb.errors + 1;
    end
endmodule

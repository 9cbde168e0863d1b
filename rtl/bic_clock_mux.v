// Glitch-free core clock mux of clk_a and clk_b, with scan_clk as a third
// input in test mode, and the test mux of reg_clk. Each source has its own ICG.
// A side enables its ICG only when it sees the select for itself and the other
// side's running flag low, both through two-flop synchronizers on its own clock,
// so a source stops on its own low phase and the other starts at least two of
// its own cycles later.
module bic_clock_mux (
    input  clk_a,
    input  clk_b,
    input  scan_clk,
    input  reg_clk,
    input  scan_mode,
    input  power_on_reset,
    input  select,
    output core_clk,
    output reg_clock,
    output a_running,
    output b_running
);

    // Resets of the select synchronizers, only when both resets are asserted
    wire reset_a;
    wire reset_b;

    bic_reset_sync u_reset_a (
        .clk(clk_a),
        .reset_in(power_on_reset),
        .release_enable(1'b1),
        .scan_mode(scan_mode),
        .reset_out(reset_a)
    );

    bic_reset_sync u_reset_b (
        .clk(clk_b),
        .reset_in(power_on_reset),
        .release_enable(1'b1),
        .scan_mode(scan_mode),
        .reset_out(reset_b)
    );

    // Running flags, registered copies of the enables
    reg a_on;
    reg b_on;

    // Side A; both select copies reset to clk_a, so a power-on reset stops B and A starts once it sees B stopped
    wire select_seen_a;
    wire b_seen_a;
    wire enable_a;

    bic_sync u_select_a (
        .clk(clk_a),
        .reset(reset_a),
        .d(select),
        .q(select_seen_a)
    );

    bic_sync u_b_running_a (
        .clk(clk_a),
        .reset(1'b0),
        .d(b_on),
        .q(b_seen_a)
    );

    assign enable_a = ~select_seen_a & ~b_seen_a;

    always @(posedge clk_a) begin
        a_on <= enable_a;
    end

    // Side B
    wire select_seen_b;
    wire a_seen_b;
    wire enable_b;

    bic_sync u_select_b (
        .clk(clk_b),
        .reset(reset_b),
        .d(select),
        .q(select_seen_b)
    );

    bic_sync u_a_running_b (
        .clk(clk_b),
        .reset(1'b0),
        .d(a_on),
        .q(a_seen_b)
    );

    assign enable_b = select_seen_b & ~a_seen_b;

    always @(posedge clk_b) begin
        b_on <= enable_b;
    end

    assign a_running = a_on;
    assign b_running = b_on;

    // Root cells; the source ICGs keep SE at 0 because in shift SE would pass clk_a and clk_b
    wire gate_enable_a = enable_a & ~scan_mode;
    wire gate_enable_b = enable_b & ~scan_mode;
    wire gated_a;
    wire gated_b;
    wire scan_mode_n;

    ICGx1_ASAP7_75t_SL u_gate_a (
        .CLK(clk_a),
        .ENA(gate_enable_a),
        .SE(1'b0),
        .GCLK(gated_a)
    );

    ICGx1_ASAP7_75t_SL u_gate_b (
        .CLK(clk_b),
        .ENA(gate_enable_b),
        .SE(1'b0),
        .GCLK(gated_b)
    );

    INVx1_ASAP7_75t_SL u_reg_scan_inv (
        .A(scan_mode),
        .Y(scan_mode_n)
    );

    // Core clock through a NAND2 and a NAND3 rather than an OR3, which took 10 ps from every low phase at SS.
    // Both NANDs rise slower than they fall, and in the inverting pair each source edge makes one rising and
    // one falling output, so the mismatches largely cancel. clk_a has no margin on its 454.5 ps phases, so it
    // takes pin A of both NANDs, the pin with the smallest mismatch.
    wire passed_a_n;
    wire passed_b_n;
    wire passed_scan_n;

    NAND2x1_ASAP7_75t_SL u_pass_a (
        .A(gated_a),
        .B(scan_mode_n),
        .Y(passed_a_n)
    );

    NAND2x1_ASAP7_75t_SL u_pass_b (
        .A(gated_b),
        .B(scan_mode_n),
        .Y(passed_b_n)
    );

    NAND2x1_ASAP7_75t_SL u_scan_and (
        .A(scan_clk),
        .B(scan_mode),
        .Y(passed_scan_n)
    );

    NAND3x2_ASAP7_75t_SL u_clock_or (
        .A(passed_a_n),
        .B(passed_b_n),
        .C(passed_scan_n),
        .Y(core_clk)
    );

    // Register clock test mux
    AO22x1_ASAP7_75t_SL u_reg_clock_mux (
        .A1(reg_clk),
        .A2(scan_mode_n),
        .B1(scan_clk),
        .B2(scan_mode),
        .Y(reg_clock)
    );

endmodule

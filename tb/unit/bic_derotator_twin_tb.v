// Gated derotator against a twin with every gate held open by scan_en
`timescale 1ps/1ps
module bic_derotator_twin_tb;

    localparam LATENCY = 6;
    localparam CYCLES = 20000;

    reg clk = 1'b0;
    always #500 clk = ~clk;

    reg         reset = 1'b1;
    reg         load = 1'b0;
    reg  [31:0] bin_data = 32'd0;
    reg  [6:0]  bin_index = 7'd0;
    reg  [6:0]  block_phase = 7'd0;
    wire [33:0] gated_out;
    wire [33:0] open_out;

    bic_lockin_derotator u_gated (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .load(load),
        .bin_data(bin_data),
        .bin_index(bin_index),
        .block_phase(block_phase),
        .derotated(gated_out)
    );

    bic_lockin_derotator u_open (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b1),
        .load(load),
        .bin_data(bin_data),
        .bin_index(bin_index),
        .block_phase(block_phase),
        .derotated(open_out)
    );

    // Bench fault: stage 4 opens a cycle early, which must fail
    wire early_enable = u_gated.reset | u_gated.load_delay[3];

    initial begin
        if ($test$plusargs("fault_stage_early"))
            force u_gated.u_stage_4_gate.u_icg.ENA = early_enable;
    end

    // Load patterns: single watched bins, bins on consecutive positions, gaps shorter than the
    // pipeline, and long idle stretches; resets at random, also with loads in flight
    integer cycle = 0;
    integer mode = 0;
    integer errors = 0;
    integer compared = 0;
    integer skipped = 0;
    reg [LATENCY:0] load_history = 0;
    reg [LATENCY:0] reset_history = 0;

    always @(posedge clk) begin
        #100;
        cycle = cycle + 1;
        if (cycle % 1000 == 0)
            mode = $random & 3;
        case (mode)
            0: load = ($random % 40) == 0;
            1: load = ($random & 1);
            2: load = (cycle % 7) < 2;
            default: load = (cycle % 128 == 20) || (cycle % 128 == 80);
        endcase
        bin_data = $random;
        bin_index = $random;
        if (cycle % 128 == 0)
            block_phase = $random;
        reset = (cycle < 4) || ($random % 700) == 0;
    end

    // The lock-in adds the output six cycles after a watched bin, unless a reset in between cleared
    // its match tag. At the falling edge, history bit j holds the cycle j + 1 back.
    always @(negedge clk) begin
        if (load_history[LATENCY - 1] && cycle > 8) begin
            if (|reset_history[LATENCY - 1:0])
                skipped = skipped + 1;
            else begin
                compared = compared + 1;
                if (gated_out !== open_out) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("ERROR cycle %0d: gated derotator gives %h, open twin %h", cycle, gated_out, open_out);
                end
            end
        end
        load_history = {load_history[LATENCY-1:0], load};
        reset_history = {reset_history[LATENCY-1:0], reset};
        if (cycle == CYCLES) begin
            $display("INFO %0d watched bins compared, %0d cut by a reset", compared, skipped);
            if (compared < 2000)
                errors = errors + 1;
            if (errors == 0)
                $display("PASS bic_derotator_twin");
            else
                $display("FAIL bic_derotator_twin, %0d errors", errors);
            $finish;
        end
    end

endmodule

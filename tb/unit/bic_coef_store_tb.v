// Unit bench of bic_coef_store: drives one stimulus line a cycle and prints the outputs
`timescale 1ns/1ps
module bic_coef_store_tb;

    reg         clk = 1'b0;
    reg         reset;
    reg  [6:0]  coef_address;
    wire [31:0] coef_data;
    wire        coef_unity;
    reg         block_boundary;
    reg  [6:0]  fit_address;
    reg         fit_write;
    reg  [63:0] fit_wdata;
    reg         fit_read;
    wire [63:0] fit_rdata;
    reg         fit_start;
    reg         fit_done;
    reg         host_write;
    reg  [6:0]  host_index;
    reg  [31:0] host_data;
    reg         host_swap;
    wire        bank0_valid;
    wire        bank1_valid;
    wire        active_bank;

    // Stimulus line: flags, read address, fitter address, host index, host data, fitter data
    reg  [191:0] stimulus [0:65535];
    reg  [1023:0] path;
    integer cycles;
    integer cycle;

    bic_coef_store dut (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .coef_address(coef_address),
        .coef_data(coef_data),
        .coef_unity(coef_unity),
        .block_boundary(block_boundary),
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

    always #0.5 clk = ~clk;

    initial begin
        if (!$value$plusargs("stimulus=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("BENCH FAIL missing plusargs");
            $finish;
        end
        $readmemh(path, stimulus);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            {reset, block_boundary, fit_write, fit_read, fit_start, fit_done, host_write, host_swap} = stimulus[cycle][191:184];
            coef_address = stimulus[cycle][182:176];
            fit_address = stimulus[cycle][174:168];
            host_index = stimulus[cycle][166:160];
            host_data = stimulus[cycle][159:128];
            fit_wdata = stimulus[cycle][63:0];
            @(posedge clk);
            #0.1;
            $display("OUT %0d %h %b %h %b%b%b", cycle, coef_data, coef_unity, fit_rdata, bank0_valid, bank1_valid, active_bank);
        end
        $display("BENCH DONE");
        $finish;
    end

endmodule

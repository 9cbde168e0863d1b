// Single-port SRAM 128x64
module bic_sram_sp128x64 (
    input         clk,
    input         scan_en,
    input         enable,
    input         write,
    input  [6:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    // The macro charges every clock edge, enabled or not, so its clock stops with ce_in
    wire bank_clk;

    bic_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(bank_clk)
    );

    fakeram7_128x64 u_macro (
        .clk     (bank_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule

// Two-port SRAM 128x64, one clock, WIDTH low bits used
module bic_sram_tp128x64 #(
    parameter WIDTH = 64
) (
    input              clk,
    input              scan_en,
    input              read_enable,
    input  [6:0]       read_address,
    output [WIDTH-1:0] read_data,
    input              write_enable,
    input  [6:0]       write_address,
    input  [WIDTH-1:0] write_data
);

    wire [63:0] macro_read_data;
    wire [63:0] macro_write_data;
    wire [63:0] macro_write_mask;

    // Unused bits
    generate
        if (WIDTH < 64) begin : g_narrow
            wire [63 - WIDTH:0] unused_read_data;
            assign macro_write_data = {{(64 - WIDTH){1'b0}}, write_data};
            assign macro_write_mask = {{(64 - WIDTH){1'b0}}, {WIDTH{1'b1}}};
            assign unused_read_data = macro_read_data[63:WIDTH];
        end else begin : g_full
            assign macro_write_data = write_data;
            assign macro_write_mask = {64{1'b1}};
        end
    endgenerate

    assign read_data = macro_read_data[WIDTH-1:0];

    // Each port's clock stops while the port is idle
    wire read_clk;
    wire write_clk;

    bic_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_enable),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    bic_clock_gate u_write_gate (
        .clk(clk),
        .enable(write_enable),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (macro_read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  (macro_write_mask)
    );

endmodule

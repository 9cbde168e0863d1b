// Output stage: keeps positions 16 to 111 of valid blocks and registers out_*
module bic_output (
    input             clk,
    input             reset,
    input             scan_en,
    input      [31:0] sample_data,
    input             sample_valid,
    input             sample_first,
    input             flush,
    output reg [31:0] out_data,
    output reg        out_valid
);

    localparam FIRST_KEPT = 7'd16;
    localparam LAST_KEPT = 7'd111;

    // Position in the block; the valid tag holds for the whole slot and drops at its end.
    // A flush or a dropped block stops a block only until its first kept sample has
    // left, and from then on the block leaves whole.
    reg [6:0] position_next;
    reg       dropped;

    wire [6:0] position = sample_first ? 7'd0 : position_next;
    wire       block_dropped = flush | (dropped & ~sample_first);
    wire       continuing = out_valid & ~sample_first;
    wire       kept_position = (position >= FIRST_KEPT) & (position <= LAST_KEPT);
    wire       keep = kept_position & (continuing | (sample_valid & ~block_dropped));

    always @(posedge clk) begin
        if (reset) begin
            position_next <= 7'd0;
            dropped <= 1'b0;
        end else begin
            position_next <= position + 7'd1;
            dropped <= block_dropped;
        end
    end

    // Output register, zero outside kept samples. The data register is clocked for
    // kept samples, the cycle after the last one and the reset, which are every edge
    // on which it can change; out_valid stays on the free clock.
    wire data_clk;

    bic_clock_gate u_data_gate (
        .clk(clk),
        .enable(reset | keep | out_valid),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        if (reset)
            out_data <= 32'd0;
        else
            out_data <= keep ? sample_data : 32'd0;
    end

    always @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else
            out_valid <= keep;
    end

endmodule

// Watches one clock gate: its edges against the specified enable, and the flops behind it
`timescale 1ps/1ps
module bic_gate_monitor #(
    parameter WIDTH = 1,
    parameter NAME = "gate"
) (
    input             clk,
    input             gated_clk,
    input             active,
    input             allowed,
    input             required,
    input [WIDTH-1:0] group
);

    integer errors = 0;
    integer open_edges = 0;
    integer closed_edges = 0;
    integer gated_edges = 0;
    integer clock_edges = 0;

    reg             allowed_at_edge = 1'b0;
    reg             required_at_edge = 1'b0;
    reg [WIDTH-1:0] group_at_edge;
    reg             sampled = 1'b0;

    task report_error;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 5)
                $display("ERROR %0t ps %0s (%m): %0s", $time, NAME, message);
        end
    endtask

    always @(posedge gated_clk)
        gated_edges = gated_edges + 1;

    // Design flops change only after the active region of the edge, so these are the values before it
    always @(posedge clk) begin
        clock_edges = clock_edges + 1;
        allowed_at_edge = allowed;
        required_at_edge = required;
        group_at_edge = group;
        sampled = active;
    end

    // The cycle is judged at the falling edge, once the flops behind the gate have settled
    always @(negedge clk) begin
        if (sampled && active) begin
            if (gated_edges > 1)
                report_error("two gated edges in one cycle");
            if (gated_edges == 1) begin
                open_edges = open_edges + 1;
                if (allowed_at_edge !== 1'b1)
                    report_error("gated clock edge with the enable low");
            end else begin
                closed_edges = closed_edges + 1;
                if (required_at_edge === 1'b1)
                    report_error("no gated clock edge with the enable high");
                if (group !== group_at_edge)
                    report_error("flops behind the gate changed while it was closed");
            end
        end
        gated_edges = 0;
    end

endmodule

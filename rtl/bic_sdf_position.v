// Slot position of the words at a fixed number of cycles behind the input port
module bic_sdf_position #(
    parameter WIDTH = 7,
    parameter OFFSET = 0,
    parameter AHEAD = 0
) (
    input              clk,
    input              reset,
    input              first,
    output [WIDTH-1:0] position
);

    // Position 0 reaches this point OFFSET cycles after the port's first word,
    // so the cycle after that word sees position 1 - OFFSET.
    localparam integer START = (1024 + 1 - OFFSET) % (1 << WIDTH);
    localparam [WIDTH-1:0] START_POSITION = START[WIDTH-1:0];

    reg  [WIDTH-1:0] count;
    wire [WIDTH-1:0] count_next = reset ? {WIDTH{1'b0}} : first ? START_POSITION : count + 1'b1;

    always @(posedge clk)
        count <= count_next;

    // AHEAD gives the position of the next cycle, for selects that are
    // registered where they are used.
    assign position = AHEAD != 0 ? count_next : count;

endmodule

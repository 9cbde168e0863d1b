// Valid, first, block number and position tags of a transform, LATENCY cycles behind its input
module bic_sdf_tags #(
    parameter LATENCY = 144
) (
    input            clk,
    input            reset,
    input            flush,
    input            in_valid,
    input            in_first,
    input      [1:0] in_block,
    input      [3:0] dropped,
    output           out_valid,
    output           out_dropped,
    output reg       out_first,
    output reg [1:0] out_block,
    output reg [6:0] out_position
);

    // A block's tags wait in one of two entries until its first word leaves.
    // LATENCY lies between 128 and 256, so with slots 128 cycles apart the entry
    // taken two blocks back is free again. Only a flush can bring two firsts
    // closer, and the block it then overwrites has been dropped anyway.
    localparam [7:0] COUNT_START = LATENCY - 2;

    reg       slot_valid;
    reg       entry_select;
    reg [1:0] entry_busy;
    reg [1:0] entry_valid;
    reg [7:0] entry_count0;
    reg [7:0] entry_count1;
    reg [1:0] entry_block0;
    reg [1:0] entry_block1;

    wire       fire0 = entry_busy[0] && entry_count0 == 8'd0;
    wire       fire1 = entry_busy[1] && entry_count1 == 8'd0;
    wire       fire = fire0 || fire1;
    wire       fire_valid = fire0 ? entry_valid[0] : entry_valid[1];
    wire       take0 = in_first && !entry_select;
    wire       take1 = in_first && entry_select;
    wire       slot_end = out_position == 7'd127;

    // Entries
    always @(posedge clk) begin
        if (reset) begin
            entry_select <= 1'b0;
            entry_busy <= 2'b00;
            entry_valid <= 2'b00;
            entry_count0 <= 8'd0;
            entry_count1 <= 8'd0;
            entry_block0 <= 2'd0;
            entry_block1 <= 2'd0;
        end else begin
            if (in_first)
                entry_select <= !entry_select;

            if (take0) begin
                entry_busy[0] <= 1'b1;
                entry_valid[0] <= in_valid;
                entry_block0 <= in_block;
                entry_count0 <= COUNT_START;
            end else begin
                if (fire0)
                    entry_busy[0] <= 1'b0;
                if (flush)
                    entry_valid[0] <= 1'b0;
                entry_count0 <= entry_count0 - 1'b1;
            end

            if (take1) begin
                entry_busy[1] <= 1'b1;
                entry_valid[1] <= in_valid;
                entry_block1 <= in_block;
                entry_count1 <= COUNT_START;
            end else begin
                if (fire1)
                    entry_busy[1] <= 1'b0;
                if (flush)
                    entry_valid[1] <= 1'b0;
                entry_count1 <= entry_count1 - 1'b1;
            end
        end
    end

    // Output slot
    // A flush drops the blocks that have not fired yet. The block in the slot
    // goes on, and the output stage decides whether it leaves. A block that the
    // framer marks dropped reads as not valid from then on.
    always @(posedge clk) begin
        if (reset) begin
            slot_valid <= 1'b0;
            out_first <= 1'b0;
            out_block <= 2'd0;
            out_position <= 7'd0;
        end else begin
            out_first <= fire;
            if (fire) begin
                slot_valid <= fire_valid && !flush;
                out_block <= fire0 ? entry_block0 : entry_block1;
                out_position <= 7'd0;
            end else begin
                if (slot_end)
                    slot_valid <= 1'b0;
                out_position <= out_position + 1'b1;
            end
        end
    end

    assign out_valid = slot_valid && !dropped[out_block];
    assign out_dropped = slot_valid && dropped[out_block];

endmodule

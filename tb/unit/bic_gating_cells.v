// Behavioural models of the clock mux's SLVT cells, for the unit benches of the whole block
`timescale 1ps/1ps

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always @(CLK or ENA or SE) begin
        if (!CLK) enable_latched = ENA | SE;
    end
    assign GCLK = CLK & enable_latched;
endmodule

module INVx1_ASAP7_75t_SL (input A, output Y);
    assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_SL (input A1, input A2, input B1, input B2, output Y);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

module NAND2x1_ASAP7_75t_SL (input A, input B, output Y);
    assign Y = ~(A & B);
endmodule

module NAND3x2_ASAP7_75t_SL (input A, input B, input C, output Y);
    assign Y = ~(A & B & C);
endmodule

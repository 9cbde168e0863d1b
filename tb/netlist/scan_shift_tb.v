// Shift simulation of every scan chain of the citron_bic netlist
//
// A random pattern goes into all 16 chains at once, and each scan_out is searched for it at
// every shift count and both polarities. A chain passes when the pattern comes back exactly
// at the length and polarity that scan_chains.py traced in the netlist. clk_a, clk_b and
// reg_clk run throughout, so a functional clock that leaks onto either tree shows up as a
// wrong length.
`timescale 1ps/1ps
module scan_shift_tb;

    localparam CHAINS = 16;
    localparam PATTERN = 300;
    localparam MARGIN = 50;
    localparam MOST_SHIFTS = 8192;

    // Clocks; scan_clk at 10 ns, the functional ones at their own periods
    reg scan_clk = 1'b0;
    reg clk_a = 1'b0;
    reg clk_b = 1'b0;
    reg reg_clk = 1'b0;

    initial begin
        #2500;
        forever #5000 scan_clk = ~scan_clk;
    end

    initial begin
        #137;
        forever #455 clk_a = ~clk_a;
    end

    initial begin
        #301;
        forever #568 clk_b = ~clk_b;
    end

    initial begin
        #1000;
        forever #4000 reg_clk = ~reg_clk;
    end

    // Device in shift
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        out_valid;
    wire [31:0] out_data;

    citron_bic dut (
        .clk_a(clk_a),
        .clk_b(clk_b),
        .reg_clk(reg_clk),
        .scan_clk(scan_clk),
        .rst_core_n(1'b1),
        .rst_reg_n(1'b1),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .in_valid(1'b0),
        .in_data(28'd0),
        .out_valid(out_valid),
        .out_data(out_data),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr(10'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata)
    );

    // Chain lengths and polarities from the netlist, two words a chain
    reg [15:0]   chain_table [0:2 * CHAINS - 1];
    reg [8*1024-1:0] chain_file;
    integer      seed = 1;

    // Shift count n drives bit n on the falling edge before rising edge n, and first samples
    // scan_out there, so a chain of length L shows bit n at the sample of count n + L.
    reg [CHAINS-1:0] driven [0:MOST_SHIFTS-1];
    reg [CHAINS-1:0] sampled [0:MOST_SHIFTS-1];
    integer shift;
    integer shifts;

    integer chain;
    integer length;
    integer polarity;
    integer position;
    integer inverted;
    integer found_length;
    integer found_polarity;
    integer found;
    integer errors = 0;
    reg     agree;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("FAIL scan_shift: no +chains file");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        for (chain = 0; chain < 2 * CHAINS; chain = chain + 1) chain_table[chain] = 16'hxxxx;
        $readmemh(chain_file, chain_table);

        // Enough shifts for the longest traced chain, and a margin for a chain longer than traced
        shifts = PATTERN + MARGIN;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^chain_table[2 * chain] !== 1'bx && PATTERN + chain_table[2 * chain] + MARGIN > shifts) begin
                shifts = PATTERN + chain_table[2 * chain] + MARGIN;
            end
        end
        if (shifts > MOST_SHIFTS) shifts = MOST_SHIFTS;
        $display("timing: unit delays of the cell models, no SDF; seed %0d, pattern of %0d bits, %0d shifts",
                 seed, PATTERN, shifts);

        for (shift = 0; shift < shifts; shift = shift + 1) begin
            @(negedge scan_clk);
            sampled[shift] = scan_out;
            driven[shift] = $random(seed);
            scan_in = driven[shift];
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = chain_table[2 * chain];
            polarity = chain_table[2 * chain + 1];
            found = 0;
            found_length = -1;
            found_polarity = -1;
            for (position = 1; position + PATTERN <= shifts; position = position + 1) begin
                for (inverted = 0; inverted < 2; inverted = inverted + 1) begin
                    agree = 1'b1;
                    for (shift = 0; shift < PATTERN && agree; shift = shift + 1) begin
                        if (sampled[shift + position][chain] !== (driven[shift][chain] ^ inverted[0])) agree = 1'b0;
                    end
                    if (agree) begin
                        found = found + 1;
                        found_length = position;
                        found_polarity = inverted;
                    end
                end
            end
            if (^chain_table[2 * chain] === 1'bx || length == 0) begin
                $display("chain %2d: FAIL, not traced in the netlist, pattern found %0d times", chain, found);
                errors = errors + 1;
            end else if (found != 1) begin
                $display("chain %2d: FAIL, netlist %0d flops %0s, pattern found %0d times", chain, length,
                         polarity ? "inverting" : "non-inverting", found);
                errors = errors + 1;
            end else if (found_length != length || found_polarity != polarity) begin
                $display("chain %2d: FAIL, netlist %0d flops %0s, measured %0d %0s", chain, length,
                         polarity ? "inverting" : "non-inverting", found_length,
                         found_polarity ? "inverting" : "non-inverting");
                errors = errors + 1;
            end else begin
                $display("chain %2d: netlist %0d flops, measured %0d, %0s", chain, length, found_length,
                         polarity ? "inverting" : "non-inverting");
            end
        end

        if (errors == 0) $display("PASS scan_shift");
        else $display("FAIL scan_shift: %0d of %0d chains", errors, CHAINS);
        $finish;
    end

endmodule

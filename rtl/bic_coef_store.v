// Coefficient store: two single-port banks, one read by the bin multiply at the
// bins' positions and the other open to the fitter or the host. A swap asked for
// by the fitter or the host waits for the next block boundary, and the read in
// that cycle already goes to the new bank, so a block never mixes two banks.
// Until a valid bank is active the multiply is told to use unity.
module bic_coef_store (
    input         clk,
    input         reset,
    input         scan_en,
    input  [6:0]  coef_address,
    output [31:0] coef_data,
    output        coef_unity,
    input         block_boundary,
    input  [6:0]  fit_address,
    input         fit_write,
    input  [63:0] fit_wdata,
    input         fit_read,
    output [63:0] fit_rdata,
    input         fit_start,
    input         fit_done,
    input         host_write,
    input  [6:0]  host_index,
    input  [31:0] host_data,
    input         host_swap,
    output        bank0_valid,
    output        bank1_valid,
    output        active_bank
);

    reg       active;
    reg       swap_pending;
    reg [1:0] valid;
    reg       read_bank_last;
    reg       unity_last;

    // Bank roles in this cycle
    wire swap_now = block_boundary & swap_pending;
    wire read_bank = active ^ swap_now;
    wire idle_bank = ~read_bank;

    // Idle-bank access, the fitter ahead of the host
    wire        idle_write = fit_write | host_write;
    wire        idle_enable = fit_write | fit_read | host_write;
    wire [6:0]  host_address = {host_index[0], host_index[1], host_index[2], host_index[3], host_index[4], host_index[5], host_index[6]};
    wire [6:0]  idle_address = (fit_write | fit_read) ? fit_address : host_address;
    wire [63:0] idle_data = fit_write ? fit_wdata : {host_data, host_data};

    wire [63:0] read_data_0;
    wire [63:0] read_data_1;

    bic_sram_sp128x64 u_bank0 (
        .clk(clk),
        .scan_en(scan_en),
        .enable(read_bank == 1'b0 ? 1'b1 : idle_enable),
        .write(read_bank == 1'b0 ? 1'b0 : idle_write),
        .address(read_bank == 1'b0 ? coef_address : idle_address),
        .write_data(idle_data),
        .read_data(read_data_0)
    );

    bic_sram_sp128x64 u_bank1 (
        .clk(clk),
        .scan_en(scan_en),
        .enable(read_bank == 1'b1 ? 1'b1 : idle_enable),
        .write(read_bank == 1'b1 ? 1'b0 : idle_write),
        .address(read_bank == 1'b1 ? coef_address : idle_address),
        .write_data(idle_data),
        .read_data(read_data_1)
    );

    always @(posedge clk) begin
        read_bank_last <= read_bank;
        unity_last <= reset | ~valid[read_bank];
    end

    assign coef_data = read_bank_last ? read_data_1[31:0] : read_data_0[31:0];
    assign coef_unity = unity_last;
    assign fit_rdata = read_bank_last ? read_data_0 : read_data_1;

    // Flags. A write into a bank that waits for its swap withdraws the swap, and a
    // fit that starts then clears nothing, since its first write will. So a bank
    // that is being rewritten is never swapped in.
    wire swap_waits = swap_pending & ~swap_now;
    wire clear_idle = idle_write | (fit_start & ~swap_waits);
    wire mark_idle = fit_done | host_swap;

    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            swap_pending <= 1'b0;
            valid <= 2'b00;
        end else begin
            active <= read_bank;
            if (mark_idle)
                swap_pending <= 1'b1;
            else if (swap_now | idle_write)
                swap_pending <= 1'b0;
            if (mark_idle)
                valid[idle_bank] <= 1'b1;
            else if (clear_idle)
                valid[idle_bank] <= 1'b0;
        end
    end

    assign bank0_valid = valid[0];
    assign bank1_valid = valid[1];
    assign active_bank = active;

endmodule

// Register file and every crossing between reg_clk and the core clock. The
// register port answers from reg_clk alone. The configuration, commands and
// coefficient writes travel to the core in a holding register that stays
// stable until a toggle handshake comes back, and the lock-in results come
// back the same way as a snapshot. Level status bits cross through their own
// synchronizers, and the clock select goes straight to the mux.
module bic_regs (
    input              reg_clock,
    input              reg_reset,
    input              power_reset,
    input              scan_en,
    input              reg_req,
    input              reg_we,
    input      [9:0]   reg_addr,
    input      [31:0]  reg_wdata,
    output             reg_ack,
    output reg [31:0]  reg_rdata,
    output reg         mux_select,
    input              a_running,
    input              b_running,

    input              core_clk,
    input              core_reset,
    input              core_power_reset,
    output             clock_settled,
    output             accept,
    output reg         framer_restart,
    input              framer_restarting,
    input              underrun,
    input              overrun,
    input              fit_busy,
    input              bank0_valid,
    input              bank1_valid,
    input              active_bank,
    input              block_boundary,
    output reg         fit_enable,
    output reg [3:0]   integration,
    output reg [15:0]  pilot_level,
    output reg [55:0]  channel_bins,
    output reg         config_update,
    output             results_clear,
    output reg         host_swap,
    output reg         host_write,
    output reg [6:0]   host_index,
    output reg [31:0]  host_data,
    input              period_end,
    input      [319:0] result_i,
    input      [319:0] result_q,
    input      [15:0]  restart_sample
);

    localparam [31:0] IDENTIFICATION = 32'h0B1C0128;

    localparam [9:0] ADDRESS_ID = 10'h000;
    localparam [9:0] ADDRESS_CONTROL = 10'h001;
    localparam [9:0] ADDRESS_COMMAND = 10'h002;
    localparam [9:0] ADDRESS_STATUS = 10'h003;
    localparam [9:0] ADDRESS_INTEGRATION = 10'h004;
    localparam [9:0] ADDRESS_PILOT_LEVEL = 10'h005;
    localparam [9:0] ADDRESS_RESTART_SAMPLE = 10'h006;
    localparam [9:0] ADDRESS_COEF_INDEX = 10'h008;
    localparam [9:0] ADDRESS_COEF_DATA = 10'h009;

    // Core flops that cross, declared here for the synchronizers
    reg        cfg_ack;
    reg        snap_req;
    reg        core_in_reset;
    reg  [7:0] core_status;
    reg [15:0] restart_held;

    // Register-side flops that cross
    reg        cfg_req;
    reg        snap_ack;
    reg        switching_flag;

    // Synchronizers into the register domain
    wire       a_running_reg;
    wire       b_running_reg;
    wire       cfg_ack_reg;
    wire       snap_req_reg;
    wire       core_in_reset_reg;
    wire [7:0] status_reg;

    bic_sync u_a_running_sync (.clk(reg_clock), .reset(1'b0), .d(a_running), .q(a_running_reg));
    bic_sync u_b_running_sync (.clk(reg_clock), .reset(1'b0), .d(b_running), .q(b_running_reg));
    bic_sync u_cfg_ack_sync (.clk(reg_clock), .reset(1'b0), .d(cfg_ack), .q(cfg_ack_reg));
    bic_sync u_snap_req_sync (.clk(reg_clock), .reset(1'b0), .d(snap_req), .q(snap_req_reg));
    bic_sync u_core_reset_sync (.clk(reg_clock), .reset(1'b0), .d(core_in_reset), .q(core_in_reset_reg));

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : status_sync
            bic_sync u_sync (.clk(reg_clock), .reset(1'b0), .d(core_status[bit_index]), .q(status_reg[bit_index]));
        end
    endgenerate

    wire underrun_reg = status_reg[0];
    wire overrun_reg = status_reg[1];
    wire swap_rejected_reg = status_reg[2];
    wire bank0_valid_reg = status_reg[3];
    wire bank1_valid_reg = status_reg[4];
    wire active_bank_reg = status_reg[5];
    wire fit_busy_reg = status_reg[6];
    wire core_ready_reg = status_reg[7];

    // Register port; the acknowledge drops as soon as a reset is asserted
    reg  acknowledge;
    wire request = reg_req & ~acknowledge & ~reg_reset;
    wire write = request & reg_we;

    wire write_control = write & (reg_addr == ADDRESS_CONTROL);
    wire write_command = write & (reg_addr == ADDRESS_COMMAND);
    wire write_integration = write & (reg_addr == ADDRESS_INTEGRATION);
    wire write_pilot_level = write & (reg_addr == ADDRESS_PILOT_LEVEL);
    wire write_coef_index = write & (reg_addr == ADDRESS_COEF_INDEX);
    wire write_coef_data = write & (reg_addr == ADDRESS_COEF_DATA);
    wire write_channel_bin = write & (reg_addr[9:3] == 7'h02);
    wire write_configuration = write_control | write_integration | write_pilot_level | write_channel_bin;

    // Configuration registers
    reg        control_fit_enable;
    reg [3:0]  control_integration;
    reg [15:0] control_pilot_level;
    reg [55:0] control_bins;
    reg [6:0]  coef_index;
    integer    channel;

    always @(posedge reg_clock) begin
        if (reg_reset) begin
            control_fit_enable <= 1'b0;
            control_integration <= 4'd0;
            control_pilot_level <= 16'd0;
            control_bins <= 56'd0;
        end else begin
            if (write_control) control_fit_enable <= reg_wdata[1];
            if (write_integration) control_integration <= reg_wdata[3:0];
            if (write_pilot_level) control_pilot_level <= reg_wdata[15:0];
            for (channel = 0; channel < 8; channel = channel + 1) begin
                if (write_channel_bin & (reg_addr[2:0] == channel)) control_bins[7 * channel +: 7] <= reg_wdata[6:0];
            end
        end
    end

    // Clock select, reset only at power-on. Writes are acknowledged at least 16 ns apart and a switch
    // is over in less than 9 ns, so a second write always finds the previous switch complete.
    reg ready_blocked;

    wire mux_settled = mux_select ? (b_running_reg & ~a_running_reg) : (a_running_reg & ~b_running_reg);
    wire switching = ~mux_settled;
    wire select_change = write_control & (reg_wdata[0] != mux_select);

    always @(posedge reg_clock) begin
        if (power_reset) begin
            mux_select <= 1'b0;
            switching_flag <= 1'b1;
            ready_blocked <= 1'b0;
        end else begin
            if (write_control) mux_select <= reg_wdata[0];
            switching_flag <= switching | select_change;
            // READY stays low after a switch until the core has been seen not ready
            if (select_change) begin
                ready_blocked <= 1'b1;
            end else if (~core_ready_reg) begin
                ready_blocked <= 1'b0;
            end
        end
    end

    wire ready = core_ready_reg & ~switching & ~ready_blocked;

    // Coefficient writes and commands
    reg        coef_waiting;
    reg        coef_in_flight;
    reg [6:0]  coef_stage_index;
    reg [31:0] coef_stage_data;
    reg        coef_dropped;
    reg        config_changed;
    reg        swap_request;
    reg        clear_request;
    reg        copy_request;
    reg        core_reset_seen;

    wire coef_refused = control_fit_enable | fit_busy_reg | coef_waiting | coef_in_flight;
    wire coef_take = write_coef_data & ~coef_refused;
    wire cfg_idle = (cfg_req == cfg_ack_reg);
    wire cfg_load = cfg_idle & ~reg_reset & (config_changed | swap_request | clear_request | coef_waiting | copy_request);
    wire core_reset_end = core_reset_seen & ~core_in_reset_reg;

    always @(posedge reg_clock) begin
        if (reg_reset) begin
            coef_index <= 7'd0;
            coef_waiting <= 1'b0;
            coef_in_flight <= 1'b0;
            coef_dropped <= 1'b0;
            config_changed <= 1'b0;
            swap_request <= 1'b0;
            clear_request <= 1'b0;
            copy_request <= 1'b1;
            core_reset_seen <= 1'b0;
            cfg_req <= 1'b0;
        end else begin
            if (write_coef_index) begin
                coef_index <= reg_wdata[6:0];
            end else if (coef_take) begin
                coef_index <= coef_index + 7'd1;
            end
            coef_waiting <= (coef_waiting & ~cfg_load) | coef_take;
            if (cfg_load) begin
                coef_in_flight <= coef_waiting;
            end else if (cfg_idle) begin
                coef_in_flight <= 1'b0;
            end
            if (write_command & reg_wdata[1]) begin
                coef_dropped <= 1'b0;
            end else if (write_coef_data & coef_refused) begin
                coef_dropped <= 1'b1;
            end
            config_changed <= (config_changed & ~cfg_load) | write_configuration;
            swap_request <= (swap_request & ~cfg_load) | (write_command & reg_wdata[0]);
            clear_request <= (clear_request & ~cfg_load) | (write_command & reg_wdata[1]);
            copy_request <= (copy_request & ~cfg_load) | core_reset_end;
            core_reset_seen <= core_in_reset_reg;
            if (cfg_load) cfg_req <= ~cfg_req;
        end
    end

    always @(posedge reg_clock) begin
        if (coef_take) begin
            coef_stage_index <= coef_index;
            coef_stage_data <= reg_wdata;
        end
    end

    // Holding register, stable from the toggle of cfg_req until the core's acknowledge
    wire       holding_clock;
    reg        hold_fit_enable;
    reg [3:0]  hold_integration;
    reg [15:0] hold_pilot_level;
    reg [55:0] hold_bins;
    reg        hold_coef_valid;
    reg [6:0]  hold_coef_index;
    reg [31:0] hold_coef_data;
    reg        hold_swap;
    reg        hold_clear;
    reg        hold_config;

    bic_clock_gate u_holding_gate (
        .clk(reg_clock),
        .enable(cfg_load | reg_reset),
        .test_enable(scan_en),
        .gated_clk(holding_clock)
    );

    // In reset the commands are cleared, and the configuration follows the registers to their reset values
    always @(posedge holding_clock) begin
        hold_fit_enable <= control_fit_enable;
        hold_integration <= control_integration;
        hold_pilot_level <= control_pilot_level;
        hold_bins <= control_bins;
        hold_coef_valid <= coef_waiting & ~reg_reset;
        hold_coef_index <= coef_stage_index;
        hold_coef_data <= coef_stage_data;
        hold_swap <= swap_request & ~reg_reset;
        hold_clear <= clear_request & ~reg_reset;
        hold_config <= config_changed | copy_request;
    end

    // Snapshot receive. A toggle is captured one cycle after it is seen, and not at all if by then the
    // core is seen in reset. The core keeps the snapshot still until the acknowledge either way.
    reg         snap_arrived;
    reg         results_valid;
    reg [15:0]  snapshot_count;
    wire        result_clock;
    reg [319:0] copy_i;
    reg [319:0] copy_q;
    reg [15:0]  copy_restart_sample;

    // After a register reset the first toggle seen only sets the acknowledge, since the snapshot
    // behind it was sent before the reset and is not taken.
    reg  snap_synced;
    wire snap_new = (snap_req_reg != snap_ack);
    wire snap_capture = snap_arrived & ~core_in_reset_reg & ~reg_reset;

    always @(posedge reg_clock) begin
        if (reg_reset) begin
            snap_synced <= 1'b0;
            snap_arrived <= 1'b0;
            snap_ack <= 1'b0;
            results_valid <= 1'b0;
            snapshot_count <= 16'd0;
        end else begin
            snap_synced <= 1'b1;
            snap_arrived <= snap_synced & snap_new & ~core_in_reset_reg & ~snap_arrived;
            if (~snap_synced | core_in_reset_reg | snap_arrived) snap_ack <= snap_req_reg;
            if (snap_capture) begin
                results_valid <= 1'b1;
                snapshot_count <= snapshot_count + 16'd1;
            end
        end
    end

    bic_clock_gate u_result_gate (
        .clk(reg_clock),
        .enable(snap_capture),
        .test_enable(scan_en),
        .gated_clk(result_clock)
    );

    // The copies have no reset; results_valid makes them read as 0 until the first snapshot
    always @(posedge result_clock) begin
        copy_i <= result_i;
        copy_q <= result_q;
        copy_restart_sample <= restart_held;
    end

    // Read data
    wire [31:0] status_word = {
        snapshot_count,
        3'd0,
        coef_waiting | coef_in_flight,
        ~cfg_idle | config_changed | swap_request | clear_request | coef_waiting | copy_request,
        switching,
        b_running_reg,
        ready,
        fit_busy_reg,
        active_bank_reg,
        bank1_valid_reg,
        bank0_valid_reg,
        coef_dropped,
        swap_rejected_reg,
        overrun_reg,
        underrun_reg
    };

    reg  [6:0]  channel_bin_word;

    always @(*) begin
        case (reg_addr[2:0])
            3'd0: channel_bin_word = control_bins[6:0];
            3'd1: channel_bin_word = control_bins[13:7];
            3'd2: channel_bin_word = control_bins[20:14];
            3'd3: channel_bin_word = control_bins[27:21];
            3'd4: channel_bin_word = control_bins[34:28];
            3'd5: channel_bin_word = control_bins[41:35];
            3'd6: channel_bin_word = control_bins[48:42];
            default: channel_bin_word = control_bins[55:49];
        endcase
    end

    reg  [39:0] result_word_i;
    reg  [39:0] result_word_q;
    reg  [31:0] result_word;
    reg  [31:0] read_value;

    // Channel select as a case, so that no reading of the index product can narrow it to the address's 3 bits
    always @(*) begin
        case (reg_addr[4:2])
            3'd0: {result_word_q, result_word_i} = {copy_q[39:0], copy_i[39:0]};
            3'd1: {result_word_q, result_word_i} = {copy_q[79:40], copy_i[79:40]};
            3'd2: {result_word_q, result_word_i} = {copy_q[119:80], copy_i[119:80]};
            3'd3: {result_word_q, result_word_i} = {copy_q[159:120], copy_i[159:120]};
            3'd4: {result_word_q, result_word_i} = {copy_q[199:160], copy_i[199:160]};
            3'd5: {result_word_q, result_word_i} = {copy_q[239:200], copy_i[239:200]};
            3'd6: {result_word_q, result_word_i} = {copy_q[279:240], copy_i[279:240]};
            default: {result_word_q, result_word_i} = {copy_q[319:280], copy_i[319:280]};
        endcase
    end

    always @(*) begin
        case (reg_addr[1:0])
            2'd0: result_word = result_word_i[31:0];
            2'd1: result_word = {{24{result_word_i[39]}}, result_word_i[39:32]};
            2'd2: result_word = result_word_q[31:0];
            default: result_word = {{24{result_word_q[39]}}, result_word_q[39:32]};
        endcase
    end

    always @(*) begin
        read_value = 32'd0;
        if (reg_addr[9:5] == 5'h01) begin
            read_value = results_valid ? result_word : 32'd0;
        end else if (reg_addr[9:3] == 7'h02) begin
            read_value = {25'd0, channel_bin_word};
        end else begin
            case (reg_addr)
                ADDRESS_ID: read_value = IDENTIFICATION;
                ADDRESS_CONTROL: read_value = {30'd0, control_fit_enable, mux_select};
                ADDRESS_STATUS: read_value = status_word;
                ADDRESS_INTEGRATION: read_value = {28'd0, control_integration};
                ADDRESS_PILOT_LEVEL: read_value = {16'd0, control_pilot_level};
                ADDRESS_RESTART_SAMPLE: read_value = results_valid ? {16'd0, copy_restart_sample} : 32'd0;
                ADDRESS_COEF_INDEX: read_value = {25'd0, coef_index};
                default: read_value = 32'd0;
            endcase
        end
    end

    always @(posedge reg_clock) begin
        if (reg_reset) begin
            acknowledge <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            acknowledge <= request;
            reg_rdata <= (request & ~reg_we) ? read_value : 32'd0;
        end
    end

    assign reg_ack = acknowledge & ~reg_reset;

    // Synchronizers into the core domain
    wire cfg_req_core;
    wire snap_ack_core;
    wire switching_core;

    bic_sync u_cfg_req_sync (.clk(core_clk), .reset(1'b0), .d(cfg_req), .q(cfg_req_core));
    bic_sync u_snap_ack_sync (.clk(core_clk), .reset(1'b0), .d(snap_ack), .q(snap_ack_core));
    bic_sync u_switching_sync (.clk(core_clk), .reset(1'b0), .d(switching_flag), .q(switching_core));

    assign clock_settled = ~switching_core;

    // Configuration receive; in reset the acknowledge follows the request, which drops a transfer in flight
    wire take = (cfg_req_core != cfg_ack) & ~core_reset;

    always @(posedge core_clk) begin
        cfg_ack <= cfg_req_core;
    end

    wire       received_clock;
    reg        received_fit_enable;
    reg [3:0]  received_integration;
    reg [15:0] received_pilot_level;
    reg [55:0] received_bins;
    reg        received_swap;
    reg        received_clear;
    reg        received_coef;

    bic_clock_gate u_received_gate (
        .clk(core_clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(received_clock)
    );

    always @(posedge received_clock) begin
        received_fit_enable <= hold_fit_enable;
        received_integration <= hold_integration;
        received_pilot_level <= hold_pilot_level;
        received_bins <= hold_bins;
        received_swap <= hold_swap;
        received_clear <= hold_clear;
        received_coef <= hold_coef_valid;
        host_index <= hold_coef_index;
        host_data <= hold_coef_data;
    end

    // Apply at a block boundary, or at once for the first copy after a reset
    reg  taken;
    reg  apply_pending;
    reg  configured;
    wire apply = apply_pending & (block_boundary | ~configured);
    wire active_clock;

    always @(posedge core_clk) begin
        if (core_reset) begin
            taken <= 1'b0;
            apply_pending <= 1'b0;
            configured <= 1'b0;
            config_update <= 1'b0;
        end else begin
            taken <= take;
            apply_pending <= (take & hold_config) | (apply_pending & ~apply);
            configured <= configured | apply;
            config_update <= apply;
        end
    end

    bic_clock_gate u_active_gate (
        .clk(core_clk),
        .enable(apply | core_reset),
        .test_enable(scan_en),
        .gated_clk(active_clock)
    );

    always @(posedge active_clock) begin
        if (core_reset) begin
            fit_enable <= 1'b0;
            integration <= 4'd0;
            pilot_level <= 16'd0;
            channel_bins <= 56'd0;
        end else begin
            fit_enable <= received_fit_enable;
            integration <= received_integration;
            pilot_level <= received_pilot_level;
            channel_bins <= received_bins;
        end
    end

    // Commands act in the cycle after the copy was taken, from the core's own flops
    reg  underrun_sticky;
    reg  overrun_sticky;
    reg  swap_rejected_sticky;
    wire swap_command = taken & received_swap;
    wire swap_refused = received_fit_enable | fit_busy;
    wire clear_status = taken & received_clear;

    always @(posedge core_clk) begin
        if (core_reset) begin
            host_swap <= 1'b0;
            host_write <= 1'b0;
            underrun_sticky <= 1'b0;
            overrun_sticky <= 1'b0;
            swap_rejected_sticky <= 1'b0;
        end else begin
            host_swap <= swap_command & ~swap_refused;
            host_write <= taken & received_coef;
            underrun_sticky <= (underrun_sticky & ~clear_status) | underrun;
            overrun_sticky <= (overrun_sticky & ~clear_status) | overrun;
            swap_rejected_sticky <= (swap_rejected_sticky & ~clear_status) | (swap_command & swap_refused);
        end
    end

    // Readiness and the framer restart at the end of a clock switch
    reg settled_seen;

    // Samples are taken from the cycle of the restart pulse on, which the framer itself still refuses
    assign accept = configured & clock_settled & settled_seen & ~core_reset;

    always @(posedge core_clk) begin
        if (core_reset) begin
            settled_seen <= 1'b0;
            framer_restart <= 1'b0;
        end else begin
            settled_seen <= clock_settled;
            framer_restart <= clock_settled & ~settled_seen;
        end
    end

    always @(posedge core_clk) begin
        core_in_reset <= core_reset;
        core_status <= {
            accept & ~framer_restarting,
            fit_busy,
            active_bank,
            bank1_valid,
            bank0_valid,
            swap_rejected_sticky,
            overrun_sticky,
            underrun_sticky
        };
    end

    // Snapshot send, one cycle after the period end so that the results have settled. A framer
    // restart after an underrun or overrun also sends one, so that RESTART_SAMPLE reaches the host
    // while no period ends; it waits while the previous snapshot is on its way.
    // A core reset leaves snap_req and the snapshot alone until the register side has taken or
    // refused it, and then clears the snapshot. Only both resets together set snap_req to 0, since
    // the register side then takes whatever it finds.
    reg  send_pending;
    reg  clear_waiting;
    wire snap_idle = (snap_req == snap_ack_core);
    wire restart_moved = (restart_sample != restart_held);

    assign results_clear = clear_waiting & snap_idle;

    always @(posedge core_clk) begin
        if (core_reset) begin
            send_pending <= 1'b0;
            clear_waiting <= 1'b1;
            if (core_power_reset) snap_req <= 1'b0;
        end else begin
            send_pending <= (period_end | restart_moved) & snap_idle & ~clear_waiting & ~send_pending;
            if (send_pending) snap_req <= ~snap_req;
            if (snap_idle) clear_waiting <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (results_clear) begin
            restart_held <= 16'd0;
        end else if (send_pending) begin
            restart_held <= restart_sample;
        end
    end

endmodule

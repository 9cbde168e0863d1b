`timescale 1ps/1ps

// Current RTL against release 1.3 on one stimulus
module citron_bic_equivalence_tb;

  // Clocks and limits
  localparam int CLK_B_HALF_PS = 568;
  localparam int REG_CLK_HALF_PS = 4000;
  localparam int REG_DRIVE_PS = 1000;
  localparam int CORE_RESET_PS = 20000;
  localparam int BOTH_RESET_PS = 40000;
  localparam int SLOT_CYCLES = 128;
  localparam int HISTORY = 64;
  localparam int SETTLE_EDGES = 5;

  // Writes that act at a block boundary are issued MID_SLOT_CYCLES after the reference's out_valid
  // rises. In 1.3 out_valid rises 39 cycles after the bin stream's block boundary, and such a write
  // reaches the core 68 to 78 cycles after that boundary, so the current design can move its boundary
  // by up to 60 cycles and still apply the write to the same block.
  localparam int MID_SLOT_CYCLES = 8;

  // Minimum counts for a pass
  localparam int MIN_BLOCKS = 500;
  localparam int MIN_SNAPSHOTS = 60;
  localparam int MIN_FITS = 2;
  localparam int MIN_STATUS_POINTS = 11;

  // Register map
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_COMMAND = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_INTEGRATION = 10'h004;
  localparam logic [9:0] ADDR_PILOT_LEVEL = 10'h005;
  localparam logic [9:0] ADDR_RESTART_SAMPLE = 10'h006;
  localparam logic [9:0] ADDR_COEF_INDEX = 10'h008;
  localparam logic [9:0] ADDR_COEF_DATA = 10'h009;
  localparam logic [9:0] ADDR_CHANNEL_BIN = 10'h010;
  localparam logic [9:0] ADDR_RESULT = 10'h020;

  localparam int FIT_ENABLE = 1;
  localparam int SWAP = 0;
  localparam int CLEAR_STATUS = 1;

  localparam int UNDERRUN = 0;
  localparam int OVERRUN = 1;
  localparam int SWAP_REJECTED = 2;
  localparam int COEF_DROPPED = 3;
  localparam int BANK0_VALID = 4;
  localparam int BANK1_VALID = 5;
  localparam int ACTIVE_BANK = 6;
  localparam int FIT_BUSY = 7;
  localparam int READY = 8;
  localparam int CONFIG_PENDING = 11;
  localparam int COEF_PENDING = 12;
  localparam logic [31:0] SETTLED_BITS = 32'h0000_1FFF;
  localparam logic [31:0] BANK_BITS = 1 << BANK0_VALID | 1 << BANK1_VALID | 1 << ACTIVE_BANK | 1 << FIT_BUSY;
  localparam logic [31:0] STICKY_BITS = 1 << UNDERRUN | 1 << OVERRUN | 1 << SWAP_REJECTED | 1 << COEF_DROPPED;

  localparam int REFERENCE = 0;
  localparam int CURRENT = 1;

  // Shared ports
  logic clk_a = 0;
  logic clk_b = 0;
  logic reg_clk = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic [27:0] in_data = 0;
  logic in_valid = 0;

  // Register ports, one host each
  logic reg_req [0:1];
  logic reg_we [0:1];
  logic [9:0] reg_addr [0:1];
  logic [31:0] reg_wdata [0:1];

  wire [31:0] reference_out_data;
  wire reference_out_valid;
  wire reference_reg_ack;
  wire [31:0] reference_reg_rdata;
  wire [15:0] reference_scan_out;
  wire [31:0] current_out_data;
  wire current_out_valid;
  wire current_reg_ack;
  wire [31:0] current_reg_rdata;
  wire [15:0] current_scan_out;

  r13_citron_bic reference (
    .clk_a(clk_a), .clk_b(clk_b), .reg_clk(reg_clk), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .rst_reg_n(rst_reg_n),
    .in_data(in_data), .in_valid(in_valid), .out_data(reference_out_data), .out_valid(reference_out_valid),
    .reg_req(reg_req[REFERENCE]), .reg_we(reg_we[REFERENCE]), .reg_addr(reg_addr[REFERENCE]),
    .reg_wdata(reg_wdata[REFERENCE]), .reg_ack(reference_reg_ack), .reg_rdata(reference_reg_rdata),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0), .scan_out(reference_scan_out)
  );

  citron_bic current (
    .clk_a(clk_a), .clk_b(clk_b), .reg_clk(reg_clk), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .rst_reg_n(rst_reg_n),
    .in_data(in_data), .in_valid(in_valid), .out_data(current_out_data), .out_valid(current_out_valid),
    .reg_req(reg_req[CURRENT]), .reg_we(reg_we[CURRENT]), .reg_addr(reg_addr[CURRENT]),
    .reg_wdata(reg_wdata[CURRENT]), .reg_ack(current_reg_ack), .reg_rdata(current_reg_rdata),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0), .scan_out(current_scan_out)
  );

  function automatic string side_name(int side);
    return side == REFERENCE ? "1.3" : "current";
  endfunction

  // Reporting
  int errors = 0;
  string first_failure = "";

  function automatic void fail(string message);
    errors++;
    if (first_failure == "") first_failure = message;
    if (errors <= 40) $display("FAIL %0t ps: %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("INFO %0t ps: %s", $time, message);
  endfunction

  // Clocks
  int clk_a_high_ps = 455;
  int clk_a_low_ps = 454;
  real clk_a_period_ns = 0.909;
  int added_cycles = 0;

  initial begin
    int period_ps;
    if ($value$plusargs("period_ns=%f", clk_a_period_ns)) begin
      period_ps = int'(clk_a_period_ns * 1000.0);
      clk_a_high_ps = (period_ps + 1) / 2;
      clk_a_low_ps = period_ps / 2;
    end
    #211;
    forever begin
      clk_a = 1;
      #(clk_a_high_ps);
      clk_a = 0;
      #(clk_a_low_ps);
    end
  end

  initial begin
    #537;
    forever begin
      clk_b = 1;
      #(CLK_B_HALF_PS);
      clk_b = 0;
      #(CLK_B_HALF_PS);
    end
  end

  initial begin
    #3119;
    forever begin
      reg_clk = 1;
      #(REG_CLK_HALF_PS);
      reg_clk = 0;
      #(REG_CLK_HALF_PS);
    end
  end

  // Vectors
  logic [31:0] pilot_mem [0:128];
  logic [31:0] pilot_lockin_mem [0:11 + 2 * 2 * 128 * 10 - 1];
  logic [31:0] fit_mem [0:129];
  logic [31:0] coef_mem [0:127];

  function automatic string case_file(string name);
    return {"tests/cases/", name};
  endfunction

  function automatic int pilot_bin(int channel);
    return int'(pilot_lockin_mem[1 + channel]);
  endfunction

  // Core cycles, all on clk_a
  longint core_cycle = 0;
  event core_edge;

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(core_edge);
  endtask

  // Each cycle of the current design against the reference added_cycles earlier
  logic [32:0] reference_history [0:HISTORY - 1];
  longint output_words [0:1];
  longint output_blocks [0:1];
  longint first_output [0:1];
  logic valid_before [0:1];
  longint idle_cycles [0:1];
  longint words_compared = 0;
  longint output_mismatches = 0;
  longint reference_block_starts = 0;

  function automatic void count_output(int side, logic valid);
    if (valid) begin
      if (first_output[side] < 0) first_output[side] = core_cycle;
      output_words[side]++;
      idle_cycles[side] = 0;
      if (!valid_before[side] && side == REFERENCE) reference_block_starts++;
    end else begin
      if (valid_before[side]) output_blocks[side]++;
      idle_cycles[side]++;
    end
    valid_before[side] = valid;
  endfunction

  // Windows of the stimulus in which the interface specification lets a block differ. A block that
  // 1.3 cut when a new run started is given whole by the current design, and the broken block and the
  // block before it of an underrun that no new run follows are given by 1.3 alone.
  localparam int WINDOWS = 4;
  localparam int WINDOW_STOP_IN_BLOCK = 0;
  localparam int WINDOW_SLOW_INPUT = 1;
  localparam int WINDOW_BURST = 2;
  localparam int WINDOW_INPUT_OFF = 3;
  localparam int EXPECTED_CUT [0:WINDOWS - 1] = '{1, 1, 1, 0};
  localparam int EXPECTED_DROPPED [0:WINDOWS - 1] = '{0, 0, 0, 2};

  function automatic string window_name(int window);
    case (window)
      WINDOW_STOP_IN_BLOCK: return "input stopped in a block";
      WINDOW_SLOW_INPUT: return "slow input";
      WINDOW_BURST: return "overrun burst";
      default: return "input left off";
    endcase
  endfunction

  int open_window = -1;
  bit window_seen [0:WINDOWS - 1];
  int blocks_cut [0:WINDOWS - 1];
  int blocks_dropped [0:WINDOWS - 1];
  int dropped_total = 0;
  longint words_cut = 0;

  task automatic open_output_window(int window);
    open_window = window;
    window_seen[window] = 1;
  endtask

  task automatic close_output_window();
    open_window = -1;
  endtask

  // Faults injected into the current design's output as the checker sees it, for the self-test
  string inject = "";
  longint inject_block = 300;
  bit injected = 0;

  // Runs of out_valid in the aligned stream, 1.3's added_cycles earlier against the current design's
  localparam int RUN_LIMIT = 1024;
  bit run_open = 0;
  longint run_start = 0;
  int run_window = -1;
  bit run_differs = 0;
  int run_cycles = 0;
  int run_words [0:1];
  bit run_contiguous [0:1];
  logic run_valid [0:1][0:RUN_LIMIT - 1];
  logic [31:0] run_data [0:1][0:RUN_LIMIT - 1];

  function automatic void report_run(string message);
    output_mismatches++;
    if (output_mismatches <= 8) fail(message);
  endfunction

  function automatic void close_run();
    int both = 0;
    bit same_valid = 1;
    bit cut = 0;
    bit dropped = 0;
    string where = $sformatf("core cycles %0d to %0d", run_start, run_start + run_cycles - 1);
    run_open = 0;

    if (inject == "cut_word" && !injected && run_window >= 0 && run_words[REFERENCE] > 20 && run_words[REFERENCE] < 96) begin
      run_data[CURRENT][10] ^= 32'h1;
      injected = 1;
      note($sformatf("%s: bit 0 of the current design's word 10 flipped", where));
    end

    for (int i = 0; i < run_cycles; i++) begin
      if (run_valid[REFERENCE][i] !== run_valid[CURRENT][i]) same_valid = 0;
      if (run_valid[REFERENCE][i] && run_valid[CURRENT][i]) begin
        both++;
        if (run_data[REFERENCE][i] !== run_data[CURRENT][i])
          report_run($sformatf("core cycle %0d: current out_valid 1 out_data 0x%08x, 1.3 had 1 0x%08x %0d cycles before", run_start + i,
                               run_data[CURRENT][i], run_data[REFERENCE][i], added_cycles));
        else words_compared++;
      end
    end
    // A cut block is 1.3's first words of a whole block of the current design, and a dropped block
    // is one that 1.3 gives whole and the current design not at all. Dropped blocks are the last that
    // 1.3 gives in their window.
    dropped = !same_valid && run_window >= 0 && run_contiguous[REFERENCE] && run_words[REFERENCE] == 96 && run_words[CURRENT] == 0;
    if (!dropped && open_window >= 0 && blocks_dropped[open_window] > 0)
      report_run($sformatf("%s, %s: out_valid after a dropped block, %0d words from 1.3 and %0d from the current design",
                           where, window_name(open_window), run_words[REFERENCE], run_words[CURRENT]));
    if (same_valid) return;

    cut = run_window >= 0 && run_contiguous[REFERENCE] && run_contiguous[CURRENT] && run_words[CURRENT] == 96
          && run_cycles == 96 && run_words[REFERENCE] > 0 && run_words[REFERENCE] < 96;
    if (cut) begin
      blocks_cut[run_window]++;
      words_cut += 96 - run_words[REFERENCE];
      note($sformatf("%s, %s: block cut by 1.3 after %0d words, whole in the current design", where,
                     window_name(run_window), run_words[REFERENCE]));
    end else if (dropped) begin
      blocks_dropped[run_window]++;
      dropped_total++;
      note($sformatf("%s, %s: block of 1.3 dropped by the current design", where, window_name(run_window)));
    end else begin
      report_run($sformatf("%s%s: out_valid differs, %0d words from 1.3 and %0d from the current design", where,
                           run_window >= 0 ? {", ", window_name(run_window)} : "", run_words[REFERENCE], run_words[CURRENT]));
    end
  endfunction

  function automatic void compare_outputs();
    logic [32:0] reference_now = {reference_out_valid, reference_out_data};
    logic [32:0] current_now = {current_out_valid, current_out_data};
    logic [32:0] expected;
    reference_history[core_cycle % HISTORY] = reference_now;
    expected = core_cycle > added_cycles ? reference_history[(core_cycle - added_cycles) % HISTORY] : 33'd0;

    if (inject == "drop_block" && current_now[32] && output_blocks[CURRENT] == inject_block) begin
      current_now[32] = 0;
      if (!injected) note($sformatf("core cycle %0d: block %0d of the current design hidden", core_cycle, inject_block));
      injected = 1;
    end
    count_output(REFERENCE, reference_out_valid);
    count_output(CURRENT, current_out_valid);

    if (expected[32] || current_now[32]) begin
      if (!run_open) begin
        run_open = 1;
        run_start = core_cycle;
        run_window = -1;
        run_differs = 0;
        run_cycles = 0;
        run_words = '{0, 0};
        run_contiguous = '{1, 1};
      end
      if (run_cycles >= RUN_LIMIT) begin
        report_run($sformatf("core cycle %0d: out_valid high for more than %0d cycles", core_cycle, RUN_LIMIT));
        run_cycles = 0;
      end
      run_valid[REFERENCE][run_cycles] = expected[32];
      run_valid[CURRENT][run_cycles] = current_now[32];
      run_data[REFERENCE][run_cycles] = expected[31:0];
      run_data[CURRENT][run_cycles] = current_now[31:0];
      if (expected[32] !== current_now[32] && !run_differs) begin
        run_differs = 1;
        run_window = open_window;
      end
      run_cycles++;
      for (int side = 0; side < 2; side++) begin
        logic valid = side == REFERENCE ? expected[32] : current_now[32];
        if (valid) begin
          run_words[side]++;
          if (run_valid[side][0] !== 1'b1 || run_words[side] != run_cycles) run_contiguous[side] = 0;
        end
      end
    end else if (run_open) begin
      close_run();
    end
  endfunction

  // Sample driver
  typedef enum int {PATTERN_THREE_IN_FOUR, PATTERN_ALL, PATTERN_HALF} pattern_t;

  bit drive_on = 0;
  bit drive_pilots = 0;
  pattern_t drive_pattern = PATTERN_THREE_IN_FOUR;
  int drive_position = 0;
  int drive_limit = 0;
  int run_samples = 0;
  int sample_count = 0;
  logic [27:0] idle_data = 28'h5A5A5A5;
  logic [31:0] noise = 32'h2C1B_0A93;

  function automatic logic [27:0] next_sample();
    if (drive_pilots) return pilot_mem[1 + sample_count % 128][27:0];
    for (int i = 0; i < 32; i++) noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    return noise[27:0];
  endfunction

  function automatic void drive_inputs();
    bit valid = 0;
    if (drive_on && run_samples < drive_limit) begin
      case (drive_pattern)
        PATTERN_THREE_IN_FOUR: valid = drive_position != 3;
        PATTERN_ALL: valid = 1;
        PATTERN_HALF: valid = drive_position[0] == 0;
      endcase
      drive_position = (drive_position + 1) % 4;
    end
    idle_data = {idle_data[26:0], idle_data[27] ^ idle_data[24]};
    if (valid) begin
      in_valid = 1;
      in_data = next_sample();
      run_samples++;
      sample_count++;
    end else begin
      in_valid = 0;
      in_data = idle_data;
    end
  endfunction

  always @(negedge clk_a) begin
    core_cycle++;
    compare_outputs();
    drive_inputs();
    -> core_edge;
  end

  task automatic drive(int count, pattern_t pattern, int phase);
    drive_pattern = pattern;
    drive_position = phase;
    drive_limit = run_samples + count;
    drive_on = 1;
  endtask

  task automatic drive_and_wait(int count, pattern_t pattern, int phase);
    drive(count, pattern, phase);
    while (run_samples < drive_limit) @(core_edge);
    @(core_edge);
  endtask

  // Stops once the samples of whole blocks are in, so that the framer waits instead of underrunning.
  // This holds only in a run that has not restarted since the driver's count began.
  task automatic stop_at_block_end();
    int target = 96 * ((run_samples + 95) / 96);
    drive_limit = target;
    while (run_samples < target) @(core_edge);
    drive_on = 0;
    @(core_edge);
  endtask

  task automatic stop_within_block(int offset);
    while (run_samples % 96 != offset) @(core_edge);
    drive_on = 0;
    @(core_edge);
  endtask

  task automatic wait_reference_blocks(int blocks, string what);
    longint target = output_blocks[REFERENCE] + blocks;
    int waited = 0;
    while (output_blocks[REFERENCE] < target && waited < (blocks + 4) * 2 * SLOT_CYCLES) begin
      @(core_edge);
      waited++;
    end
    if (output_blocks[REFERENCE] < target) fail($sformatf("%s: 1.3 gave %0d of %0d blocks", what, output_blocks[REFERENCE] - target + blocks, blocks));
  endtask

  // Both designs quiet for four slots, so that no block is in flight in either
  task automatic drain(string what);
    int waited = 0;
    while ((idle_cycles[REFERENCE] < 4 * SLOT_CYCLES || idle_cycles[CURRENT] < 4 * SLOT_CYCLES) && waited < 40 * SLOT_CYCLES) begin
      @(core_edge);
      waited++;
    end
    if (idle_cycles[REFERENCE] < 4 * SLOT_CYCLES || idle_cycles[CURRENT] < 4 * SLOT_CYCLES) fail($sformatf("%s: outputs do not stop", what));
  endtask

  // Register hosts
  function automatic logic reg_ack_of(int side);
    return side == REFERENCE ? reference_reg_ack : current_reg_ack;
  endfunction

  function automatic logic [31:0] reg_rdata_of(int side);
    return side == REFERENCE ? reference_reg_rdata : current_reg_rdata;
  endfunction

  task automatic reg_edge();
    @(posedge reg_clk);
    #(REG_DRIVE_PS);
  endtask

  task automatic wait_reg_cycles(int cycles);
    repeat (cycles) reg_edge();
  endtask

  // The request is held through the acknowledge cycle, and back to back with hold
  task automatic host_access(int side, bit write, logic [9:0] address, logic [31:0] data,
                             output logic [31:0] read_data, input bit hold = 0);
    int waited = 0;
    reg_edge();
    reg_req[side] = 1;
    reg_we[side] = write;
    reg_addr[side] = address;
    reg_wdata[side] = data;
    reg_edge();
    while (reg_ack_of(side) !== 1'b1 && waited < 8) begin
      waited++;
      reg_edge();
    end
    if (waited != 0) fail($sformatf("%s: reg_ack for address 0x%03x came %0d cycles late", side_name(side), address, waited));
    read_data = reg_rdata_of(side);
    if (!hold) begin
      reg_edge();
      reg_req[side] = 0;
      reg_we[side] = 0;
    end
  endtask

  task automatic host_write(int side, logic [9:0] address, logic [31:0] data);
    logic [31:0] ignored;
    host_access(side, 1, address, data, ignored);
  endtask

  task automatic host_read(int side, logic [9:0] address, output logic [31:0] data, input bit hold = 0);
    host_access(side, 0, address, 0, data, hold);
  endtask

  // Lock-in snapshots, kept per design by SNAPSHOT_COUNT. Word 32 is RESTART_SAMPLE. Below L = 3 a
  // period is shorter than a read of all 32 words, so only the low words are read.
  logic [31:0] snapshot_word [longint];
  bit snapshot_taken [longint];
  int last_count [0:1];
  bit low_words_only [0:1];
  longint snapshot_reads [0:1];
  longint snapshots_compared = 0;

  function automatic longint snapshot_key(int side, int count, int word);
    return (longint'(side) << 40) | (longint'(count) << 8) | longint'(word);
  endfunction

  // 1.3's SNAPSHOT_COUNT runs snapshot_offset ahead of the current design's once 1.3 has ended a period
  // with a block that the current design drops. Snapshots are not paired while the input is left off,
  // and the pairing is taken up again on the restart snapshot that carries RESTART_SAMPLE.
  int snapshot_offset = 0;
  bit snapshots_paused = 0;
  int paused_reads = 0;
  int extra_period_ends = 0;

  function automatic void compare_snapshot(int reference_count, int current_count, int first_word = 0);
    snapshots_compared++;
    for (int word = first_word; word <= 32; word++) begin
      longint reference_key = snapshot_key(REFERENCE, reference_count, word);
      longint current_key = snapshot_key(CURRENT, current_count, word);
      if (snapshot_word.exists(reference_key) && snapshot_word.exists(current_key)
          && snapshot_word[reference_key] !== snapshot_word[current_key])
        fail($sformatf("snapshot %0d: %s 0x%08x in 1.3, 0x%08x in the current design", reference_count,
                       word == 32 ? "RESTART_SAMPLE" : $sformatf("RESULT word 0x%03x", ADDR_RESULT + 10'(word)),
                       snapshot_word[reference_key], snapshot_word[current_key]));
    end
  endfunction

  function automatic int partner_count(int side, int count);
    return (side == REFERENCE ? count - snapshot_offset : count + snapshot_offset) & 16'hFFFF;
  endfunction

  task automatic capture_snapshot(int side, logic [31:0] status_start);
    logic [31:0] words [0:32];
    logic [31:0] status_end;
    for (int attempt = 0; attempt < 4; attempt++) begin
      for (int word = 0; word < 32; word++)
        if (!low_words_only[side] || word % 2 == 0) host_read(side, ADDR_RESULT + 10'(word), words[word], 1);
      host_read(side, ADDR_RESTART_SAMPLE, words[32], 1);
      host_read(side, ADDR_STATUS, status_end);
      if (status_end[31:16] == status_start[31:16]) begin
        int count = int'(status_start[31:16]);
        for (int word = 0; word <= 32; word++)
          if (word == 32 || !low_words_only[side] || word % 2 == 0) snapshot_word[snapshot_key(side, count, word)] = words[word];
        snapshot_taken[snapshot_key(side, count, 0)] = 1;
        snapshot_reads[side]++;
        last_count[side] = count;
        if (snapshots_paused) begin
          paused_reads++;
        end else if (snapshot_taken.exists(snapshot_key(1 - side, partner_count(side, count), 0))) begin
          if (side == REFERENCE) compare_snapshot(count, partner_count(side, count));
          else compare_snapshot(partner_count(side, count), count);
        end
        return;
      end
      status_start = status_end;
    end
    last_count[side] = int'(status_start[31:16]);
    fail($sformatf("%s: RESULT registers changed on every read", side_name(side)));
  endtask

  task automatic read_status(int side, output logic [31:0] status);
    host_read(side, ADDR_STATUS, status);
    if (int'(status[31:16]) != last_count[side]) capture_snapshot(side, status);
  endtask

  task automatic wait_status(int side, int bit_index, bit value, int limit, string what, int spacing = 0);
    logic [31:0] status;
    int reads = 0;
    do begin
      if (spacing > 0) wait_reg_cycles(spacing);
      read_status(side, status);
      reads++;
    end while (status[bit_index] !== value && reads < limit);
    if (status[bit_index] !== value)
      fail($sformatf("%s: %s STATUS bit %0d not %0d after %0d reads", what, side_name(side), bit_index, value, reads));
  endtask

  // With the input left off after an underrun, both designs end on the restart snapshot. The RESULT
  // words of 1.3's restart snapshot hold its extra period when there is one, so then only
  // RESTART_SAMPLE is compared.
  task automatic resume_snapshots(string what);
    logic [31:0] status [0:1];
    int step;
    wait_reg_cycles(16);
    fork
      read_status(REFERENCE, status[REFERENCE]);
      read_status(CURRENT, status[CURRENT]);
    join
    snapshots_paused = 0;
    if (paused_reads > 2)
      fail($sformatf("%s: %0d snapshots read with the input off, expected only the restart snapshot of each design", what, paused_reads));
    if (!snapshot_taken.exists(snapshot_key(REFERENCE, last_count[REFERENCE], 0)) || !snapshot_taken.exists(snapshot_key(CURRENT, last_count[CURRENT], 0))) begin
      fail($sformatf("%s: no restart snapshot read", what));
      return;
    end
    step = (last_count[REFERENCE] - last_count[CURRENT] - snapshot_offset) & 16'hFFFF;
    if (step == 0) begin
      compare_snapshot(last_count[REFERENCE], last_count[CURRENT]);
    end else if (step == 1 && blocks_dropped[WINDOW_INPUT_OFF] > 0 && extra_period_ends == 0) begin
      compare_snapshot(last_count[REFERENCE], last_count[CURRENT], 32);
      snapshot_offset++;
      extra_period_ends++;
      note($sformatf("%s: 1.3 ended one more period, snapshot %0d of 1.3 taken as %0d of the current design",
                     what, last_count[REFERENCE], last_count[CURRENT]));
    end else begin
      fail($sformatf("%s: snapshot %0d of 1.3 and %0d of the current design, %0d apart where at most one period end may differ",
                     what, last_count[REFERENCE], last_count[CURRENT], step));
    end
  endtask

  task automatic wait_snapshots(int side, int snapshots, string what);
    logic [31:0] status;
    int start = last_count[side];
    int reads = 0;
    do begin
      wait_reg_cycles(8);
      read_status(side, status);
      reads++;
    end while (((last_count[side] - start) & 16'hFFFF) < snapshots && reads < 200);
    if (((last_count[side] - start) & 16'hFFFF) < snapshots)
      fail($sformatf("%s: %s took %0d of %0d snapshots", what, side_name(side), (last_count[side] - start) & 16'hFFFF, snapshots));
  endtask

  task automatic wait_ready(int side, string what);
    wait_status(side, READY, 1, 400, what);
  endtask

  task automatic load_bank(int side, string name);
    logic [31:0] status;
    host_write(side, ADDR_COEF_INDEX, 0);
    for (int k = 0; k < 128; k++) begin
      host_write(side, ADDR_COEF_DATA, coef_mem[k]);
      wait_status(side, COEF_PENDING, 0, 40, name);
    end
    read_status(side, status);
    if (status[COEF_DROPPED] !== 1'b0) fail($sformatf("%s: COEF_DROPPED set while loading %s", side_name(side), name));
  endtask

  task automatic wait_bank(int side, bit bank, bit fit_done, string what);
    logic [31:0] status;
    int reads = 0;
    do begin
      wait_reg_cycles(12);
      read_status(side, status);
      reads++;
    end while ((status[ACTIVE_BANK] !== bank || (fit_done && status[FIT_BUSY] !== 1'b0)) && reads < 600);
    if (status[ACTIVE_BANK] !== bank) fail($sformatf("%s: %s STATUS.ACTIVE_BANK stays %0d", what, side_name(side), status[ACTIVE_BANK]));
  endtask

  // Writes from both hosts on one reg_clk edge. A write that acts at a block boundary while blocks
  // flow is timed from the reference's output.
  task automatic wait_mid_slot(string what);
    longint start = reference_block_starts;
    int waited = 0;
    while (reference_block_starts == start && waited < 4 * SLOT_CYCLES) begin
      @(core_edge);
      waited++;
    end
    if (reference_block_starts == start) fail($sformatf("%s: no output block to time the write against", what));
    wait_core_cycles(MID_SLOT_CYCLES);
  endtask

  task automatic both_write(logic [9:0] address, logic [31:0] data, bit timed, string what);
    if (timed) wait_mid_slot(what);
    fork
      host_write(REFERENCE, address, data);
      host_write(CURRENT, address, data);
    join
  endtask

  task automatic both_wait_config(string what);
    fork
      wait_status(REFERENCE, CONFIG_PENDING, 0, 50, what);
      wait_status(CURRENT, CONFIG_PENDING, 0, 50, what);
    join
  endtask

  // A longer period is read in full only once it applies, since a full read outlasts a period at L = 2
  task automatic set_integration(int integration, bit timed);
    both_write(ADDR_INTEGRATION, integration, timed, $sformatf("L = %0d", integration));
    if (integration >= 3 && timed) wait_reference_blocks(2, $sformatf("L = %0d", integration));
    low_words_only[REFERENCE] = integration < 3;
    low_words_only[CURRENT] = integration < 3;
  endtask

  // Status is compared where neither design has an event in flight. Each host reads it SETTLE_EDGES
  // reg_clk cycles after its own design has given the same block. The read then samples STATUS 70 to
  // 85 core cycles after a boundary of the bin stream, after the synchronizers have passed a swap (at
  // the boundary) or a period end (8 cycles after it), and before the end of a fit (91 cycles in) arrives.
  int status_points = 0;
  int fits_compared = 0;

  task automatic settled_status(int side, longint target, output logic [31:0] status);
    int waited = 0;
    while (output_blocks[side] < target && waited < 6 * SLOT_CYCLES) begin
      @(core_edge);
      waited++;
    end
    if (output_blocks[side] < target) fail($sformatf("%s gives no block %0d", side_name(side), target));
    wait_reg_cycles(SETTLE_EDGES);
    host_read(side, ADDR_STATUS, status);
  endtask

  task automatic compare_settled(string what, logic [31:0] expected_mask = 0, logic [31:0] expected = 0);
    logic [31:0] status [0:1];
    longint target = output_blocks[REFERENCE] + 1;
    fork
      settled_status(REFERENCE, target, status[REFERENCE]);
      settled_status(CURRENT, target - dropped_total, status[CURRENT]);
    join
    status_points++;
    if ((status[REFERENCE] & SETTLED_BITS) !== (status[CURRENT] & SETTLED_BITS))
      fail($sformatf("%s: STATUS 0x%04x in 1.3, 0x%04x in the current design", what,
                     status[REFERENCE] & SETTLED_BITS, status[CURRENT] & SETTLED_BITS));
    if ((status[REFERENCE] & expected_mask) !== expected)
      fail($sformatf("%s: STATUS 0x%08x in 1.3, expected 0x%08x under mask 0x%08x", what, status[REFERENCE], expected, expected_mask));
    note($sformatf("%s: STATUS 0x%08x and 0x%08x after block %0d", what, status[REFERENCE], status[CURRENT], target));
  endtask

  // Every readable register, both hosts on the same edges, with no traffic
  int registers_compared = 0;

  task automatic compare_registers(string what);
    logic [9:0] addresses [$];
    for (int a = 0; a <= 6; a++) addresses.push_back(10'(a));
    addresses.push_back(ADDR_COEF_INDEX);
    for (int c = 0; c < 8; c++) addresses.push_back(ADDR_CHANNEL_BIN + 10'(c));
    for (int w = 0; w < 32; w++) addresses.push_back(ADDR_RESULT + 10'(w));
    foreach (addresses[i]) begin
      logic [31:0] value [0:1];
      fork
        host_read(REFERENCE, addresses[i], value[REFERENCE]);
        host_read(CURRENT, addresses[i], value[CURRENT]);
      join
      registers_compared++;
      // SNAPSHOT_COUNT of the current design, moved onto 1.3's count
      if (addresses[i] == ADDR_STATUS) value[CURRENT][31:16] += 16'(snapshot_offset);
      if (value[REFERENCE] !== value[CURRENT])
        fail($sformatf("%s: register 0x%03x reads 0x%08x in 1.3, 0x%08x in the current design", what, addresses[i],
                       value[REFERENCE], value[CURRENT]));
    end
  endtask

  // Resets
  task automatic power_on();
    rst_core_n = 0;
    rst_reg_n = 0;
    #(2 * BOTH_RESET_PS);
    reg_edge();
    rst_reg_n = 1;
    rst_core_n = 1;
    wait_reg_cycles(4);
    fork
      wait_ready(REFERENCE, "power-on");
      wait_ready(CURRENT, "power-on");
    join
    sample_count = 0;
  endtask

  task automatic wait_not_ready(int side, string what);
    logic [31:0] status;
    int reads = 0;
    do begin
      host_read(side, ADDR_STATUS, status);
      reads++;
    end while (status[READY] !== 1'b0 && reads < 12);
    if (status[READY] !== 1'b0) fail($sformatf("%s: %s STATUS.READY never read 0", what, side_name(side)));
  endtask

  task automatic core_reset(string what);
    rst_core_n = 0;
    fork
      wait_not_ready(REFERENCE, what);
      wait_not_ready(CURRENT, what);
      #(CORE_RESET_PS) rst_core_n = 1;
    join
    sample_count = 0;
    run_samples = 0;
    fork
      wait_ready(REFERENCE, what);
      wait_ready(CURRENT, what);
    join
  endtask

  // Noise through unity, two host-loaded sets swapped in during traffic, pauses, an underrun and an overrun
  task automatic noise_phase(int level);
    string sets [0:1];
    sets[0] = "coef_tilt_delay3.hex";
    sets[1] = "coef_gain1p9_20deg.hex";

    for (int c = 0; c < 8; c++) both_write(ADDR_CHANNEL_BIN + 10'(c), pilot_bin(c), 0, "channel bins");
    set_integration(3, 0);
    both_write(ADDR_PILOT_LEVEL, level, 0, "pilot level");
    both_wait_config("noise configuration");

    // An empty slot right after the run's first block
    drive_pilots = 0;
    run_samples = 0;
    drive_and_wait(96, PATTERN_THREE_IN_FOUR, 0);
    drive_on = 0;
    wait_core_cycles(3 * SLOT_CYCLES);
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 1);
    wait_reference_blocks(6, "unity");
    compare_settled("unity", BANK_BITS | 1 << READY, 1 << READY);

    for (int set = 0; set < 2; set++) begin
      string what = $sformatf("host set %0d", set + 1);
      for (int k = 0; k < 128; k++) coef_mem[k] = 0;
      $readmemh(case_file(sets[set]), coef_mem);
      if (coef_mem[0] == 0) fail($sformatf("%s missing", sets[set]));
      fork
        load_bank(REFERENCE, sets[set]);
        load_bank(CURRENT, sets[set]);
      join
      both_write(ADDR_COMMAND, 1 << SWAP, 1, what);
      fork
        wait_bank(REFERENCE, set == 0, 0, what);
        wait_bank(CURRENT, set == 0, 0, what);
      join
      compare_settled(what, 1 << ACTIVE_BANK, set == 0 ? 1 << ACTIVE_BANK : 0);
      if (set == 0) begin
        set_integration(2, 1);
        both_write(ADDR_CHANNEL_BIN + 6, 0, 1, "channel 6 on the DC bin");
        both_write(ADDR_CHANNEL_BIN + 7, pilot_bin(0), 1, "channel 7 on channel 0's bin");
      end
    end
    set_integration(3, 1);
    wait_reference_blocks(4, "L = 3");

    // Pauses at block ends, each ended by a burst that starts 21 cycles later in the slot than the last
    for (int pause = 0; pause < 4; pause++) begin
      string what = $sformatf("pause %0d", pause);
      longint resume;
      stop_at_block_end();
      wait_reference_blocks(1, what);
      resume = core_cycle + SLOT_CYCLES + 21 * pause;
      while (core_cycle < resume) @(core_edge);
      drive_and_wait(128, PATTERN_ALL, 0);
      drive(1 << 30, PATTERN_THREE_IN_FOUR, pause);
      wait_reference_blocks(3, what);
    end
    compare_settled("after the pauses", STICKY_BITS, 0);

    // Input stopped within a block and resumed one slot later, so the new run flushes blocks in flight
    open_output_window(WINDOW_STOP_IN_BLOCK);
    stop_within_block(40);
    wait_core_cycles(SLOT_CYCLES);
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 2);
    wait_reference_blocks(8, "after the underrun");
    close_output_window();
    compare_settled("after the underrun", STICKY_BITS, 1 << UNDERRUN);

    // Slow input, then a burst that overruns the buffer
    open_output_window(WINDOW_SLOW_INPUT);
    drive(300, PATTERN_HALF, 0);
    while (run_samples < drive_limit) @(core_edge);
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 3);
    wait_reference_blocks(6, "after the slow input");
    open_output_window(WINDOW_BURST);
    drive_and_wait(1100, PATTERN_ALL, 0);
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 1);
    wait_reference_blocks(8, "after the burst");
    close_output_window();
    compare_settled("after the burst", STICKY_BITS, 1 << UNDERRUN | 1 << OVERRUN);

    both_write(ADDR_COMMAND, 1 << CLEAR_STATUS, 1, "CLEAR_STATUS");
    wait_reference_blocks(2, "CLEAR_STATUS");
    compare_settled("after CLEAR_STATUS", STICKY_BITS, 0);

    // The input is left off part way through a block, so the framer underruns and no new run follows
    open_output_window(WINDOW_INPUT_OFF);
    snapshots_paused = 1;
    drive_on = 0;
    drain("end of the noise");
    close_output_window();
    resume_snapshots("input left off");
  endtask

  // Pilots after a core reset, two fits with SWAP and COEF_DATA refused meanwhile
  task automatic fit_phase(int integration, int level);
    core_reset("core reset before the pilots");
    for (int c = 6; c < 8; c++) both_write(ADDR_CHANNEL_BIN + 10'(c), pilot_bin(c), 0, "channel bins");
    set_integration(integration, 0);
    both_write(ADDR_PILOT_LEVEL, level, 0, "fit pilot level");
    both_wait_config("pilot configuration");

    drive_pilots = 1;
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 2);
    fork
      wait_snapshots(REFERENCE, 3, "pilots");
      wait_snapshots(CURRENT, 3, "pilots");
    join
    compare_settled("pilots", BANK_BITS | STICKY_BITS, 0);

    for (int fit = 0; fit < 2; fit++) begin
      string what = fit == 0 ? "first fit" : "second fit";
      both_write(ADDR_CONTROL, 1 << FIT_ENABLE, 1, what);
      fork
        wait_status(REFERENCE, FIT_BUSY, 1, 400, what);
        wait_status(CURRENT, FIT_BUSY, 1, 400, what);
      join
      both_write(ADDR_CONTROL, 0, 1, what);
      if (fit == 0) begin
        both_write(ADDR_COMMAND, 1 << SWAP, 1, "SWAP during a fit");
        both_write(ADDR_COEF_DATA, 32'h4000_0000, 1, "COEF_DATA during a fit");
      end
      fork
        wait_bank(REFERENCE, fit == 0, 1, what);
        wait_bank(CURRENT, fit == 0, 1, what);
      join
      if (fit == 0) compare_settled(what, BANK_BITS | STICKY_BITS, 1 << SWAP_REJECTED | 1 << COEF_DROPPED | 1 << BANK1_VALID | 1 << ACTIVE_BANK);
      else compare_settled(what, BANK_BITS, 1 << BANK0_VALID | 1 << BANK1_VALID);
      fits_compared++;
    end

    both_write(ADDR_COMMAND, 1 << CLEAR_STATUS, 1, "CLEAR_STATUS after the fits");
    wait_reference_blocks(2, "CLEAR_STATUS after the fits");
    compare_settled("after CLEAR_STATUS", STICKY_BITS, 0);

    set_integration(3, 1);
    fork
      wait_snapshots(REFERENCE, 3, "L = 3 after the fits");
      wait_snapshots(CURRENT, 3, "L = 3 after the fits");
    join

    stop_at_block_end();
    drain("end of the pilots");
  endtask

  // Watchdog and sequence
  longint watchdog_ns = 600_000;

  function automatic void summary();
    string cut_counts = "";
    string dropped_counts = "";
    $display("SUMMARY outputs compared %0d words in %0d blocks (1.3 %0d words, current %0d), differences %0d",
             words_compared, output_blocks[CURRENT], output_words[REFERENCE], output_words[CURRENT], output_mismatches);
    for (int window = 0; window < WINDOWS; window++) begin
      if (EXPECTED_CUT[window] != 0 || blocks_cut[window] != 0) begin
        if (cut_counts != "") cut_counts = {cut_counts, ", "};
        cut_counts = {cut_counts, $sformatf("%s %0d", window_name(window), blocks_cut[window])};
      end
      if (EXPECTED_DROPPED[window] != 0 || blocks_dropped[window] != 0) begin
        if (dropped_counts != "") dropped_counts = {dropped_counts, ", "};
        dropped_counts = {dropped_counts, $sformatf("%s %0d", window_name(window), blocks_dropped[window])};
      end
    end
    $display("SUMMARY allowed: blocks cut by 1.3 at a new run (%s), blocks given by 1.3 alone after an underrun (%s), extra 1.3 period ends %0d",
             cut_counts, dropped_counts, extra_period_ends);
    $display("SUMMARY first output at core cycle %0d in 1.3 and %0d in the current design, added cycles %0d",
             first_output[REFERENCE], first_output[CURRENT], added_cycles);
    $display("SUMMARY snapshots compared %0d (read %0d by 1.3's host, %0d by the current design's), fits compared %0d, status points %0d, registers compared %0d",
             snapshots_compared, snapshot_reads[REFERENCE], snapshot_reads[CURRENT], fits_compared, status_points, registers_compared);
  endfunction

  initial begin
    int level, integration;
    for (int d = 0; d < 2; d++) begin
      reg_req[d] = 0;
      reg_we[d] = 0;
      reg_addr[d] = 0;
      reg_wdata[d] = 0;
      output_words[d] = 0;
      output_blocks[d] = 0;
      first_output[d] = -1;
      valid_before[d] = 0;
      idle_cycles[d] = 0;
      last_count[d] = 0;
      run_words[d] = 0;
      run_contiguous[d] = 1;
      low_words_only[d] = 0;
      snapshot_reads[d] = 0;
    end
    for (int i = 0; i < HISTORY; i++) reference_history[i] = 0;
    for (int window = 0; window < WINDOWS; window++) begin
      window_seen[window] = 0;
      blocks_cut[window] = 0;
      blocks_dropped[window] = 0;
    end
    void'($value$plusargs("added_cycles=%d", added_cycles));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("inject_block=%d", inject_block));
    if (inject != "" && inject != "cut_word" && inject != "drop_block") fail($sformatf("+inject=%s unknown", inject));
    note($sformatf("clk_a %0d/%0d ps, added cycles %0d, watchdog %0d ns", clk_a_high_ps, clk_a_low_ps, added_cycles, watchdog_ns));
    if (added_cycles < 0 || added_cycles >= HISTORY) fail($sformatf("added_cycles %0d outside 0 to %0d", added_cycles, HISTORY - 1));

    $readmemh(case_file("pilots.stim.hex"), pilot_mem);
    $readmemh(case_file("pilots.lockin.hex"), pilot_lockin_mem);
    $readmemh(case_file("pilots.fit.hex"), fit_mem);
    if (pilot_mem[0] != 128 || pilot_lockin_mem[0] != 10 || fit_mem[1] == 0) fail("pilot vectors missing or of the wrong shape");
    if (errors != 0) begin
      summary();
      $display("BENCH FAIL %s", first_failure);
      $finish;
    end
    integration = int'(fit_mem[0]);
    level = int'(fit_mem[1]);

    fork
      begin
        #(watchdog_ns * 1000);
        fail("watchdog");
        summary();
        $display("BENCH FAIL watchdog at %0d ns", watchdog_ns);
        $finish;
      end
    join_none

    power_on();
    noise_phase(level);
    fit_phase(integration, level);
    wait_reg_cycles(40);
    compare_registers("end");

    if (first_output[REFERENCE] >= 0 && first_output[CURRENT] >= 0 && first_output[CURRENT] - first_output[REFERENCE] != added_cycles)
      fail($sformatf("first output of the current design %0d cycles after 1.3's, expected %0d",
                     first_output[CURRENT] - first_output[REFERENCE], added_cycles));
    if (run_open) fail($sformatf("out_valid still high at core cycle %0d", core_cycle));
    if (output_words[REFERENCE] + words_cut - 96 * dropped_total != output_words[CURRENT])
      fail($sformatf("%0d outputs from 1.3 and %0d from the current design, with %0d words cut by 1.3 and %0d blocks dropped",
                     output_words[REFERENCE], output_words[CURRENT], words_cut, dropped_total));
    for (int window = 0; window < WINDOWS; window++) begin
      if (!window_seen[window]) fail($sformatf("%s: window never opened", window_name(window)));
      if (blocks_cut[window] != EXPECTED_CUT[window] || blocks_dropped[window] != EXPECTED_DROPPED[window])
        fail($sformatf("%s: %0d blocks cut by 1.3 and %0d dropped, expected %0d and %0d", window_name(window),
                       blocks_cut[window], blocks_dropped[window], EXPECTED_CUT[window], EXPECTED_DROPPED[window]));
    end
    if (inject != "" && !injected) fail($sformatf("+inject=%s found no block to change", inject));
    if (output_blocks[CURRENT] < MIN_BLOCKS) fail($sformatf("only %0d blocks compared, at least %0d expected", output_blocks[CURRENT], MIN_BLOCKS));
    if (snapshots_compared < MIN_SNAPSHOTS) fail($sformatf("only %0d snapshots compared, at least %0d expected", snapshots_compared, MIN_SNAPSHOTS));
    if (fits_compared < MIN_FITS) fail($sformatf("only %0d fits compared", fits_compared));
    if (status_points < MIN_STATUS_POINTS) fail($sformatf("only %0d status points compared", status_points));

    summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d failures)", first_failure, errors);
    $finish;
  end

endmodule

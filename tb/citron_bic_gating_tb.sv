`timescale 1ps/1ps

// Second top-level testbench, at the ports only: the corner cases of the clock gating plan, the cases
// that answer mutants which the main bench lets through (the testbench plan, Mutation check), and blocks
// and snapshots around framer restarts, core resets and host commands
module citron_bic_gating_tb;

  // Clocks, reset lengths and limits
  localparam int CLK_B_HALF_PS = 568;
  localparam int REG_CLK_HALF_PS = 4000;
  localparam int REG_DRIVE_PS = 1000;
  localparam int REG_MONITOR_PS = 2000;
  localparam int CORE_RESET_PS = 20000;
  localparam int BOTH_RESET_PS = 40000;
  localparam int SLOT_CYCLES = 128;
  localparam int BLOCK_OUTPUTS = 96;
  localparam int BLOCK_GAP = SLOT_CYCLES - BLOCK_OUTPUTS;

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
  localparam int CLEAR_STATUS = 1;

  localparam int UNDERRUN = 0;
  localparam int OVERRUN = 1;
  localparam int COEF_DROPPED = 3;
  localparam int BANK0_VALID = 4;
  localparam int BANK1_VALID = 5;
  localparam int ACTIVE_BANK = 6;
  localparam int FIT_BUSY = 7;
  localparam int READY = 8;
  localparam int CLOCK_ACTIVE = 9;
  localparam int SWITCHING = 10;
  localparam int CONFIG_PENDING = 11;
  localparam int COEF_PENDING = 12;

  // Ports
  logic clk_a = 0;
  logic clk_b = 0;
  logic reg_clk = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic [27:0] in_data = 0;
  logic in_valid = 0;
  wire [31:0] out_data;
  wire out_valid;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [9:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  citron_bic dut (
    .clk_a(clk_a), .clk_b(clk_b), .reg_clk(reg_clk), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .rst_reg_n(rst_reg_n),
    .in_data(in_data), .in_valid(in_valid), .out_data(out_data), .out_valid(out_valid),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Reporting
  string test_name = "";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %0t ps %s: %s", $time, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("INFO %0t ps %s", $time, message);
  endfunction

  // Clock generation
  int clk_a_high_ps = 455;
  int clk_a_low_ps = 454;
  real clk_a_period_ns = 0.909;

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

  // Vectors: a periodic stimulus of 128 samples, the outputs of a run's first block for each start
  // modulo 128 and of every later block for each alignment, and the derotated watched bins
  localparam int TABLE_SETS = 3;
  localparam int TABLE_WORDS = 1 + TABLE_SETS * 128 * 96;
  localparam int LOCKIN_WORDS = 11 + 2 * 2 * 128 * 10;

  logic [31:0] period_mem [0:128];
  logic [31:0] first_mem [0:TABLE_WORDS - 1];
  logic [31:0] full_mem [0:TABLE_WORDS - 1];
  logic [31:0] lockin_mem [0:LOCKIN_WORDS - 1];
  logic [31:0] fit_mem [0:129];
  int table_sets = 0;
  int lockin_bins = 0;

  task automatic clear_tables();
    for (int i = 0; i < TABLE_WORDS; i++) begin
      first_mem[i] = 0;
      full_mem[i] = 0;
    end
    for (int i = 0; i < LOCKIN_WORDS; i++) lockin_mem[i] = 0;
    for (int i = 0; i <= 128; i++) period_mem[i] = 0;
  endtask

  task automatic load_tables(string folder, string name);
    clear_tables();
    $readmemh({folder, name, ".stim.hex"}, period_mem);
    $readmemh({folder, name, ".first.hex"}, first_mem);
    $readmemh({folder, name, ".full.hex"}, full_mem);
    $readmemh({folder, name, ".lockin.hex"}, lockin_mem);
    table_sets = int'(first_mem[0]);
    lockin_bins = int'(lockin_mem[0]);
    if (period_mem[0] != 128 || table_sets == 0 || table_sets > TABLE_SETS || full_mem[0] != first_mem[0] ||
        lockin_bins == 0 || lockin_bins > 10)
      fail($sformatf("vectors %s%s missing or of the wrong shape", folder, name));
  endtask

  task automatic load_pilots();
    load_tables("tests/cases/", "pilots");
    $readmemh("tests/cases/pilots.fit.hex", fit_mem);
    if (fit_mem[1] == 0) fail("pilot fit vectors missing");
  endtask

  task automatic load_apart();
    load_tables("tests/gating/", "apart");
  endtask

  // Noise whose derotated sums lie one unit below the rounding point, for a run restarted at run_mem[0]
  logic [31:0] run_mem [0:1];

  task automatic load_rounding();
    load_tables("tests/gating/", "rounding");
    run_mem[0] = 0;
    run_mem[1] = 0;
    $readmemh("tests/gating/rounding.run.hex", run_mem);
    if (run_mem[0] == 0 || run_mem[1] == 0 || lockin_bins < 2) fail("rounding vectors missing or of the wrong shape");
  endtask

  function automatic int table_bin(int index);
    return int'(lockin_mem[1 + index]);
  endfunction

  function automatic int lockin_index(int bin);
    for (int i = 0; i < lockin_bins; i++) if (table_bin(i) == bin) return i;
    return -1;
  endfunction

  function automatic longint derotated(bit first, int alignment, int index, bit quadrature);
    int base = 1 + lockin_bins + (first ? 0 : 2 * 128 * lockin_bins);
    return longint'($signed(lockin_mem[base + (alignment * lockin_bins + index) * 2 + quadrature]));
  endfunction

  // Register port
  longint reg_cycle = 0;
  longint reg_ack_expected = -1;
  bit reg_x_check = 0;
  logic reg_ack_before = 0;

  longint reg_reset_last_cycle = -8;

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (!rst_reg_n) reg_reset_last_cycle = reg_cycle;
  end

  always @(posedge reg_clk) begin
    #(REG_MONITOR_PS);
    if (reg_x_check && $isunknown(reg_ack)) fail("reg_ack is unknown");
    if (reg_ack === 1'b1) begin
      if (reg_ack_before === 1'b1) fail("reg_ack high for two cycles");
      if (reg_cycle != reg_ack_expected) fail("reg_ack without a request");
    end
    reg_ack_before = reg_ack;
  end

  task automatic reg_edge();
    @(posedge reg_clk);
    #(REG_DRIVE_PS);
  endtask

  // The request is held through the acknowledge cycle, as a clocked host does
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit hold = 0);
    int waited = 0;
    int allowed;
    reg_edge();
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_ack_expected = reg_cycle + 1;

    // The register domain leaves its reset on the second edge after rst_reg_n rises
    allowed = int'(reg_reset_last_cycle + 3 - reg_ack_expected);
    if (allowed < 0) allowed = 0;
    reg_edge();
    while (reg_ack !== 1'b1 && waited < 16) begin
      waited++;
      reg_ack_expected = reg_cycle + 1;
      reg_edge();
    end
    if (waited != allowed) fail($sformatf("reg_ack for address 0x%03x came after %0d cycles, expected %0d", address, waited, allowed));
    read_data = reg_rdata;
    if (!hold) begin
      reg_edge();
      reg_req = 0;
      reg_we = 0;
    end
  endtask

  task automatic reg_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(logic [9:0] address, output logic [31:0] data, input bit hold = 0);
    reg_access(0, address, 0, data, hold);
  endtask

  task automatic reg_expect(logic [9:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, value, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(int bit_index, bit value, int limit, string what);
    logic [31:0] status;
    int reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (status[bit_index] !== value && reads < limit);
    if (status[bit_index] !== value) fail($sformatf("STATUS bit %0d not %0d after %0d reads (%s)", bit_index, value, reads, what));
  endtask

  task automatic wait_reg_cycles(int cycles);
    repeat (cycles) reg_edge();
  endtask

  // Core-side state
  longint core_cycle = 0;
  event core_edge;
  bit x_check = 0;

  always @(negedge clk_a) core_tick();

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(core_edge);
  endtask

  // Sample driver, three samples in four cycles from the periodic stimulus
  bit drive_on = 0;
  int drive_position = 0;
  int drive_limit = 0;
  int run_samples = 0;
  int sample_count = 0;
  logic [27:0] idle_data = 28'h5A5A5A5;

  function automatic void drive_inputs();
    bit valid = 0;
    if (drive_on && run_samples < drive_limit) begin
      valid = drive_position != 3;
      drive_position = (drive_position + 1) % 4;
    end
    idle_data = {idle_data[26:0], idle_data[27] ^ idle_data[24]};
    if (valid) begin
      in_valid = 1;
      in_data = period_mem[1 + sample_count % 128][27:0];
      run_samples++;
      sample_count++;
    end else begin
      in_valid = 0;
      in_data = idle_data;
    end
  endfunction

  // Output checker
  bit check_on = 0;
  int run_block = 0;
  int run_alignment = 0;
  int run_exact_blocks = 0;
  int run_unspecified_blocks = 0;
  int run_failed_blocks = 0;
  bit run_broken = 0;
  int unspecified_allowance = 0;
  int current_set = 0;
  int next_set = 0;
  bit swap_pending = 0;
  longint swap_deadline = 0;
  logic [31:0] block_data [0:95];
  int block_fill = 0;
  int blocks_in_set [0:TABLE_SETS - 1];
  longint block_first_cycle = -1;

  // Output framing: every block 96 valid cycles, and in steady input exactly 32 idle ones between
  int valid_run = 0;
  int idle_run = 1000;
  bit gap_exact = 0;
  int gaps_measured = 0;
  int long_gaps = 0;
  longint ignore_until = 8;

  // Core reset watch: out_valid low from the first core edge of the reset until the next run's output
  bit core_reset_held = 0;
  bit reset_quiet = 0;
  int reset_quiet_cycles = 0;

  // A restart drops the run's blocks after run_last_block; with run_follows set, the next block may be
  // the first block of the following run, whose alignment the checker finds in the tables
  int run_last_block = 1 << 30;
  bit run_follows = 0;
  int follow_alignment = -1;
  int blocks_before_follow = -1;
  int follow_hint = 0;

  function automatic logic [31:0] expected_word(int set, int block, int position);
    if (block == 0) return first_mem[1 + (set * 128 + run_alignment) * 96 + position];
    return full_mem[1 + (set * 128 + (run_alignment + 96 * block) % 128) * 96 + position];
  endfunction

  function automatic int first_difference(int set);
    if (set >= table_sets) return 0;
    for (int p = 0; p < 96; p++) if (block_data[p] !== expected_word(set, run_block, p)) return p;
    return -1;
  endfunction

  // Pilots on bins that are multiples of 4 repeat every 32 samples, so the search starts at the sample
  // where the input resumed and takes the nearest later alignment that fits
  function automatic int first_block_alignment();
    for (int j = 0; j < 128; j++) begin
      int a = (follow_hint + j) % 128;
      int p = 0;
      while (p < 96 && block_data[p] === first_mem[1 + (current_set * 128 + a) * 96 + p]) p++;
      if (p == 96) return a;
    end
    return -1;
  endfunction

  function automatic void follow_run(int alignment);
    note($sformatf("a run at alignment %0d follows block %0d", alignment, run_block - 1));
    blocks_before_follow = run_block;
    follow_alignment = alignment;
    run_follows = 0;
    run_last_block = 1 << 30;
    run_alignment = alignment;
    run_block = 1;
    run_exact_blocks++;
    blocks_in_set[current_set]++;
  endfunction

  function automatic void evaluate_block();
    int difference;
    if (run_block > run_last_block || (run_follows && first_difference(current_set) >= 0)) begin
      int alignment = run_follows ? first_block_alignment() : -1;
      if (alignment >= 0) begin
        follow_run(alignment);
        return;
      end
      difference = first_difference(current_set);
      if (difference < 0)
        fail($sformatf("block %0d left, but the restart drops the run's blocks from block %0d on", run_block, run_last_block + 1));
      else
        fail($sformatf("block %0d differs at output %0d (0x%08x, expected 0x%08x) and is no run's first block", run_block,
                       difference + 16, block_data[difference], expected_word(current_set, run_block, difference)));
      run_failed_blocks++;
      run_block++;
      return;
    end
    if (!run_broken) begin
      bit old_set = first_difference(current_set) < 0;
      bit new_set = swap_pending && first_difference(next_set) < 0;
      if (new_set && !old_set) begin
        current_set = next_set;
        swap_pending = 0;
      end else if (old_set && !new_set && swap_pending && block_first_cycle > swap_deadline)
        fail($sformatf("block %0d still uses coefficient set %0d after the swap", run_block, current_set));
      if (old_set || new_set) begin
        blocks_in_set[current_set]++;
        run_exact_blocks++;
        run_block++;
        return;
      end
    end
    if (unspecified_allowance > 0) begin
      unspecified_allowance--;
      run_unspecified_blocks++;
      run_broken = 1;
      note($sformatf("block %0d of the run left unchecked", run_block));
      run_block++;
      return;
    end
    difference = first_difference(current_set);
    fail($sformatf("block %0d (set %0d) differs at output %0d: 0x%08x, expected 0x%08x", run_block, current_set,
                   difference + 16, block_data[difference], expected_word(current_set, run_block, difference)));
    run_failed_blocks++;
    run_block++;
  endfunction

  function automatic void sample_outputs();
    if (x_check && ($isunknown(out_valid) || $isunknown(out_data))) fail("out_valid or out_data is unknown");
    if (x_check && out_valid !== 1'b1 && out_data !== 32'd0)
      fail($sformatf("out_data 0x%08x while out_valid is low", out_data));
    if (reset_quiet) begin
      reset_quiet_cycles++;
      if (out_valid !== 1'b0) fail($sformatf("out_valid high %0d core cycles into the core reset", reset_quiet_cycles));
    end
    if (core_cycle < ignore_until) return;
    if (out_valid === 1'b1) begin
      if (valid_run == 0) begin
        if (idle_run < BLOCK_GAP) fail($sformatf("out_valid low for only %0d cycles between blocks", idle_run));
        if (gap_exact && idle_run < 1000) begin
          gaps_measured++;
          if (idle_run != BLOCK_GAP) fail($sformatf("out_valid low for %0d cycles between blocks of steady input", idle_run));
        end
        if (idle_run >= SLOT_CYCLES + BLOCK_GAP && idle_run < 1000) long_gaps++;
        block_first_cycle = core_cycle;
      end
      valid_run++;
      idle_run = 0;
      if (!check_on) begin
        if (valid_run == 1) fail("out_valid high with no run in progress");
      end else begin
        block_data[block_fill] = out_data;
        block_fill++;
        if (block_fill == 96) begin
          evaluate_block();
          block_fill = 0;
        end
      end
    end else begin
      if (valid_run != 0 && valid_run != 96) begin
        if (unspecified_allowance > 0 && block_fill == valid_run) begin
          unspecified_allowance--;
          run_unspecified_blocks++;
          run_broken = 1;
          note($sformatf("a block cut after %0d outputs left unchecked", valid_run));
          block_fill = 0;
        end else begin
          fail($sformatf("out_valid high for %0d cycles", valid_run));
          block_fill = 0;
        end
      end
      valid_run = 0;
      if (idle_run < 1000) idle_run++;
    end
  endfunction

  function automatic void core_tick();
    core_cycle++;
    sample_outputs();
    drive_inputs();
    -> core_edge;
  endfunction

  // Runs
  task automatic start_run(int set);
    check_on = 1;
    run_samples = 0;
    run_alignment = sample_count % 128;
    run_block = 0;
    run_exact_blocks = 0;
    run_unspecified_blocks = 0;
    run_failed_blocks = 0;
    run_broken = 0;
    current_set = set;
    swap_pending = 0;
    block_fill = 0;
    run_last_block = 1 << 30;
    run_follows = 0;
    drive_limit = 0;
    drive_on = 0;
  endtask

  task automatic drive(int count, int phase);
    drive_position = phase;
    drive_limit = run_samples + count;
    drive_on = 1;
  endtask

  task automatic stop_input();
    drive_on = 0;
    @(core_edge);
    @(core_edge);
  endtask

  function automatic int blocks_seen();
    return run_exact_blocks + run_unspecified_blocks + run_failed_blocks;
  endfunction

  task automatic wait_blocks(int blocks, int limit_cycles, string what);
    int waited = 0;
    while (blocks_seen() < blocks && waited < limit_cycles) begin
      @(core_edge);
      waited++;
    end
    if (blocks_seen() < blocks) fail($sformatf("%s: %0d of %0d blocks left", what, blocks_seen(), blocks));
  endtask

  task automatic cut_run();
    check_on = 0;
    block_fill = 0;
    valid_run = 0;
    ignore_until = core_cycle + 3;
  endtask

  // Input stopped within a block: the framer underruns and restarts, and the last two blocks are open
  task automatic abandon_run();
    if (drive_on) wait (run_samples % 96 == 40);
    stop_input();
    unspecified_allowance = 2;
    wait_core_cycles(4 * SLOT_CYCLES);
    unspecified_allowance = 0;
    cut_run();
  endtask

  task automatic wait_ready(string what);
    logic [31:0] status;
    int reads = 0;
    do begin
      read_status(status);
      reads++;
    end while ((status[READY] !== 1'b1 || status[SWITCHING] !== 1'b0 || status[CLOCK_ACTIVE] !== 1'b0) && reads < 400);
    if (status[READY] !== 1'b1) fail($sformatf("%s: STATUS.READY not set (0x%08x)", what, status));
  endtask

  // The reset is asserted on a core tick, so the output register sees it on the next rising edge
  task automatic core_reset_now(string what);
    logic [31:0] status;
    int reads = 0;
    drive_on = 0;
    rst_core_n = 0;
    core_reset_held = 1;
    reset_quiet = 1;
    reset_quiet_cycles = 0;
    cut_run();
    fork
      begin
        #(CORE_RESET_PS);
        rst_core_n = 1;
        core_reset_held = 0;
      end
      begin
        do begin
          read_status(status);
          reads++;
        end while (status[READY] !== 1'b0 && reads < 12);
        if (status[READY] !== 1'b0) fail($sformatf("%s: STATUS.READY never read 0", what));
      end
    join
    sample_count = 0;
    wait_ready(what);
    reset_quiet = 0;
    note($sformatf("%s: out_valid low for %0d core cycles from the reset to READY", what, reset_quiet_cycles));
  endtask

  task automatic core_reset(string what);
    stop_input();
    core_reset_now(what);
  endtask

  task automatic power_on();
    rst_core_n = 0;
    rst_reg_n = 0;
    core_reset_held = 1;
    #(2 * BOTH_RESET_PS);
    reg_edge();
    rst_reg_n = 1;
    rst_core_n = 1;
    core_reset_held = 0;
    reg_x_check = 1;
    ignore_until = core_cycle + 3;
    fork
      begin
        wait_core_cycles(3);
        x_check = 1;
      end
      wait_ready("power-on");
    join
    sample_count = 0;
  endtask

  // Lock-in results, read as the host does: SNAPSHOT_COUNT before and after, again if it moved
  // At L = 0 a snapshot can come every block (107 ns at 833 ps), sooner than six transfers end, so there the
  // host reads only the low words (low_only), the ones that check compares; the high words then read as 0
  task automatic read_result(int channel, output longint result_i, output longint result_q,
                             output logic [31:0] words [0:3], input bit low_only = 0);
    logic [31:0] status_start, status_end;
    int tries = 0;
    do begin
      reg_read(ADDR_STATUS, status_start, 1);
      for (int w = 0; w < 4; w++) begin
        if (low_only && w % 2 == 1) words[w] = 32'd0;
        else reg_read(ADDR_RESULT + 4 * channel + w, words[w], 1);
      end
      read_status(status_end);
      tries++;
    end while (status_start[31:16] !== status_end[31:16] && tries < 16);
    if (status_start[31:16] !== status_end[31:16]) fail($sformatf("RESULT of channel %0d changed on every read", channel));
    if (!low_only && (words[1][31:8] !== {24{words[1][7]}} || words[3][31:8] !== {24{words[3][7]}}))
      fail($sformatf("RESULT high words 0x%08x 0x%08x of channel %0d not sign-extended", words[1], words[3], channel));
    result_i = $signed({words[1][7:0], words[0]});
    result_q = $signed({words[3][7:0], words[2]});
  endtask

  task automatic snapshot_count(output int count);
    logic [31:0] status;
    read_status(status);
    count = int'(status[31:16]);
  endtask

  task automatic wait_snapshots(int snapshots, string what);
    int start, count, reads = 0;
    snapshot_count(start);
    do begin
      wait_reg_cycles(8);
      snapshot_count(count);
      reads++;
    end while (((count - start) & 16'hFFFF) < snapshots && reads < 120);
    if (((count - start) & 16'hFFFF) < snapshots) fail($sformatf("%s: SNAPSHOT_COUNT moved %0d, not %0d", what, count - start, snapshots));
  endtask

  // Integral over 2**L blocks from run block first_block, from the tables
  function automatic longint table_window(int bin, int integration, int first_block, bit quadrature);
    longint sum = 0;
    int index = lockin_index(bin);
    for (int b = first_block; b < first_block + (1 << integration); b++)
      sum += b == 0 ? derotated(1, run_alignment, index, quadrature)
                    : derotated(0, (run_alignment + 96 * b) % 128, index, quadrature);
    return sum;
  endfunction

  // A run's first block is never integrated, and four blocks in a row cover every alignment
  task automatic check_result(int channel, int bin, int integration, string what);
    longint result_i, result_q;
    logic [31:0] words [0:3];
    bit found = 0;
    read_result(channel, result_i, result_q, words);
    if (lockin_index(bin) < 0) begin
      fail($sformatf("%s: bin %0d has no lock-in table", what, bin));
      return;
    end
    for (int b = 1; b <= 4 && !found; b++)
      found = result_i == table_window(bin, integration, b, 0) && result_q == table_window(bin, integration, b, 1);
    if (!found)
      fail($sformatf("%s: channel %0d (bin %0d, L %0d) reads %0d %0d, expected %0d %0d", what, channel, bin, integration,
                     result_i, result_q, table_window(bin, integration, 1, 0), table_window(bin, integration, 1, 1)));
    else if (result_i == 0 && result_q == 0)
      fail($sformatf("%s: channel %0d reads 0, which shows nothing", what, channel));
  endtask

  task automatic configure(int watched [0:7], int integration, int level);
    for (int c = 0; c < 8; c++) reg_write(ADDR_CHANNEL_BIN + c, watched[c]);
    reg_write(ADDR_INTEGRATION, integration);
    reg_write(ADDR_PILOT_LEVEL, level);
    reg_write(ADDR_CONTROL, 0);
    wait_status(CONFIG_PENDING, 0, 50, "configuration transfer");
  endtask

  task automatic pilot_channels(output int watched [0:7]);
    for (int c = 0; c < 8; c++) watched[c] = table_bin(c);
  endtask

  // Tests

  // A core reset in mid-period clears the snapshot, so the restart after an underrun sends zeros
  task automatic test_reset_snapshot();
    int watched [0:7];
    int count, after_reset;
    logic [31:0] value;
    load_pilots();
    pilot_channels(watched);
    power_on();
    configure(watched, 4, int'(fit_mem[1]));
    start_run(0);
    drive(1 << 30, 0);
    wait_snapshots(2, "pilots at L = 4");
    for (int c = 0; c < 8; c++) check_result(c, watched[c], 4, "period before the reset");

    // Six blocks after the next period end, the snapshot holds that period and the integrators a part
    wait_snapshots(1, "period end before the reset");
    wait_core_cycles(6 * SLOT_CYCLES);
    core_reset("core reset in mid-period");
    snapshot_count(after_reset);
    for (int c = 0; c < 8; c += 7) check_result(c, watched[c], 4, "register side after the core reset");
    snapshot_count(count);
    if (count != after_reset) fail($sformatf("SNAPSHOT_COUNT moved from %0d to %0d with no traffic", after_reset, count));

    // Three blocks and 40 samples, then nothing: the framer underruns long before the period ends
    start_run(0);
    drive(3 * 96 + 40, 1);
    wait (run_samples >= drive_limit);
    abandon_run();
    wait_reg_cycles(40);
    read_status(value);
    if (value[UNDERRUN] !== 1'b1) fail($sformatf("input stopped after 328 samples: STATUS 0x%08x", value));
    if (int'(value[31:16]) != ((after_reset + 1) & 16'hFFFF))
      fail($sformatf("SNAPSHOT_COUNT %0d after the restart, expected %0d (one snapshot, the restart's)",
                     value[31:16], (after_reset + 1) & 16'hFFFF));
    reg_expect(ADDR_RESTART_SAMPLE, 3 * 96 + 40, "restart after the underrun");
    for (int c = 0; c < 8; c++) begin
      longint result_i, result_q;
      logic [31:0] words [0:3];
      read_result(c, result_i, result_q, words);
      for (int w = 0; w < 4; w++)
        if (words[w] !== 32'd0) fail($sformatf("channel %0d: RESULT word %0d reads 0x%08x after the core reset and the restart", c, w, words[w]));
    end
    reg_write(ADDR_COMMAND, 1 << CLEAR_STATUS);

    // The next run integrates from zero again
    start_run(0);
    drive(1 << 30, 2);
    wait_snapshots(2, "pilots after the restart");
    for (int c = 0; c < 8; c++) check_result(c, watched[c], 4, "period after the restart");
    abandon_run();
    if (run_failed_blocks != 0 || blocks_in_set[0] < 40) fail($sformatf("only %0d exact blocks", blocks_in_set[0]));
  endtask

  // Two fits in a row with FIT_ENABLE held, then FIT_ENABLE cleared during the second
  task automatic test_fits_back_to_back();
    int watched [0:7];
    logic [31:0] status;
    logic previous_bank, previous_busy;
    longint busy_rise [0:1];
    longint busy_fall [0:1];
    longint toggle [0:3];
    int rises = 0, falls = 0, toggles = 0, reads = 0;
    int blocks_at_second;
    longint stable_from;
    load_pilots();
    pilot_channels(watched);
    power_on();
    configure(watched, int'(fit_mem[0]), int'(fit_mem[1]));
    start_run(0);
    drive(1 << 30, 3);
    wait_snapshots(2, "before the fits");
    for (int c = 0; c < 8; c += 2) check_result(c, watched[c], int'(fit_mem[0]), "fitter input");

    next_set = 2;
    swap_pending = 1;
    swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    read_status(status);
    previous_bank = status[ACTIVE_BANK];
    previous_busy = status[FIT_BUSY];
    if (status[7:4] !== 4'b0000) fail($sformatf("before the fits STATUS is 0x%08x", status));
    reg_write(ADDR_CONTROL, 1 << FIT_ENABLE);

    // STATUS read back to back, about five reads a block, so no swap goes unseen
    stable_from = -1;
    while (reads < 20000 && (stable_from < 0 || core_cycle < stable_from + 10 * SLOT_CYCLES)) begin
      read_status(status);
      reads++;
      if (status[FIT_BUSY] === 1'b1 && previous_busy === 1'b0) begin
        if (rises < 2) busy_rise[rises] = core_cycle;
        rises++;
        note($sformatf("FIT_BUSY rises (fit %0d)", rises));
        if (rises == 2) begin
          reg_write(ADDR_CONTROL, 0);
          read_status(status);
          if (status[FIT_BUSY] !== 1'b1) fail("clearing FIT_ENABLE stopped the second fit");
        end
      end
      if (status[FIT_BUSY] === 1'b0 && previous_busy === 1'b1) begin
        if (falls < 2) busy_fall[falls] = core_cycle;
        falls++;
        note($sformatf("FIT_BUSY falls (fit %0d) after about %0d core cycles", falls, core_cycle - busy_rise[falls - 1]));
      end
      if (status[ACTIVE_BANK] !== previous_bank) begin
        if (toggles < 4) toggle[toggles] = core_cycle;
        toggles++;
        note($sformatf("ACTIVE_BANK becomes %0d", status[ACTIVE_BANK]));
        if (status[BANK0_VALID + status[ACTIVE_BANK]] !== 1'b1) fail($sformatf("the new active bank is not valid (0x%08x)", status));
        if (toggles == 1) swap_deadline = core_cycle + 4 * SLOT_CYCLES;
        if (toggles == 2) begin
          stable_from = core_cycle;
          blocks_at_second = blocks_in_set[2];
        end
      end
      previous_busy = status[FIT_BUSY];
      previous_bank = status[ACTIVE_BANK];
    end

    if (rises != 2 || falls != 2 || toggles != 2)
      fail($sformatf("FIT_BUSY rose %0d and fell %0d times and ACTIVE_BANK toggled %0d times, expected 2, 2 and 2", rises, falls, toggles));
    else begin
      if (!(busy_rise[0] < busy_fall[0] && busy_fall[0] < busy_rise[1] && busy_rise[1] < busy_fall[1]))
        fail("the two fits overlap in STATUS");
      // The status bits cross one by one, so a swap may show a few reg_clk cycles before FIT_BUSY falls
      if (toggle[0] < busy_fall[0] - 8 * 16 || toggle[0] > busy_rise[1] + 4 * SLOT_CYCLES)
        fail($sformatf("first swap at core cycle %0d, not after the first fit", toggle[0]));
      if (toggle[1] < busy_fall[1] - 8 * 16)
        fail($sformatf("second swap at core cycle %0d, before the second fit ended", toggle[1]));
      note($sformatf("fits busy from %0d to %0d and from %0d to %0d, swaps at %0d and %0d", busy_rise[0], busy_fall[0],
                     busy_rise[1], busy_fall[1], toggle[0], toggle[1]));
    end
    read_status(status);
    if (status[7:4] !== 4'b0011 && status[7:4] !== 4'b0111 && toggles == 2)
      fail($sformatf("after the second fit STATUS is 0x%08x, expected both banks valid and bank 0 active", status));
    if (status[ACTIVE_BANK] !== 1'b0 || status[FIT_BUSY] !== 1'b0 || status[BANK0_VALID] !== 1'b1 || status[BANK1_VALID] !== 1'b1)
      fail($sformatf("after the second fit STATUS is 0x%08x", status));
    if (current_set != 2) fail("outputs do not use the fitted coefficients");
    if (toggles == 2 && blocks_in_set[2] < blocks_at_second + 8)
      fail($sformatf("%0d fitted blocks checked after the second swap", blocks_in_set[2] - blocks_at_second));

    // One host word into the idle bank 1 leaves it without a whole set, and bank 0 stays in use
    reg_write(ADDR_COEF_INDEX, 5);
    reg_write(ADDR_COEF_DATA, 32'h2000_0000);
    wait_status(COEF_PENDING, 0, 40, "coefficient write");
    wait_reg_cycles(6);
    read_status(status);
    if (status[BANK1_VALID] !== 1'b0 || status[BANK0_VALID] !== 1'b1 || status[ACTIVE_BANK] !== 1'b0 || status[COEF_DROPPED] !== 1'b0)
      fail($sformatf("after a host write into the idle bank STATUS is 0x%08x", status));
    blocks_at_second = blocks_in_set[2];
    wait_core_cycles(4 * SLOT_CYCLES);
    if (blocks_in_set[2] < blocks_at_second + 3) fail("outputs after the host write do not use the fitted coefficients");
    abandon_run();
  endtask

  // Two channels whose bins leave the FFT 60 cycles apart, so the derotator's stages idle in between
  task automatic test_channels_apart();
    int watched [0:7];
    logic [31:0] value;
    load_apart();
    for (int c = 0; c < 8; c++) watched[c] = table_bin(c % 2);
    power_on();
    configure(watched, 2, 0);
    start_run(0);
    drive(1 << 30, 0);
    wait_snapshots(3, "channels apart");
    for (int c = 0; c < 8; c++) check_result(c, watched[c], 2, "channels apart");

    // A restart after an underrun keeps the sample count, so the blocks' phases change
    abandon_run();
    read_status(value);
    if (value[UNDERRUN] !== 1'b1) fail($sformatf("input stopped within a block: STATUS 0x%08x", value));
    reg_write(ADDR_COMMAND, 1 << CLEAR_STATUS);
    start_run(0);
    drive(1 << 30, 2);
    wait_snapshots(3, "channels apart after a restart");
    for (int c = 0; c < 8; c++) check_result(c, watched[c], 2, $sformatf("channels apart, run from sample %0d", sample_count - run_samples));

    // The shortest period, one block
    reg_write(ADDR_INTEGRATION, 0);
    wait_status(CONFIG_PENDING, 0, 50, "configuration transfer");
    wait_snapshots(3, "L = 0");
    for (int c = 0; c < 2; c++) begin
      longint result_i, result_q;
      logic [31:0] words [0:3];
      bit found = 0;
      read_result(c, result_i, result_q, words, 1);
      for (int b = 1; b <= 4 && !found; b++)
        found = words[0] == 32'(table_window(watched[c], 0, b, 0)) && words[2] == 32'(table_window(watched[c], 0, b, 1));
      if (!found) fail($sformatf("L = 0: channel %0d reads 0x%08x 0x%08x", c, words[0], words[2]));
    end
    abandon_run();
    if (run_failed_blocks != 0 || blocks_in_set[0] < 20) fail($sformatf("only %0d exact blocks", blocks_in_set[0]));
  endtask

  // Idle cycles between blocks, and a core reset while a block is being sent
  task automatic test_output_gaps();
    int watched [0:7];
    load_apart();
    for (int c = 0; c < 8; c++) watched[c] = table_bin(c % 2);
    power_on();
    configure(watched, 2, 0);
    start_run(0);
    drive(1 << 30, 0);
    wait_blocks(2, 1200, "first blocks");
    gap_exact = 1;
    wait_blocks(12, 14 * SLOT_CYCLES, "steady blocks");
    note($sformatf("%0d gaps between blocks measured", gaps_measured));
    if (gaps_measured < 9) fail($sformatf("only %0d gaps between blocks measured", gaps_measured));

    // Reset in the middle of a block's outputs
    wait (valid_run == 40);
    @(core_edge);
    gap_exact = 0;
    core_reset_now("core reset while outputs are sent");
    if (reset_quiet_cycles < 20) fail($sformatf("only %0d core cycles seen in the reset", reset_quiet_cycles));

    // The run after the reset has the same gaps
    idle_run = 1000;
    start_run(0);
    drive(1 << 30, 1);
    wait_blocks(2, 1200, "first blocks after the reset");
    gap_exact = 1;
    gaps_measured = 0;
    wait_blocks(10, 10 * SLOT_CYCLES, "steady blocks after the reset");
    if (gaps_measured < 7) fail($sformatf("only %0d gaps between blocks measured after the reset", gaps_measured));
    gap_exact = 0;
    abandon_run();
    if (run_failed_blocks != 0) fail($sformatf("%0d blocks differ", run_failed_blocks));
  endtask

  // A third fit, with both banks valid when it starts: the idle bank's flag falls as the fit starts
  task automatic test_fit_clears_idle();
    int watched [0:7];
    logic [31:0] status;
    logic previous_busy;
    int rises = 0, falls = 0, reads = 0, reads_since_rise = -1, clear_read = -1, idle_bank = -1;
    bit both_valid_before = 0;
    load_pilots();
    pilot_channels(watched);
    power_on();
    configure(watched, int'(fit_mem[0]), int'(fit_mem[1]));
    start_run(0);
    drive(1 << 30, 3);
    wait_snapshots(2, "before the fits");

    next_set = 2;
    swap_pending = 1;
    swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    read_status(status);
    previous_busy = status[FIT_BUSY];
    reg_write(ADDR_CONTROL, 1 << FIT_ENABLE);

    // STATUS read back to back through three fits; FIT_ENABLE is cleared once the third has started
    while (reads < 30000 && falls < 3) begin
      read_status(status);
      reads++;
      if (status[FIT_BUSY] === 1'b1 && previous_busy === 1'b0) begin
        rises++;
        note($sformatf("FIT_BUSY rises (fit %0d), STATUS 0x%08x", rises, status));
        if (rises == 3) begin
          idle_bank = status[ACTIVE_BANK] ? 0 : 1;
          reads_since_rise = 0;
        end
      end else if (status[FIT_BUSY] === 1'b0 && previous_busy === 1'b1) begin
        falls++;
        note($sformatf("FIT_BUSY falls (fit %0d)", falls));
      end
      if (rises == 2 && falls == 2 && status[FIT_BUSY] === 1'b0 && status[BANK0_VALID] === 1'b1 && status[BANK1_VALID] === 1'b1)
        both_valid_before = 1;
      if (rises == 3 && falls == 2) begin
        // Status bits cross one by one, so the flag may read 1 once more beside FIT_BUSY
        if (status[ACTIVE_BANK] !== (idle_bank == 0)) fail($sformatf("ACTIVE_BANK moved during the third fit (0x%08x)", status));
        if (status[BANK0_VALID + idle_bank] === 1'b0 && clear_read < 0) begin
          clear_read = reads_since_rise;
          note($sformatf("bank %0d's valid flag reads 0 %0d reads after FIT_BUSY rose", idle_bank, clear_read));
        end
        if (clear_read >= 0 && status[BANK0_VALID + idle_bank] !== 1'b0)
          fail($sformatf("the idle bank's valid flag rose again during the third fit (0x%08x)", status));
        if (clear_read < 0 && reads_since_rise > 1)
          fail($sformatf("%0d reads after the third fit started the idle bank %0d still reads valid (0x%08x)",
                         reads_since_rise, idle_bank, status));
        if (reads_since_rise == 0) reg_write(ADDR_CONTROL, 0);
        reads_since_rise++;
      end
      previous_busy = status[FIT_BUSY];
    end

    if (rises != 3 || falls != 3) fail($sformatf("FIT_BUSY rose %0d and fell %0d times, expected 3 and 3", rises, falls));
    if (!both_valid_before) fail("both banks were never seen valid between the second and the third fit");
    if (clear_read < 0) fail("the idle bank's valid flag never read 0 during the third fit");

    // The third fit's bank is marked valid and swapped in
    wait_core_cycles(4 * SLOT_CYCLES);
    read_status(status);
    if (status[BANK0_VALID] !== 1'b1 || status[BANK1_VALID] !== 1'b1 || status[ACTIVE_BANK] !== idle_bank[0] || status[FIT_BUSY] !== 1'b0)
      fail($sformatf("after the third fit STATUS is 0x%08x, expected both banks valid and bank %0d active", status, idle_bank));
    if (current_set != 2) fail("outputs do not use the fitted coefficients");
    abandon_run();
    if (run_failed_blocks != 0) fail($sformatf("%0d blocks differ", run_failed_blocks));
  endtask

  // Input that stops at block ends for several slots, so the framer's grid runs on with empty slots; the
  // first pause comes right after the run's first block
  task automatic test_pauses();
    int watched [0:7];
    logic [31:0] status;
    int first_count, count;
    load_apart();
    for (int c = 0; c < 8; c++) watched[c] = table_bin(c % 2);
    power_on();
    configure(watched, 2, 0);
    start_run(0);
    long_gaps = 0;
    snapshot_count(first_count);
    // The first block's samples, then three blocks' at a time, each followed by nothing for about three
    // slots; a run's block b ends with sample 96 b + 95
    for (int burst = 0; burst < 10; burst++) begin
      drive(burst == 0 ? 96 : 3 * 96, drive_position);
      wait (run_samples >= drive_limit);
      wait_core_cycles(3 * SLOT_CYCLES + 17 * burst);
    end
    snapshot_count(count);
    note($sformatf("%0d snapshots during the input with pauses", (count - first_count) & 16'hFFFF));
    if (((count - first_count) & 16'hFFFF) < 4) fail($sformatf("only %0d snapshots during the input with pauses", (count - first_count) & 16'hFFFF));
    for (int c = 0; c < 8; c++) check_result(c, watched[c], 2, "input with pauses");
    read_status(status);
    if (status[UNDERRUN] !== 1'b0 || status[OVERRUN] !== 1'b0) fail($sformatf("input with pauses: STATUS 0x%08x", status));
    note($sformatf("%0d gaps of a slot or more between blocks", long_gaps));
    if (long_gaps < 8) fail($sformatf("only %0d gaps of a slot or more between blocks", long_gaps));

    // Steady input again
    drive(1 << 30, drive_position);
    wait_snapshots(3, "steady input after the pauses");
    for (int c = 0; c < 8; c++) check_result(c, watched[c], 2, "steady input after the pauses");
    abandon_run();
    if (run_failed_blocks != 0 || blocks_in_set[0] < 40) fail($sformatf("only %0d exact blocks", blocks_in_set[0]));
  endtask

  // Derotated sums exactly one unit below the rounding point, in a run restarted after an underrun
  task automatic test_rounding();
    int watched [0:7];
    logic [31:0] status;
    int restart;
    load_rounding();
    restart = int'(run_mem[0]);
    for (int c = 0; c < 8; c++) watched[c] = table_bin(c % lockin_bins);
    power_on();
    configure(watched, 2, 0);

    // A first run stopped within a block, so that the framer underruns and the next run starts there
    start_run(0);
    drive(restart, 0);
    wait (run_samples >= drive_limit);
    stop_input();
    unspecified_allowance = 2;
    wait_core_cycles(4 * SLOT_CYCLES);
    unspecified_allowance = 0;
    cut_run();
    read_status(status);
    if (status[UNDERRUN] !== 1'b1) fail($sformatf("input stopped at sample %0d: STATUS 0x%08x", restart, status));
    reg_write(ADDR_COMMAND, 1 << CLEAR_STATUS);
    if (sample_count != restart) fail($sformatf("%0d samples sent, not %0d", sample_count, restart));

    start_run(0);
    drive(1 << 30, 0);
    wait_snapshots(3, "rounding");
    for (int c = 0; c < 8; c++) check_result(c, watched[c], 2, $sformatf("run from sample %0d", restart));
    wait_snapshots(2, "rounding, later periods");
    for (int c = 0; c < lockin_bins; c++) check_result(c, watched[c], 2, $sformatf("run from sample %0d, later", restart));
    abandon_run();
    if (run_failed_blocks != 0 || blocks_in_set[0] < 20) fail($sformatf("only %0d exact blocks", blocks_in_set[0]));
  endtask

  // Input left off after an underrun: the broken block and the block before it never leave, the blocks
  // before those leave whole, and the restart is reported; three stops in a row, each starting the next run
  task automatic test_underrun_drop();
    int watched [0:7];
    int stops [0:2] = '{616, 866, 862};
    int restart = 0;
    logic [31:0] status;
    load_pilots();
    pilot_channels(watched);
    power_on();
    configure(watched, 2, 0);
    foreach (stops[i]) begin
      int broken = stops[i] / 96;
      start_run(0);
      run_last_block = broken - 2;
      drive(stops[i], i);
      wait (run_samples >= drive_limit);
      stop_input();
      wait_core_cycles(8 * SLOT_CYCLES);
      restart += stops[i];
      note($sformatf("input off after run sample %0d: %0d blocks left", stops[i] - 1, blocks_seen()));
      if (blocks_seen() != broken - 1 || run_exact_blocks != broken - 1)
        fail($sformatf("input off after run sample %0d: %0d blocks left (%0d exact), expected blocks 0 to %0d",
                       stops[i] - 1, blocks_seen(), run_exact_blocks, broken - 2));
      read_status(status);
      if (status[UNDERRUN] !== 1'b1) fail($sformatf("input off after run sample %0d: STATUS 0x%08x", stops[i] - 1, status));
      reg_expect(ADDR_RESTART_SAMPLE, restart, "restart after the underrun");
      reg_write(ADDR_COMMAND, 1 << CLEAR_STATUS);
    end
    cut_run();
  endtask

  // L = 2 with the input left off two samples before a period's last block ends, then with FIT_ENABLE in a
  // run whose first period would end with the block before the broken one, and with the broken one
  task automatic test_underrun_lockin();
    int watched [0:7];
    int stops [0:1] = '{5 * 96 + 40, 4 * 96 + 94};
    int count, first_count, restart;
    logic [31:0] status;
    bit busy_seen;
    load_pilots();
    pilot_channels(watched);
    power_on();
    configure(watched, 2, int'(fit_mem[1]));
    snapshot_count(first_count);

    // Blocks 7 and 8 dropped: the period of blocks 5 to 8 never ends
    start_run(0);
    run_last_block = 6;
    drive(8 * 96 + 94, 0);
    wait (run_samples >= drive_limit);
    stop_input();
    wait_core_cycles(8 * SLOT_CYCLES);
    snapshot_count(count);
    note($sformatf("input off after run sample %0d: %0d snapshots", 8 * 96 + 93, (count - first_count) & 16'hFFFF));
    if (((count - first_count) & 16'hFFFF) != 2)
      fail($sformatf("%0d snapshots in the run, expected 2 (blocks 1 to 4, and the restart's)", (count - first_count) & 16'hFFFF));
    if (blocks_seen() != 7 || run_exact_blocks != 7) fail($sformatf("%0d blocks left (%0d exact), expected blocks 0 to 6", blocks_seen(), run_exact_blocks));
    read_status(status);
    if (status[UNDERRUN] !== 1'b1) fail($sformatf("input off after run sample %0d: STATUS 0x%08x", 8 * 96 + 93, status));
    restart = 8 * 96 + 94;
    reg_expect(ADDR_RESTART_SAMPLE, restart, "restart after the underrun");
    for (int c = 0; c < 8; c++) check_result(c, watched[c], 2, "restart snapshot");

    // The fitter stays idle when the first period holds a dropped block
    reg_write(ADDR_COMMAND, 1 << CLEAR_STATUS);
    reg_write(ADDR_CONTROL, 1 << FIT_ENABLE);
    wait_status(CONFIG_PENDING, 0, 50, "FIT_ENABLE");
    foreach (stops[i]) begin
      int broken = stops[i] / 96;
      snapshot_count(first_count);
      start_run(0);
      run_last_block = broken - 2;
      drive(stops[i], 1 + i);
      wait (run_samples >= drive_limit);
      stop_input();
      busy_seen = 0;
      repeat (40) begin
        read_status(status);
        if (status[FIT_BUSY] === 1'b1) busy_seen = 1;
      end
      restart += stops[i];
      snapshot_count(count);
      note($sformatf("input off in block %0d of a run with FIT_ENABLE: %0d snapshots, FIT_BUSY %0s", broken,
                     (count - first_count) & 16'hFFFF, busy_seen ? "seen" : "never seen"));
      if (busy_seen) fail($sformatf("a fit started on a period with block %0d, which the underrun in block %0d drops", 4, broken));
      if (((count - first_count) & 16'hFFFF) != 1)
        fail($sformatf("%0d snapshots in a run broken in block %0d, expected 1 (the restart's)", (count - first_count) & 16'hFFFF, broken));
      if (blocks_seen() != broken - 1 || run_exact_blocks != broken - 1)
        fail($sformatf("%0d blocks left (%0d exact), expected blocks 0 to %0d", blocks_seen(), run_exact_blocks, broken - 2));
      reg_expect(ADDR_RESTART_SAMPLE, restart, "restart after the underrun");
      reg_write(ADDR_COMMAND, 1 << CLEAR_STATUS);
    end

    // Steady input: periods from the restart, and the first of them starts a fit
    start_run(0);
    drive(1 << 30, 3);
    wait_snapshots(2, "steady input after the restarts");
    for (int c = 0; c < 8; c++) check_result(c, watched[c], 2, "steady input after the restarts");
    busy_seen = 0;
    repeat (8) begin
      read_status(status);
      if (status[FIT_BUSY] === 1'b1) busy_seen = 1;
    end
    if (!busy_seen) fail("no fit started on the periods of steady input");
    abandon_run();
    if (run_failed_blocks != 0) fail($sformatf("%0d blocks differ", run_failed_blocks));
  endtask

  task automatic wait_follow(string what);
    int waited = 0;
    while (run_follows && waited < 8 * SLOT_CYCLES) begin
      @(core_edge);
      waited++;
    end
    if (run_follows) fail($sformatf("%s: no first block of the next run", what));
  endtask

  // Runs that follow a restart at once: a block that has begun to leave leaves whole, and every block
  // either leaves whole or not at all
  task automatic test_leaving_block();
    int watched [0:7];
    int delays [0:7] = '{48, 64, 72, 76, 80, 88, 104, 136};
    logic [31:0] restart;
    load_pilots();
    pilot_channels(watched);
    power_on();
    configure(watched, 2, 0);

    // Input off after sample 615, back after a delay around the framer's restart
    foreach (delays[i]) begin
      if (i > 0) core_reset("core reset between the runs");
      start_run(0);
      run_last_block = 4;
      run_follows = 1;
      drive(616, 0);
      wait (run_samples >= drive_limit);
      stop_input();
      wait_core_cycles(delays[i] - 2);
      follow_hint = sample_count % 128;
      drive(1 << 30, 0);
      wait_follow($sformatf("input back %0d cycles after the last sample", delays[i]));
      wait_blocks(blocks_before_follow + 3, 4 * SLOT_CYCLES, "run after the restart");
      if (blocks_before_follow != 5)
        fail($sformatf("input back %0d cycles after the last sample: blocks 0 to %0d of the broken run left, expected 0 to 4",
                       delays[i], blocks_before_follow - 1));
      reg_read(ADDR_RESTART_SAMPLE, restart);
      if (restart % 128 != follow_alignment)
        fail($sformatf("RESTART_SAMPLE %0d, but the next run's first block has alignment %0d", restart, follow_alignment));
    end

    abandon_run();
    if (run_failed_blocks != 0) fail($sformatf("%0d blocks differ", run_failed_blocks));
  endtask

  // Core reset asserted at points 4 ns apart around the toggle of the next snapshot: SNAPSHOT_COUNT either
  // stays or the new snapshot holds the results of every other period
  task automatic test_reset_snapshot_race();
    int watched [0:7];
    logic [31:0] reference [0:31];
    logic [31:0] word;
    int previous, seen, later, again, reads, kept = 0, counted = 0;
    longint period_ps = 4 * SLOT_CYCLES * (clk_a_high_ps + clk_a_low_ps);
    load_pilots();
    pilot_channels(watched);
    power_on();
    configure(watched, 2, 0);
    start_run(0);
    drive(1 << 30, 0);
    wait_snapshots(2, "pilots at L = 2");
    for (int c = 0; c < 8; c++) begin
      longint result_i, result_q;
      logic [31:0] words [0:3];
      check_result(c, watched[c], 2, "period before the resets");
      read_result(c, result_i, result_q, words);
      for (int w = 0; w < 4; w++) reference[4 * c + w] = words[w];
    end

    for (int point = 0; point < 17; point++) begin
      longint offset_ps = period_ps - 64_000 + 4_000 * point;
      if (point > 0) begin
        start_run(0);
        drive(1 << 30, 0);
      end
      snapshot_count(previous);
      reads = 0;
      do begin
        snapshot_count(seen);
        reads++;
      end while (seen == previous && reads < 200);
      if (seen == previous) fail("no snapshot in 200 reads of STATUS");
      #(offset_ps);
      @(core_edge);
      core_reset_now($sformatf("core reset %0d ns after SNAPSHOT_COUNT moved", offset_ps / 1000));
      snapshot_count(later);
      note($sformatf("core reset %0d ns after SNAPSHOT_COUNT moved: SNAPSHOT_COUNT %0s", offset_ps / 1000,
                     later == seen ? "kept" : "moved"));
      if (later == seen) kept++;
      else if (later == ((seen + 1) & 16'hFFFF)) begin
        int differ = 0, first_word = -1;
        logic [31:0] first_value;
        counted++;
        for (int w = 0; w < 32; w++) begin
          reg_read(ADDR_RESULT + w, word);
          if (word !== reference[w]) begin
            differ++;
            if (first_word < 0) begin
              first_word = w;
              first_value = word;
            end
          end
        end
        if (differ != 0)
          fail($sformatf("core reset %0d ns after SNAPSHOT_COUNT moved: the snapshot counted, but %0d of 32 RESULT words differ, word %0d 0x%08x, expected 0x%08x",
                         offset_ps / 1000, differ, first_word, first_value, reference[first_word]));
      end else fail($sformatf("SNAPSHOT_COUNT went from %0d to %0d over a core reset", seen, later));
      snapshot_count(again);
      if (again != later) fail("SNAPSHOT_COUNT moved after the core reset with no input");
    end
    note($sformatf("%0d resets before the snapshot was counted, %0d after", kept, counted));
    if (kept == 0 || counted == 0) fail("the sweep does not cross the snapshot's arrival");
  endtask

  // One register written about every 200 ns, against the snapshot rate of undisturbed input
  task automatic command_stream(logic [9:0] address, logic [31:0] data, longint length_ps, string what);
    int first, count, expected;
    longint start;
    longint period_ps = 4 * SLOT_CYCLES * (clk_a_high_ps + clk_a_low_ps);
    snapshot_count(first);
    start = $time;
    while ($time - start < length_ps) begin
      reg_write(address, data);
      wait_reg_cycles(22);
    end
    snapshot_count(count);
    expected = int'(($time - start) / period_ps) - 1;
    note($sformatf("%s: %0d snapshots in %0d ns", what, (count - first) & 16'hFFFF, ($time - start) / 1000));
    if (((count - first) & 16'hFFFF) < expected)
      fail($sformatf("%s: %0d snapshots in %0d ns, expected at least %0d", what, (count - first) & 16'hFFFF, ($time - start) / 1000, expected));
  endtask

  // Commands and coefficient writes about every 200 ns do not restart the lock-in period
  task automatic test_commands_period();
    int watched [0:7];
    logic [31:0] status;
    load_pilots();
    pilot_channels(watched);
    power_on();
    configure(watched, 2, 0);
    start_run(0);
    drive(1 << 30, 0);
    wait_snapshots(2, "pilots at L = 2");
    command_stream(ADDR_COMMAND, 1 << CLEAR_STATUS, 4_000_000, "CLEAR_STATUS every 200 ns");
    for (int c = 0; c < 8; c += 7) check_result(c, watched[c], 2, "during CLEAR_STATUS commands");
    reg_write(ADDR_COEF_INDEX, 0);
    command_stream(ADDR_COEF_DATA, 32'h4000_0000, 4_000_000, "COEF_DATA every 200 ns");
    for (int c = 0; c < 8; c += 7) check_result(c, watched[c], 2, "during coefficient writes");
    read_status(status);
    if (status[COEF_DROPPED] !== 1'b0 || status[ACTIVE_BANK] !== 1'b0) fail($sformatf("after the coefficient writes STATUS is 0x%08x", status));
    abandon_run();
    if (run_failed_blocks != 0) fail($sformatf("%0d blocks differ", run_failed_blocks));
  endtask

  // Watchdog and test selection
  function automatic longint watchdog_ps(string name);
    if (name == "fits_back_to_back") return 64'd150_000_000;
    if (name == "fit_clears_idle") return 64'd200_000_000;
    if (name == "leaving_block" || name == "reset_snapshot_race") return 64'd100_000_000;
    return 64'd60_000_000;
  endfunction

  initial begin
    longint watchdog_limit;
    for (int s = 0; s < TABLE_SETS; s++) blocks_in_set[s] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_snapshot";
    watchdog_limit = watchdog_ps(test_name);
    note($sformatf("test %s, clk_a %0d/%0d ps, watchdog %0d ns", test_name, clk_a_high_ps, clk_a_low_ps, watchdog_limit / 1000));
    fork
      begin
        #(watchdog_limit);
        fail("watchdog");
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    join_none
    if (test_name == "reset_snapshot") test_reset_snapshot();
    else if (test_name == "fits_back_to_back") test_fits_back_to_back();
    else if (test_name == "channels_apart") test_channels_apart();
    else if (test_name == "output_gaps") test_output_gaps();
    else if (test_name == "fit_clears_idle") test_fit_clears_idle();
    else if (test_name == "pauses") test_pauses();
    else if (test_name == "rounding") test_rounding();
    else if (test_name == "underrun_drop") test_underrun_drop();
    else if (test_name == "underrun_lockin") test_underrun_lockin();
    else if (test_name == "leaving_block") test_leaving_block();
    else if (test_name == "reset_snapshot_race") test_reset_snapshot_race();
    else if (test_name == "commands_period") test_commands_period();
    else fail($sformatf("unknown test %s", test_name));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

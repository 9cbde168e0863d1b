`timescale 1ps/1ps

module citron_bic_tb;

  // Clocks, reset lengths and limits
  localparam int CLK_B_HALF_PS = 568;
  localparam int REG_CLK_HALF_PS = 4000;
  localparam int REG_DRIVE_PS = 1000;
  localparam int REG_MONITOR_PS = 2000;
  localparam int CORE_RESET_PS = 20000;
  localparam int REG_RESET_PS = 32000;
  localparam int BOTH_RESET_PS = 40000;
  localparam int LATENCY_LIMIT = 350;
  localparam int SLOT_CYCLES = 128;
  localparam int SWITCH_LIMIT_PS = 8 * 2 * CLK_B_HALF_PS;
  localparam int STATUS_LAG_PS = 8 * 2 * REG_CLK_HALF_PS;

  // Register map
  localparam logic [9:0] ADDR_ID = 10'h000;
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
  localparam logic [31:0] ID_VALUE = 32'h0B1C0128;

  localparam int CLOCK_SELECT = 0;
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

  // Pseudo-random choices, the same on every simulator
  logic [31:0] lfsr = 32'h1CEB00DA;

  function automatic int unsigned random_below(int unsigned limit);
    for (int i = 0; i < 32; i++) lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr % limit;
  endfunction

  // Vectors
  localparam int STIM_WORDS = 16384;
  localparam int EXPECT_WORDS = 65536;
  localparam int TABLE_SETS = 3;
  localparam int TABLE_WORDS = 1 + TABLE_SETS * 128 * 96;
  localparam int PILOT_LOCKIN_WORDS = 11 + 2 * 2 * 128 * 10;
  localparam int OFFBIN_LOCKIN_WORDS = 10 + 2 * 8 * 64;

  logic [31:0] stim_mem [0:STIM_WORDS];
  logic [31:0] expect_mem [0:EXPECT_WORDS];
  logic [31:0] linear_mem [0:EXPECT_WORDS];
  logic [31:0] pilot_mem [0:128];
  logic [31:0] first_mem [0:TABLE_WORDS - 1];
  logic [31:0] full_mem [0:TABLE_WORDS - 1];
  logic [31:0] pilot_lockin_mem [0:PILOT_LOCKIN_WORDS - 1];
  logic [31:0] offbin_lockin_mem [0:OFFBIN_LOCKIN_WORDS - 1];
  logic [31:0] coef_mem [0:127];
  logic [31:0] fit_mem [0:129];
  logic [31:0] counts_mem [0:8];
  logic [31:0] span_mem [0:511];

  int expect_sets = 0;
  int expect_count = 0;
  bit linear_on = 0;
  int linear_tolerance = 0;
  int linear_worst = 0;

  function automatic string case_file(string name);
    return {"tests/cases/", name};
  endfunction

  task automatic load_explicit(string name, bit with_linear);
    for (int i = 0; i <= STIM_WORDS; i++) stim_mem[i] = 0;
    for (int i = 0; i <= EXPECT_WORDS; i++) expect_mem[i] = 0;
    $readmemh(case_file({name, ".stim.hex"}), stim_mem);
    $readmemh(case_file({name, ".exp.hex"}), expect_mem);
    expect_sets = int'(expect_mem[0]);
    expect_count = int'(expect_mem[1]);
    if (stim_mem[0] == 0 || expect_sets == 0 || expect_sets * expect_count + 2 > EXPECT_WORDS)
      fail($sformatf("vectors of %s missing or too large", name));
    linear_on = with_linear;
    if (with_linear) begin
      $readmemh(case_file({name, ".lin.hex"}), linear_mem);
      linear_tolerance = int'(linear_mem[2]);
      if (int'(linear_mem[0]) != expect_sets || int'(linear_mem[1]) != expect_count)
        fail($sformatf("linear reference of %s does not match its vectors", name));
    end
  endtask

  task automatic load_pilots();
    $readmemh(case_file("pilots.stim.hex"), pilot_mem);
    $readmemh(case_file("pilots.first.hex"), first_mem);
    $readmemh(case_file("pilots.full.hex"), full_mem);
    $readmemh(case_file("pilots.lockin.hex"), pilot_lockin_mem);
    $readmemh(case_file("pilots.fit.hex"), fit_mem);
    if (pilot_mem[0] != 128 || first_mem[0] != TABLE_SETS || full_mem[0] != TABLE_SETS || pilot_lockin_mem[0] != 10)
      fail("pilot vectors missing or of the wrong shape");
  endtask

  task automatic load_coefficients_file(string name);
    for (int k = 0; k < 128; k++) coef_mem[k] = 0;
    $readmemh(case_file(name), coef_mem);
  endtask

  // Pilot tables
  function automatic int pilot_bin(int channel);
    return int'(pilot_lockin_mem[1 + channel]);
  endfunction

  function automatic int lockin_index(int bin);
    for (int i = 0; i < 10; i++) if (int'(pilot_lockin_mem[1 + i]) == bin) return i;
    return -1;
  endfunction

  function automatic longint pilot_derotated(bit first, int alignment, int index, bit quadrature);
    int base = 11 + (first ? 0 : 2 * 128 * 10);
    return longint'($signed(pilot_lockin_mem[base + (alignment * 10 + index) * 2 + quadrature]));
  endfunction

  function automatic longint offbin_derotated(int block, int channel, bit quadrature);
    return longint'($signed(offbin_lockin_mem[10 + (block * 8 + channel) * 2 + quadrature]));
  endfunction

  // Register port
  longint reg_cycle = 0;
  longint reg_ack_expected = -1;
  longint reg_ack_time = 0;
  bit reg_x_check = 0;
  logic reg_ack_before = 0;

  int reg_reset_edges = 0;
  longint reg_reset_last_cycle = -8;

  always @(posedge reg_clk) begin
    reg_cycle++;
    reg_reset_edges = rst_reg_n ? 0 : reg_reset_edges + 1;
    if (!rst_reg_n) reg_reset_last_cycle = reg_cycle;
  end

  always @(posedge reg_clk) begin
    #(REG_MONITOR_PS);
    if (reg_x_check && $isunknown(reg_ack)) fail("reg_ack is unknown");
    if (reg_reset_edges >= 2 && reg_ack !== 1'b0) fail("reg_ack high during the register reset");
    if (reg_ack === 1'b1) begin
      if (reg_ack_before === 1'b1) fail("reg_ack high for two cycles");
      if (reg_cycle != reg_ack_expected) fail("reg_ack without a request");
      if (reg_x_check && $isunknown(reg_rdata)) fail("reg_rdata is unknown during reg_ack");
    end
    reg_ack_before = reg_ack;
  end

  task automatic reg_edge();
    @(posedge reg_clk);
    #(REG_DRIVE_PS);
  endtask

  // A transfer starts at the next cycle. The request stays up through the acknowledge cycle, as a
  // host that samples reg_ack on the clock keeps it, and is then dropped unless hold asks for the
  // next transfer to follow at once.
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit hold = 0, input bit at_once = 0);
    int waited = 0;
    int allowed;
    if (!at_once) reg_edge();
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_ack_expected = reg_cycle + 1;

    // The register domain leaves its reset on the second edge after rst_reg_n rises, and the
    // request is sampled on the edge after that
    allowed = int'(reg_reset_last_cycle + 3 - reg_ack_expected);
    if (allowed < 0) allowed = 0;
    reg_edge();
    while (reg_ack !== 1'b1 && waited < 16) begin
      waited++;
      reg_ack_expected = reg_cycle + 1;
      reg_edge();
    end
    if (waited != allowed)
      fail($sformatf("reg_ack for address 0x%03x came after %0d cycles, expected %0d", address, waited, allowed));
    read_data = reg_rdata;
    reg_ack_time = $time;
    if (!hold) begin
      reg_edge();
      reg_req = 0;
      reg_we = 0;
      reg_addr = $urandom;
      reg_wdata = $urandom;
    end
  endtask

  task automatic reg_write(logic [9:0] address, logic [31:0] data, bit hold = 0);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored, hold);
  endtask

  task automatic reg_read(logic [9:0] address, output logic [31:0] data, input bit hold = 0, input bit at_once = 0);
    reg_access(0, address, 0, data, hold, at_once);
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

  // Core-side state shared by the driver and the checker
  bit core_on_b = 0;
  longint core_cycle = 0;
  event core_edge;
  bit x_check = 0;
  bit core_reset_held = 0;

  always @(negedge clk_a) if (!core_on_b) core_tick();
  always @(negedge clk_b) if (core_on_b) core_tick();

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(core_edge);
  endtask

  // Sample driver
  typedef enum int {PATTERN_THREE_IN_FOUR, PATTERN_ALL, PATTERN_HALF} pattern_t;

  bit drive_on = 0;
  bit drive_periodic = 0;
  pattern_t drive_pattern = PATTERN_THREE_IN_FOUR;
  int drive_position = 0;
  int drive_limit = 0;
  int run_samples = 0;
  int sample_count = 0;
  longint accept_cycle [0:16383];
  logic [27:0] idle_data = 28'h5A5A5A5;

  function automatic logic [27:0] next_sample();
    if (drive_periodic) return pilot_mem[1 + sample_count % 128][27:0];
    return stim_mem[1 + run_samples][27:0];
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
      accept_cycle[sample_count % 16384] = core_cycle + 1;
      run_samples++;
      sample_count++;
    end else begin
      in_valid = 0;
      in_data = idle_data;
    end
  endfunction

  // Output checker
  typedef enum int {CHECK_OFF, CHECK_EXPLICIT, CHECK_PERIODIC, CHECK_FRAMING} check_t;

  check_t check_mode = CHECK_OFF;
  int run_block = 0;
  int run_alignment = 0;
  bit run_start_known = 1;
  int run_first_sample = 0;
  int run_exact_blocks = 0;
  int run_unspecified_blocks = 0;
  int run_failed_blocks = 0;
  bit run_broken = 0;
  int unspecified_allowance = 0;
  bit search_on = 0;
  int current_set = 0;
  int next_set = 0;
  bit swap_pending = 0;
  longint swap_deadline = 0;
  bit latency_check = 0;
  int run_worst_latency = 0;
  int worst_latency = 0;
  longint previous_block_cycle = -1;
  longint spacing_total = 0;
  int spacing_count = 0;
  logic [31:0] block_data [0:95];
  longint block_cycle [0:95];
  int block_fill = 0;
  int valid_run = 0;
  int idle_run = 1000;
  longint block_start_cycle = -1;
  longint ignore_until = 8;
  int blocks_in_set [0:3];

  function automatic logic [31:0] expected_word(int set, int block, int position);
    int alignment;
    if (check_mode == CHECK_EXPLICIT) return expect_mem[2 + set * expect_count + 96 * block + position];
    if (block == 0) return first_mem[1 + (set * 128 + run_alignment) * 96 + position];
    alignment = (run_alignment + 96 * block) % 128;
    return full_mem[1 + (set * 128 + alignment) * 96 + position];
  endfunction

  function automatic bit block_exists(int set, int block);
    if (check_mode == CHECK_EXPLICIT) return set < expect_sets && 96 * (block + 1) <= expect_count;
    return set < TABLE_SETS;
  endfunction

  function automatic int first_difference(int set, int block);
    if (!block_exists(set, block)) return 0;
    for (int p = 0; p < 96; p++) if (block_data[p] !== expected_word(set, block, p)) return p;
    return -1;
  endfunction

  function automatic int search_first_block(int set);
    for (int a = 0; a < 128; a++) begin
      bit same = 1;
      for (int p = 0; p < 96 && same; p++) same = block_data[p] === first_mem[1 + (set * 128 + a) * 96 + p];
      if (same) return a;
    end
    return -1;
  endfunction

  function automatic void accept_block(int set);
    for (int p = 0; p < 96; p++) begin
      int sample = 96 * run_block - 16 + p;
      if (run_start_known && sample >= 0 && sample < run_samples) begin
        int latency = int'(block_cycle[p] - accept_cycle[(run_first_sample + sample) % 16384]);
        if (latency > run_worst_latency) run_worst_latency = latency;
      end
      if (linear_on) begin
        logic [31:0] reference = linear_mem[3 + set * expect_count + 96 * run_block + p];
        int di = $signed(block_data[p][31:16]) - $signed(reference[31:16]);
        int dq = $signed(block_data[p][15:0]) - $signed(reference[15:0]);
        if (di < 0) di = -di;
        if (dq < 0) dq = -dq;
        if (di > linear_worst) linear_worst = di;
        if (dq > linear_worst) linear_worst = dq;
        if (di > linear_tolerance || dq > linear_tolerance)
          fail($sformatf("sample %0d is %0d/%0d LSB from the linear-convolution reference", sample, di, dq));
      end
    end
    if (previous_block_cycle >= 0) begin
      longint spacing = block_cycle[0] - previous_block_cycle;
      if (spacing % SLOT_CYCLES != 0) fail($sformatf("block %0d leaves %0d cycles after the one before it", run_block, spacing));
      spacing_total += spacing;
      spacing_count++;
    end
    previous_block_cycle = block_cycle[0];
    if (latency_check && run_worst_latency > LATENCY_LIMIT)
      fail($sformatf("block %0d: latency %0d cycles", run_block, run_worst_latency));
    if (run_worst_latency > worst_latency) worst_latency = run_worst_latency;
    blocks_in_set[set]++;
    run_exact_blocks++;
    run_block++;
  endfunction

  bit trace = 0;

  function automatic void trace_block(string verdict);
    if (!trace) return;
    $display("TRACE block %0d of the run, first output at core cycle %0d: %s", run_block, block_cycle[0], verdict);
    if (verdict != "exact")
      for (int p = 0; p < 96; p += 8)
        $display("TRACE   %08x %08x %08x %08x %08x %08x %08x %08x", block_data[p], block_data[p + 1], block_data[p + 2],
                 block_data[p + 3], block_data[p + 4], block_data[p + 5], block_data[p + 6], block_data[p + 7]);
  endfunction

  function automatic void evaluate_block();
    int difference;
    if (!run_broken) begin
      bit old_set = block_exists(current_set, run_block) && first_difference(current_set, run_block) < 0;
      bit new_set = swap_pending && block_exists(next_set, run_block) && first_difference(next_set, run_block) < 0;
      if (new_set && !old_set) begin
        current_set = next_set;
        swap_pending = 0;
      end else if (old_set && !new_set && swap_pending && block_cycle[0] > swap_deadline)
        fail($sformatf("block %0d still uses coefficient set %0d after the swap", run_block, current_set));
      if (old_set || new_set) begin
        trace_block("exact");
        accept_block(current_set);
        return;
      end
    end
    if (search_on && check_mode == CHECK_PERIODIC) begin
      int alignment = search_first_block(current_set);
      if (alignment >= 0) begin
        note($sformatf("new run found with first sample at alignment %0d", alignment));
        run_alignment = alignment;
        run_start_known = 0;
        run_block = 0;
        trace_block("exact");
        run_broken = 0;
        previous_block_cycle = -1;
        accept_block(current_set);
        return;
      end
    end
    if (unspecified_allowance > 0) begin
      unspecified_allowance--;
      run_unspecified_blocks++;
      run_broken = 1;
      previous_block_cycle = -1;
      note($sformatf("block %0d of the run left unchecked", run_block));
      trace_block("unchecked");
      run_block++;
      return;
    end
    trace_block("different");
    difference = first_difference(current_set, run_block);
    if (!block_exists(current_set, run_block))
      fail($sformatf("block %0d comes after the last expected block of the run", run_block));
    else
      fail($sformatf("block %0d (set %0d) differs at output %0d: 0x%08x, expected 0x%08x", run_block, current_set,
                     difference + 16, block_data[difference], expected_word(current_set, run_block, difference)));
    previous_block_cycle = -1;
    run_failed_blocks++;
    run_block++;
  endfunction

  function automatic void sample_outputs();
    if (x_check && ($isunknown(out_valid) || $isunknown(out_data))) fail("out_valid or out_data is unknown");
    if (core_cycle < ignore_until) return;
    if (out_valid === 1'b1) begin
      if (valid_run == 0 && idle_run < 32) fail($sformatf("out_valid low for only %0d cycles between blocks", idle_run));
      valid_run++;
      idle_run = 0;
      if (valid_run == 1) block_start_cycle = core_cycle;
      if (core_reset_held) begin
        if (valid_run == 1) fail("out_valid high during the core reset");
      end else if (check_mode == CHECK_OFF) begin
        if (valid_run == 1) fail("out_valid high with no run in progress");
      end else if (check_mode == CHECK_FRAMING) begin
        block_fill++;
        if (block_fill == 96) begin
          run_unspecified_blocks++;
          block_fill = 0;
        end
      end else begin
        block_data[block_fill] = out_data;
        block_cycle[block_fill] = core_cycle;
        block_fill++;
        if (block_fill == 96) begin
          evaluate_block();
          block_fill = 0;
        end
      end
    end else begin
      if (valid_run != 0 && valid_run != 96 && (check_mode != CHECK_OFF || block_fill != 0)) begin
        if (unspecified_allowance > 0 && block_fill == valid_run) begin
          unspecified_allowance--;
          run_unspecified_blocks++;
          run_broken = 1;
          previous_block_cycle = -1;
          note($sformatf("a block cut after %0d outputs left unchecked", valid_run));
          block_fill = 0;
        end else fail($sformatf("out_valid high for %0d cycles", valid_run));
      end
      valid_run = 0;
      idle_run++;
    end
  endfunction

  function automatic void core_tick();
    core_cycle++;
    sample_outputs();
    drive_inputs();
    -> core_edge;
  endfunction

  // Runs
  task automatic start_run(bit periodic, int set, bit check_latency);
    check_mode = periodic ? CHECK_PERIODIC : CHECK_EXPLICIT;
    drive_periodic = periodic;
    run_samples = 0;
    run_first_sample = sample_count;
    run_alignment = sample_count % 128;
    run_start_known = 1;
    run_block = 0;
    run_exact_blocks = 0;
    run_unspecified_blocks = 0;
    run_failed_blocks = 0;
    run_broken = 0;
    run_worst_latency = 0;
    previous_block_cycle = -1;
    current_set = set;
    swap_pending = 0;
    latency_check = check_latency;
    block_fill = 0;
    drive_limit = 0;
    drive_on = 0;
  endtask

  task automatic drive(int count, pattern_t pattern, int phase);
    drive_pattern = pattern;
    drive_position = phase;
    drive_limit = run_samples + count;
    drive_on = 1;
  endtask

  task automatic drive_and_wait(int count, pattern_t pattern, int phase);
    drive(count, pattern, phase);
    wait (run_samples >= drive_limit);
    @(core_edge);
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

  task automatic finish_run(int minimum_exact, string what);
    wait_core_cycles(3 * SLOT_CYCLES);
    if (block_fill != 0) fail($sformatf("%s: a block of %0d outputs", what, block_fill));
    if (run_exact_blocks < minimum_exact && run_failed_blocks == 0)
      fail($sformatf("%s: %0d exact blocks, expected at least %0d", what, run_exact_blocks, minimum_exact));
    if (latency_check) note($sformatf("%s: worst latency %0d cycles", what, run_worst_latency));
  endtask

  // After a stop at a block boundary the framer waits for the next block of the same run.
  // Samples of the overlap then wait out the pause, so their latency is not checked.
  task automatic resume_run();
    latency_check = 0;
    previous_block_cycle = -1;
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

  // Ends a run at a block boundary, so that no block is left half read, and checks every output
  task automatic run_clean(int blocks, pattern_t pattern, int phase, string what);
    drive_and_wait(96 * blocks - run_samples, pattern, phase);
    wait_blocks(blocks, 1200 + blocks * SLOT_CYCLES * 2, what);
    finish_run(blocks, what);
  endtask

  // Resets
  task automatic cut_run();
    check_mode = CHECK_OFF;
    block_fill = 0;
    valid_run = 0;
    ignore_until = core_cycle + 3;
  endtask

  task automatic wait_ready(bit expect_source, string what);
    logic [31:0] status;
    int reads = 0;
    do begin
      read_status(status);
      reads++;
    end while ((status[READY] !== 1'b1 || status[SWITCHING] !== 1'b0 || status[CLOCK_ACTIVE] !== expect_source) && reads < 400);
    if (status[READY] !== 1'b1) fail($sformatf("%s: STATUS.READY not set (0x%08x)", what, status));
    if (status[CLOCK_ACTIVE] !== expect_source) fail($sformatf("%s: STATUS.CLOCK_ACTIVE is %0d", what, status[CLOCK_ACTIVE]));
  endtask

  // The bench sees READY fall before it waits for it to rise, since the flag lags the core by a few cycles
  task automatic core_reset(int length_ps, string what);
    logic [31:0] status;
    int reads = 0;
    stop_input();
    fork
      begin
        rst_core_n = 0;
        core_reset_held = 1;
        cut_run();
        #(length_ps);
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
    wait_ready(core_on_b, what);
  endtask

  task automatic check_reset_status(string what, bit source);
    logic [31:0] status;
    read_status(status);
    if (status[7:0] !== 8'h00) fail($sformatf("%s: STATUS 0x%08x, sticky, bank and fit bits not clear", what, status));
    if (status[CLOCK_ACTIVE] !== source || status[SWITCHING] !== 1'b0) fail($sformatf("%s: STATUS 0x%08x, clock bits", what, status));
  endtask

  // Lock-in results
  // Reads of one snapshot: SNAPSHOT_COUNT before and after, again if it moved. At the shortest
  // periods a snapshot can come every block, so the high words are left out there.
  task automatic read_result(int channel, output longint result_i, output longint result_q, input bit low_only = 0);
    logic [31:0] status_start, status_end, i_low, i_high, q_low, q_high;
    int tries = 0;
    do begin
      reg_read(ADDR_STATUS, status_start, 1);
      reg_read(ADDR_RESULT + 4 * channel, i_low, 1);
      if (!low_only) reg_read(ADDR_RESULT + 4 * channel + 1, i_high, 1);
      reg_read(ADDR_RESULT + 4 * channel + 2, q_low, 1);
      if (!low_only) reg_read(ADDR_RESULT + 4 * channel + 3, q_high, 1);
      read_status(status_end);
      tries++;
    end while (status_start[31:16] !== status_end[31:16] && tries < 16);
    if (low_only) begin
      i_high = {32{i_low[31]}};
      q_high = {32{q_low[31]}};
    end
    if (status_start[31:16] !== status_end[31:16]) fail($sformatf("RESULT of channel %0d changed on every read", channel));
    if (i_high[31:8] !== {24{i_high[7]}} || q_high[31:8] !== {24{q_high[7]}})
      fail($sformatf("RESULT_I_HIGH 0x%08x or RESULT_Q_HIGH 0x%08x of channel %0d not sign-extended", i_high, q_high, channel));
    result_i = $signed({i_high[7:0], i_low});
    result_q = $signed({q_high[7:0], q_low});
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
    end while (((count - start) & 16'hFFFF) < snapshots && reads < 80);
    if (((count - start) & 16'hFFFF) < snapshots) fail($sformatf("%s: SNAPSHOT_COUNT moved %0d, not %0d", what, count - start, snapshots));
  endtask

  // Integral over 2**L blocks from run block first_block, taken from the pilot tables
  function automatic longint pilot_window(int bin, int integration, int first_block, bit quadrature);
    longint sum = 0;
    int index = lockin_index(bin);
    for (int b = first_block; b < first_block + (1 << integration); b++)
      sum += b == 0 ? pilot_derotated(1, run_alignment, index, quadrature)
                    : pilot_derotated(0, (run_alignment + 96 * b) % 128, index, quadrature);
    return sum;
  endfunction

  // A run's first block is never integrated, so a period starts at block 1 or later; four
  // consecutive blocks cover every alignment the pilot tables can give.
  task automatic check_pilot_result(int channel, int bin, int integration, string what);
    longint result_i, result_q;
    bit found = 0;
    read_result(channel, result_i, result_q, integration == 0);
    if (lockin_index(bin) < 0) begin
      fail($sformatf("%s: bin %0d has no lock-in table", what, bin));
      return;
    end
    for (int b = 1; b <= 4 && !found; b++)
      found = result_i == pilot_window(bin, integration, b, 0) && result_q == pilot_window(bin, integration, b, 1);
    if (!found)
      fail($sformatf("%s: channel %0d (bin %0d, L %0d) reads %0d %0d, expected %0d %0d", what, channel, bin, integration,
                     result_i, result_q, pilot_window(bin, integration, 1, 0), pilot_window(bin, integration, 1, 1)));
  endtask

  task automatic configure_pilots(int integration, int level, bit fit);
    for (int c = 0; c < 8; c++) reg_write(ADDR_CHANNEL_BIN + c, pilot_bin(c));
    reg_write(ADDR_INTEGRATION, integration);
    reg_write(ADDR_PILOT_LEVEL, level);
    reg_write(ADDR_CONTROL, fit << FIT_ENABLE | core_on_b << CLOCK_SELECT);
    wait_status(CONFIG_PENDING, 0, 50, "configuration transfer");
  endtask

  // Coefficients
  task automatic load_bank(string name);
    logic [31:0] status;
    load_coefficients_file(name);
    reg_write(ADDR_COEF_INDEX, 0);
    for (int k = 0; k < 128; k++) begin
      reg_write(ADDR_COEF_DATA, coef_mem[k]);
      wait_status(COEF_PENDING, 0, 40, "coefficient write");
    end
    read_status(status);
    if (status[COEF_DROPPED] !== 1'b0) fail($sformatf("COEF_DROPPED set while loading %s", name));
  endtask

  task automatic swap_to(int set, string what);
    logic [31:0] status;
    logic bank;
    int reads = 0;
    read_status(status);
    bank = status[ACTIVE_BANK];
    next_set = set;
    swap_pending = 1;
    swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    reg_write(ADDR_COMMAND, 1 << SWAP);
    do begin
      read_status(status);
      reads++;
    end while (status[ACTIVE_BANK] === bank && reads < 200);
    swap_deadline = core_cycle + 4 * SLOT_CYCLES;
    if (status[ACTIVE_BANK] === bank) fail($sformatf("%s: STATUS.ACTIVE_BANK stays %0d after SWAP", what, bank));
    else if (status[BANK0_VALID + status[ACTIVE_BANK]] !== 1'b1) fail($sformatf("%s: the new active bank is not valid (0x%08x)", what, status));
  endtask

  // Power-on: both resets together, longer than the specification's minimum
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
      wait_ready(0, "power-on");
    join
    sample_count = 0;
  endtask

  // Tests

  task automatic test_workload();
    int blocks;
    load_explicit("workload", 1);
    blocks = expect_count / 96;
    power_on();
    start_run(0, 0, 1);
    drive(int'(stim_mem[0]), PATTERN_THREE_IN_FOUR, 0);
    wait (run_samples >= 96 * 8);
    load_bank("coef_tilt_delay3.hex");
    swap_to(1, "workload");
    wait (run_samples >= drive_limit);
    wait_blocks(blocks, 4000, "workload");
    finish_run(blocks, "workload");
    if (blocks_in_set[1] < 8) fail($sformatf("only %0d blocks with the loaded coefficients", blocks_in_set[1]));
    note($sformatf("%0d blocks with unity, %0d with the loaded set; worst distance from linear convolution %0d LSB (limit %0d)",
                   blocks_in_set[0], blocks_in_set[1], linear_worst, linear_tolerance));
    if (spacing_count == 0) fail("no block spacing measured");
    else if (spacing_total % spacing_count == 0) $display("FIGURE cycles_per_block %0d", spacing_total / spacing_count);
    else $display("FIGURE cycles_per_block %0.3f", real'(spacing_total) / real'(spacing_count));
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (spacing_total != longint'(SLOT_CYCLES) * spacing_count) fail("output blocks are not 128 cycles apart");
  endtask

  task automatic test_phases();
    logic [31:0] value;
    power_on();
    for (int phase = 0; phase < 4; phase++) begin
      string name = $sformatf("phase%0d", phase);
      load_explicit(name, 0);
      start_run(0, 0, 1);
      run_clean(8, PATTERN_THREE_IN_FOUR, phase, name);
      read_status(value);
      if (value[1:0] !== 2'b00) fail($sformatf("%s: STATUS 0x%08x shows an underrun or overrun", name, value));
      core_reset(CORE_RESET_PS, name);
    end

    test_pause_bursts();
    core_reset(CORE_RESET_PS, "after the bursts");

    // Slow input: the first block cannot be read in time
    load_explicit("underrun_slow", 0);
    start_run(0, 0, 0);
    unspecified_allowance = 2;
    drive_and_wait(48, PATTERN_HALF, 0);
    wait_core_cycles(6 * SLOT_CYCLES);
    finish_run(0, "slow input");
    read_status(value);
    if (value[UNDERRUN] !== 1'b1) fail($sformatf("slow input: STATUS.UNDERRUN not set (0x%08x)", value));
    reg_expect(ADDR_RESTART_SAMPLE, 48, "restart after slow input");

    // The next sample starts a new run with a zero overlap
    load_explicit("underrun_restart", 0);
    start_run(0, 0, 1);
    unspecified_allowance = 0;
    run_clean(6, PATTERN_THREE_IN_FOUR, 1, "run after an underrun");

    // An underrun in the middle of a block: the blocks before it stay exact
    core_reset(CORE_RESET_PS, "before the pause");
    load_explicit("underrun_pause", 0);
    start_run(0, 0, 1);
    unspecified_allowance = 2;
    drive_and_wait(int'(stim_mem[0]), PATTERN_THREE_IN_FOUR, 2);
    wait_core_cycles(6 * SLOT_CYCLES);
    finish_run(4, "input stopped within a block");
    reg_expect(ADDR_RESTART_SAMPLE, int'(stim_mem[0]), "restart after a pause");
    reg_write(ADDR_COMMAND, 1 << CLEAR_STATUS);
    wait_reg_cycles(6);
    read_status(value);
    if (value[1:0] !== 2'b00) fail($sformatf("STATUS 0x%08x after CLEAR_STATUS", value));

    // A long burst overruns the buffer; runs that start on their own are found in the tables
    core_reset(CORE_RESET_PS, "before the burst");
    load_pilots();
    test_overrun();
  endtask

  task automatic test_overrun();
    logic [31:0] value;
    int burst_end, restart;
    start_run(1, 0, 1);
    drive_and_wait(96 * 8, PATTERN_THREE_IN_FOUR, 0);
    unspecified_allowance = 4;
    search_on = 1;
    latency_check = 0;
    drive_and_wait(1100, PATTERN_ALL, 0);
    burst_end = sample_count;
    drive_on = 0;
    wait_core_cycles(8 * SLOT_CYCLES);
    read_status(value);
    if (value[OVERRUN] !== 1'b1) fail($sformatf("burst: STATUS.OVERRUN not set (0x%08x)", value));
    reg_read(ADDR_RESTART_SAMPLE, value);
    restart = int'(value[15:0]);
    if (restart != burst_end && restart != burst_end - 1)
      fail($sformatf("burst: RESTART_SAMPLE %0d, burst ended after sample %0d", restart, burst_end - 1));
    start_run(1, 0, 0);
    run_alignment = restart % 128;
    run_first_sample = restart;
    if (restart == burst_end - 1) run_samples = 1;
    unspecified_allowance = 0;
    search_on = 0;
    run_clean(6, PATTERN_THREE_IN_FOUR, 3, "run after the burst");
    reg_write(ADDR_COMMAND, 1 << CLEAR_STATUS);
    wait_reg_cycles(6);
    read_status(value);
    if (value[2:0] !== 3'b000) fail($sformatf("STATUS 0x%08x after CLEAR_STATUS", value));
  endtask

  // Pauses at block boundaries, each ended by a burst of valid cycles that starts 21 cycles later in
  // the slot grid than the one before. While the framer waits for its next block, that block's own
  // samples fill the buffer and no overrun may come from them.
  task automatic test_pause_bursts();
    logic [31:0] value;
    int pause_blocks [0:5] = '{2, 5, 8, 10, 13, 15};
    load_explicit("workload", 0);
    start_run(0, 0, 1);
    for (int pause = 0; pause < 6; pause++) begin
      string what = $sformatf("burst after the pause before block %0d", pause_blocks[pause]);
      drive_and_wait(96 * pause_blocks[pause] - run_samples, PATTERN_THREE_IN_FOUR, pause % 4);
      resume_run();
      wait_blocks(pause_blocks[pause], 3000, what);
      wait (core_cycle >= block_start_cycle + SLOT_CYCLES + 21 * pause);
      drive_and_wait(128, PATTERN_ALL, 0);
    end
    run_clean(18, PATTERN_THREE_IN_FOUR, 0, "pauses and bursts");
    read_status(value);
    if (value[1:0] !== 2'b00) fail($sformatf("pauses and bursts: STATUS 0x%08x shows an underrun or overrun", value));
  endtask

  task automatic test_lockin();
    int level, count_start, count_end;
    longint cycles_before;
    load_pilots();
    level = int'(fit_mem[1]);
    power_on();
    configure_pilots(2, level, 0);
    start_run(1, 0, 1);
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 1);
    wait_snapshots(3, "pilots on bins");
    for (int c = 0; c < 8; c++) check_pilot_result(c, pilot_bin(c), 2, "pilots on bins");

    // Snapshot rate: one every 2**L blocks
    snapshot_count(count_start);
    cycles_before = core_cycle;
    wait_core_cycles(40 * SLOT_CYCLES);
    snapshot_count(count_end);
    if (((count_end - count_start) & 16'hFFFF) < (core_cycle - cycles_before) / (4 * SLOT_CYCLES) - 1 ||
        ((count_end - count_start) & 16'hFFFF) > (core_cycle - cycles_before) / (4 * SLOT_CYCLES) + 1)
      fail($sformatf("SNAPSHOT_COUNT moved %0d in %0d cycles at L = 2", (count_end - count_start) & 16'hFFFF, core_cycle - cycles_before));

    // An underrun in the middle of pilot traffic: the new run keeps the sample count, and so the pilot phase
    begin
      logic [31:0] value;
      int restart;
      abandon_run();
      restart = sample_count;
      read_status(value);
      if (value[UNDERRUN] !== 1'b1) fail($sformatf("input stopped within a block: STATUS 0x%08x", value));
      reg_expect(ADDR_RESTART_SAMPLE, restart & 16'hFFFF, "restart in pilot traffic");
      reg_write(ADDR_COMMAND, 1 << CLEAR_STATUS);
      start_run(1, 0, 1);
      drive(1 << 30, PATTERN_THREE_IN_FOUR, 2);
      wait_snapshots(2, "after the underrun");
      for (int c = 0; c < 8; c++) check_pilot_result(c, pilot_bin(c), 2, "after the underrun");
      read_status(value);
      if (value[UNDERRUN] !== 1'b0) fail($sformatf("after CLEAR_STATUS and the restart: STATUS 0x%08x", value));
    end

    // Two channels on one bin, the DC bin and a bin with no pilot
    reg_write(ADDR_CHANNEL_BIN + 5, pilot_bin(4));
    reg_write(ADDR_CHANNEL_BIN + 6, 0);
    reg_write(ADDR_CHANNEL_BIN + 7, 1);
    reg_write(ADDR_INTEGRATION, 4);
    wait_status(CONFIG_PENDING, 0, 50, "configuration transfer");
    wait_snapshots(2, "two channels on one bin");
    for (int c = 4; c < 8; c++) check_pilot_result(c, c == 5 ? pilot_bin(4) : c == 6 ? 0 : c == 7 ? 1 : pilot_bin(4), 4, "L = 4");
    check_pilot_result(0, pilot_bin(0), 4, "L = 4");

    // The shortest period
    reg_write(ADDR_INTEGRATION, 0);
    wait_status(CONFIG_PENDING, 0, 50, "configuration transfer");
    wait_snapshots(3, "L = 0");
    for (int c = 0; c < 8; c += 3) check_pilot_result(c, c == 6 ? 0 : pilot_bin(c), 0, "L = 0");
    snapshot_count(count_start);
    cycles_before = core_cycle;
    wait_core_cycles(40 * SLOT_CYCLES);
    snapshot_count(count_end);
    if (((count_end - count_start) & 16'hFFFF) < (core_cycle - cycles_before) / (2 * SLOT_CYCLES) - 1 ||
        ((count_end - count_start) & 16'hFFFF) > (core_cycle - cycles_before) / SLOT_CYCLES + 1)
      fail($sformatf("SNAPSHOT_COUNT moved %0d in %0d cycles at L = 0", (count_end - count_start) & 16'hFFFF, core_cycle - cycles_before));
    abandon_run();

    test_offbin();
  endtask

  // Pilots off their bins: each block's derotated bin differs, so the period is found by search
  // among blocks 1 + 2k, where the periods of a run that starts after a reset begin
  task automatic test_offbin();
    int blocks;
    load_explicit("offbin", 0);
    $readmemh(case_file("offbin.lockin.hex"), offbin_lockin_mem);
    blocks = int'(offbin_lockin_mem[0]);
    if (blocks == 0 || offbin_lockin_mem[1] != 8) fail("off-bin lock-in vectors missing");
    for (int c = 0; c < 8; c++) reg_write(ADDR_CHANNEL_BIN + c, offbin_lockin_mem[2 + c]);
    reg_write(ADDR_INTEGRATION, 1);
    wait_status(CONFIG_PENDING, 0, 50, "configuration transfer");
    core_reset(CORE_RESET_PS, "off-bin pilots");
    start_run(0, 0, 1);
    drive(int'(stim_mem[0]), PATTERN_THREE_IN_FOUR, 0);
    for (int round = 0; round < 3; round++) begin
      wait_snapshots(2, "off-bin pilots");
      for (int c = round; c < 8; c += 3) begin
        longint result_i, result_q, sum_i, sum_q;
        bit found = 0;
        read_result(c, result_i, result_q);
        for (int b = 1; b + 2 <= blocks && !found; b += 2) begin
          sum_i = offbin_derotated(b, c, 0) + offbin_derotated(b + 1, c, 0);
          sum_q = offbin_derotated(b, c, 1) + offbin_derotated(b + 1, c, 1);
          found = sum_i == result_i && sum_q == result_q;
        end
        if (!found) fail($sformatf("off-bin pilots: channel %0d reads %0d %0d, which no period of the run gives", c, result_i, result_q));
      end
    end
    wait (run_samples >= drive_limit);
    wait_blocks(blocks, 4000, "off-bin pilots");
    finish_run(blocks, "off-bin pilots");
  endtask

  task automatic test_fitter();
    logic [31:0] status;
    int level, integration, reads;
    longint busy_start;
    load_pilots();
    integration = int'(fit_mem[0]);
    level = int'(fit_mem[1]);
    power_on();
    configure_pilots(integration, level, 0);
    start_run(1, 0, 1);
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 0);
    wait_snapshots(3, "before the fit");
    for (int c = 0; c < 8; c++) check_pilot_result(c, pilot_bin(c), integration, "fitter input");
    if (blocks_in_set[0] < 8) fail("too few unity blocks before the fit");

    // First fit, and the host's SWAP and COEF_DATA refused meanwhile
    next_set = 2;
    swap_pending = 1;
    swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    reg_write(ADDR_CONTROL, 1 << FIT_ENABLE);
    wait_status(FIT_BUSY, 1, 400, "fit start");
    busy_start = core_cycle;
    reg_write(ADDR_COMMAND, 1 << SWAP);
    reg_write(ADDR_COEF_DATA, 32'h4000_0000);
    read_status(status);
    if (status[COEF_DROPPED] !== 1'b1) fail($sformatf("COEF_DATA with the fitter enabled: STATUS 0x%08x", status));
    reads = 0;
    do begin
      wait_reg_cycles(20);
      read_status(status);
      reads++;
    end while ((status[FIT_BUSY] !== 1'b0 || status[ACTIVE_BANK] !== 1'b1) && reads < 400);
    note($sformatf("first fit: STATUS.FIT_BUSY for about %0d core cycles", core_cycle - busy_start));
    swap_deadline = core_cycle + 4 * SLOT_CYCLES;
    if (status[ACTIVE_BANK] !== 1'b1 || status[BANK1_VALID] !== 1'b1) fail($sformatf("after the first fit STATUS is 0x%08x", status));
    if (status[SWAP_REJECTED] !== 1'b1) fail($sformatf("SWAP with the fitter enabled: STATUS 0x%08x", status));
    wait_core_cycles(8 * SLOT_CYCLES);
    if (current_set != 2) fail("outputs do not use the fitted coefficients");

    // The next fit writes the other bank with the same values
    reads = 0;
    do begin
      wait_reg_cycles(20);
      read_status(status);
      reads++;
    end while (status[ACTIVE_BANK] !== 1'b0 && reads < 400);
    if (status[BANK0_VALID] !== 1'b1 || status[ACTIVE_BANK] !== 1'b0) fail($sformatf("after the second fit STATUS is 0x%08x", status));
    wait_core_cycles(8 * SLOT_CYCLES);
    reg_write(ADDR_COMMAND, 1 << CLEAR_STATUS);
    wait_reg_cycles(6);
    read_status(status);
    if (status[3:2] !== 2'b00) fail($sformatf("STATUS 0x%08x after CLEAR_STATUS", status));

    // A core reset in the middle of a fit; the fit goes on after FIT_ENABLE is cleared
    wait_status(FIT_BUSY, 1, 3000, "third fit");
    reg_write(ADDR_CONTROL, 0);
    wait_reg_cycles(8);
    read_status(status);
    if (status[FIT_BUSY] !== 1'b1) fail($sformatf("clearing FIT_ENABLE stopped the fit (0x%08x)", status));
    core_reset(CORE_RESET_PS, "core reset during a fit");
    check_reset_status("core reset during a fit", 0);
    start_run(1, 0, 1);
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 2);
    wait_blocks(8, 3000, "unity after the reset");
    if (current_set != 0) fail("outputs after the reset do not use unity coefficients");

    // A fit after the reset completes
    next_set = 2;
    swap_pending = 1;
    swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    reg_write(ADDR_CONTROL, 1 << FIT_ENABLE);
    reads = 0;
    do begin
      wait_reg_cycles(20);
      read_status(status);
      reads++;
    end while (status[ACTIVE_BANK] !== 1'b1 && reads < 400);
    swap_deadline = core_cycle + 4 * SLOT_CYCLES;
    reg_write(ADDR_CONTROL, 0);
    wait_core_cycles(8 * SLOT_CYCLES);
    if (current_set != 2) fail("outputs after the fit that followed the reset do not use the fitted coefficients");

    // Broadband input through the fitted bank, so that every bin's coefficient shows at the output
    wait_status(FIT_BUSY, 0, 3000, "last fit");
    wait_core_cycles(4 * SLOT_CYCLES);
    abandon_run();
    load_explicit("fitted_noise", 1);
    start_run(0, 0, 1);
    run_clean(expect_count / 96, PATTERN_THREE_IN_FOUR, 1, "noise through the fitted coefficients");
    note($sformatf("fitted coefficients: worst distance from linear convolution %0d LSB (limit %0d)", linear_worst, linear_tolerance));
  endtask

  task automatic test_saturation();
    string names [1:3];
    int blocks, segment_blocks;
    names[1] = "coef_gain1p9.hex";
    names[2] = "coef_gain0p5.hex";
    names[3] = "coef_gain1p9_20deg.hex";
    load_explicit("saturation", 0);
    $readmemh(case_file("saturation.counts.hex"), counts_mem);
    for (int s = 0; s < 4; s++)
      note($sformatf("set %0d: the model saturates %0d bin products and puts %0d outputs on a rail", s, counts_mem[1 + 2 * s], counts_mem[2 + 2 * s]));
    blocks = expect_count / 96;
    segment_blocks = blocks / 4;
    power_on();
    start_run(0, 0, 0);
    for (int s = 0; s < 4; s++) begin
      if (s > 0) begin
        load_bank(names[s]);
        swap_to(s, names[s]);
        swap_deadline = core_cycle;
      end
      drive_and_wait(96 * segment_blocks, PATTERN_THREE_IN_FOUR, s);
      wait_blocks(segment_blocks * (s + 1), 3000, "saturation");
    end
    finish_run(blocks, "saturation");
    for (int s = 0; s < 4; s++)
      if (blocks_in_set[s] != segment_blocks) fail($sformatf("%0d blocks with set %0d, expected %0d", blocks_in_set[s], s, segment_blocks));
  endtask

  task automatic read_defaults(string what, bit source);
    reg_expect(ADDR_CONTROL, source, what);
    reg_expect(ADDR_INTEGRATION, 0, what);
    reg_expect(ADDR_PILOT_LEVEL, 0, what);
    reg_expect(ADDR_RESTART_SAMPLE, 0, what);
    reg_expect(ADDR_COEF_INDEX, 0, what);
    for (int c = 0; c < 8; c++) reg_expect(ADDR_CHANNEL_BIN + c, 0, what);
  endtask

  // The reset starts and ends on the bench's drive point, so the first read after it is presented
  // in the first reg_clk cycle after rst_reg_n rises
  task automatic reg_reset(int length_ps, logic [9:0] first_address, output logic [31:0] first_value);
    reg_edge();
    rst_reg_n = 0;
    #(length_ps);
    rst_reg_n = 1;
    reg_read(first_address, first_value, 0, 1);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int level, start;
    load_pilots();
    level = int'(fit_mem[1]);

    // Power-on: the first access comes in the first cycle after the release
    rst_core_n = 0;
    rst_reg_n = 0;
    core_reset_held = 1;
    #(BOTH_RESET_PS);
    fork
      begin
        reg_edge();
        rst_reg_n = 1;
        rst_core_n = 1;
        core_reset_held = 0;
        reg_x_check = 1;
        ignore_until = core_cycle + 3;
        reg_read(ADDR_ID, value, 0, 1);
        if (value !== ID_VALUE) fail($sformatf("first read after power-on: ID 0x%08x", value));
      end
      begin
        @(posedge rst_core_n);
        wait_core_cycles(4);
        x_check = 1;
      end
    join
    wait_ready(0, "power-on");
    sample_count = 0;
    read_defaults("reset value", 0);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_COMMAND, 0, "COMMAND reads 0");
    reg_write(10'h007, 32'hFFFF_FFFF);
    reg_expect(10'h007, 0, "unmapped address");
    reg_write(10'h3FF, 32'hFFFF_FFFF);
    reg_expect(10'h3FF, 0, "unmapped address");
    for (int c = 0; c < 8; c++) for (int w = 0; w < 4; w++) reg_expect(ADDR_RESULT + 4 * c + w, 0, "RESULT reset value");
    check_reset_status("power-on", 0);
    read_status(value);
    if (value[31:16] !== 16'd0) fail($sformatf("SNAPSHOT_COUNT %0d after power-on", value[31:16]));

    // A non-unity bank in use before the single resets
    configure_pilots(2, level, 0);
    start_run(1, 0, 0);
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 0);
    load_bank("coef_gain0p5.hex");
    swap_to(1, "half gain");
    wait_snapshots(2, "before the register reset");
    for (int c = 0; c < 8; c += 2) check_pilot_result(c, pilot_bin(c), 2, "before the register reset");

    // Register reset alone in mid-traffic: the core and its bank go on
    reg_write(ADDR_COEF_DATA, 32'h4000_0000, 1);
    reg_write(ADDR_COEF_DATA, 32'h4000_0000);
    read_status(value);
    if (value[COEF_DROPPED] !== 1'b1) fail($sformatf("COEF_DATA while one is pending: STATUS 0x%08x", value));
    reg_reset(REG_RESET_PS, ADDR_STATUS, value);
    if (value[COEF_DROPPED] !== 1'b0 || value[31:16] > 1) fail($sformatf("first read after the register reset: STATUS 0x%08x", value));
    read_defaults("after the register reset", 0);
    wait_status(CONFIG_PENDING, 0, 50, "reset configuration");
    wait_snapshots(3, "reset configuration");
    for (int c = 0; c < 8; c += 7) check_pilot_result(c, 0, 0, "reset configuration in the core");
    read_status(value);
    if (value[ACTIVE_BANK] !== 1'b1 || value[BANK1_VALID] !== 1'b1) fail($sformatf("register reset changed the core: STATUS 0x%08x", value));
    if (current_set != 1) fail("register reset changed the coefficients in use");

    // Core reset alone in mid-traffic: unity from the first block, configuration copied again
    configure_pilots(2, level, 0);
    wait_core_cycles(137);
    core_reset(CORE_RESET_PS, "core reset alone");
    check_reset_status("core reset alone", 0);
    reg_expect(ADDR_INTEGRATION, 2, "register file after the core reset");
    reg_expect(ADDR_CHANNEL_BIN + 3, pilot_bin(3), "register file after the core reset");
    start_run(1, 0, 1);
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 1);
    wait_snapshots(3, "after the core reset");
    for (int c = 1; c < 8; c += 2) check_pilot_result(c, pilot_bin(c), 2, "after the core reset");
    wait_blocks(12, 3000, "after the core reset");
    if (current_set != 0) fail("outputs after the core reset are not the unity path");

    // Both resets from a state set up at random: another source, the fitter and traffic
    start = random_below(8);
    reg_write(ADDR_INTEGRATION, random_below(4));
    reg_write(ADDR_PILOT_LEVEL, level + random_below(100));
    reg_write(ADDR_COEF_INDEX, random_below(128));
    abandon_run();
    reg_write(ADDR_CONTROL, 1 << CLOCK_SELECT | 1 << FIT_ENABLE);
    core_on_b = 1;
    wait_ready(1, "switch before the random state");
    sample_count = 0;
    start_run(1, 0, 0);
    drive(1 << 30, PATTERN_THREE_IN_FOUR, start % 4);
    wait_core_cycles(2000 + random_below(20000));
    note($sformatf("both resets at core cycle %0d", core_cycle));
    stop_input();
    rst_core_n = 0;
    rst_reg_n = 0;
    core_reset_held = 1;
    cut_run();
    #(BOTH_RESET_PS);
    rst_core_n = 1;
    rst_reg_n = 1;
    core_reset_held = 0;
    core_on_b = 0;
    ignore_until = core_cycle + 3;
    wait_ready(0, "both resets");
    sample_count = 0;
    check_reset_status("both resets", 0);
    read_defaults("after both resets", 0);
    read_status(value);
    if (value[31:16] !== 16'd0) fail($sformatf("SNAPSHOT_COUNT %0d after both resets", value[31:16]));
    start_run(1, 0, 1);
    run_clean(6, PATTERN_THREE_IN_FOUR, 3, "unity after both resets");
  endtask

  // Clock switches
  task automatic switch_clock(bit source, string what);
    logic [31:0] status;
    longint start;
    int reads = 0;
    reg_write(ADDR_CONTROL, source << CLOCK_SELECT);
    start = reg_ack_time;
    do begin
      read_status(status);
      reads++;
    end while ((status[CLOCK_ACTIVE] !== source || status[SWITCHING] !== 1'b0 || status[READY] !== 1'b1) && reads < 100);

    // STATUS lags by its synchronizers, the polling period and one read, which the limit allows for
    if ($time - start > SWITCH_LIMIT_PS + STATUS_LAG_PS)
      fail($sformatf("%s: STATUS shows the switch done %0d ps after the write", what, $time - start));
    note($sformatf("%s: STATUS shows the switch done %0d ps after the write", what, $time - start));
    if (status[CLOCK_ACTIVE] !== source) fail($sformatf("%s: STATUS.CLOCK_ACTIVE stays %0d", what, status[CLOCK_ACTIVE]));

    // Status bits cross one by one, so the bench reads them again once they have all settled
    wait_reg_cycles(4);
    wait_ready(source, what);
    core_on_b = source;
    sample_count = 0;
  endtask

  // A switch while the framer still reads a broken block: READY returns only once that block has been
  // read and the framer has restarted, so the time limit applies to SWITCHING and CLOCK_ACTIVE alone
  task automatic switch_during_restart(bit source, string what);
    logic [31:0] status;
    longint start, switched;
    int reads = 0;
    reg_write(ADDR_CONTROL, source << CLOCK_SELECT);
    start = reg_ack_time;
    do begin
      read_status(status);
      reads++;
    end while ((status[CLOCK_ACTIVE] !== source || status[SWITCHING] !== 1'b0) && reads < 100);
    switched = $time - start;
    if (switched > SWITCH_LIMIT_PS + STATUS_LAG_PS)
      fail($sformatf("%s: STATUS shows the switch done %0d ps after the write", what, switched));
    core_on_b = source;
    wait_reg_cycles(4);
    wait_ready(source, what);
    note($sformatf("%s: STATUS shows the switch done %0d ps and READY %0d ps after the write", what, switched, $time - start));
    sample_count = 0;
  endtask

  task automatic pilot_run(int blocks, int phase, int integration, string what);
    start_run(1, 0, 1);
    drive(96 * blocks, PATTERN_THREE_IN_FOUR, phase);
    wait_snapshots(2, what);
    for (int c = 0; c < 8; c += 3) check_pilot_result(c, pilot_bin(c), integration, what);
    wait (run_samples >= drive_limit);
    wait_blocks(blocks, 3000, what);
    finish_run(blocks, what);
  endtask

  task automatic test_switch();
    logic [31:0] value;
    int level;
    load_pilots();
    level = int'(fit_mem[1]);
    power_on();
    configure_pilots(2, level, 0);
    pilot_run(12, 0, 2, "clk_a");

    switch_clock(1, "clk_a to clk_b");
    pilot_run(12, 1, 2, "clk_b after the switch");

    // Core reset alone with clk_b selected
    resume_run();
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 2);
    wait_core_cycles(6 * SLOT_CYCLES + 45);
    core_reset(CORE_RESET_PS, "core reset on clk_b");
    reg_expect(ADDR_CONTROL, 1, "core reset on clk_b");
    pilot_run(12, 3, 2, "clk_b after the core reset");

    // Register reset alone with clk_b selected: the core keeps its source and its traffic
    resume_run();
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 0);
    wait_core_cycles(5 * SLOT_CYCLES + 77);
    reg_reset(REG_RESET_PS, ADDR_CONTROL, value);
    if (value !== 32'h1) fail($sformatf("CONTROL reads 0x%08x after the register reset on clk_b", value));
    read_status(value);
    if (value[CLOCK_ACTIVE] !== 1'b1 || value[READY] !== 1'b1) fail($sformatf("register reset on clk_b: STATUS 0x%08x", value));
    wait_snapshots(3, "register reset on clk_b");
    check_pilot_result(2, 0, 0, "reset configuration on clk_b");
    configure_pilots(2, level, 0);
    wait_snapshots(3, "configuration again");
    for (int c = 0; c < 8; c += 3) check_pilot_result(c, pilot_bin(c), 2, "configuration again");
    drive_limit = 96 * (run_samples / 96 + 2);
    wait (run_samples >= drive_limit);
    wait_blocks(drive_limit / 96, 3000, "register reset on clk_b");
    finish_run(drive_limit / 96, "register reset on clk_b");

    switch_clock(0, "clk_b to clk_a");

    // A run's first block underruns 20 samples in, and a switch is written at once: the underrun's
    // restart and the switch's own can fall together, and either way the run on clk_b counts from 0
    start_run(1, 0, 0);
    check_mode = CHECK_FRAMING;
    unspecified_allowance = 2;
    drive_and_wait(20, PATTERN_THREE_IN_FOUR, 2);
    switch_during_restart(1, "switch after an underrun");
    wait_core_cycles(4 * SLOT_CYCLES);
    unspecified_allowance = 0;
    cut_run();
    read_status(value);
    if (value[UNDERRUN] !== 1'b1) fail($sformatf("switch after an underrun: STATUS 0x%08x", value));
    reg_read(ADDR_RESTART_SAMPLE, value);
    if (value !== 32'd0 && value !== 32'd20)
      fail($sformatf("switch after an underrun: RESTART_SAMPLE %0d, expected 0 or 20", value));
    reg_write(ADDR_COMMAND, 1 << CLEAR_STATUS);
    pilot_run(12, 2, 2, "clk_b after an underrun and a switch");
    switch_clock(0, "clk_b to clk_a again");
    pilot_run(12, 1, 2, "clk_a after the switch back");

    // Core reset in the middle of a switch
    cut_run();
    fork
      reg_write(ADDR_CONTROL, 1 << CLOCK_SELECT);
      begin
        @(posedge reg_ack);
        #(1500);
        rst_core_n = 0;
        core_reset_held = 1;
        #(CORE_RESET_PS);
        rst_core_n = 1;
        core_reset_held = 0;
      end
    join
    core_on_b = 1;
    wait_reg_cycles(8);
    wait_ready(1, "core reset during a switch");
    sample_count = 0;
    check_reset_status("core reset during a switch", 1);
    pilot_run(12, 2, 2, "clk_b after a core reset during the switch");

    // Writes during a switch complete in order and end on the last value
    reg_write(ADDR_CONTROL, 0, 1);
    reg_write(ADDR_CONTROL, 1 << CLOCK_SELECT, 1);
    reg_write(ADDR_CONTROL, 0);
    core_on_b = 0;
    wait_reg_cycles(8);
    wait_ready(0, "three writes of CLOCK_SELECT");
    sample_count = 0;
    pilot_run(12, 0, 2, "clk_a after three writes");
  endtask

  // Configuration transfers and the core reset
  task automatic pilot_check_run(int channel, int bin, int integration, int phase, string what);
    start_run(1, 0, 0);
    drive(96 * 5, PATTERN_THREE_IN_FOUR, phase);
    wait_snapshots(2, what);
    check_pilot_result(channel, bin, integration, what);
    wait (run_samples >= drive_limit);
    wait_blocks(5, 3000, what);
    finish_run(5, what);
  endtask

  task automatic test_config();
    logic [31:0] value;
    int level, writes;
    load_pilots();
    level = int'(fit_mem[1]);
    power_on();

    // An even number of transfers, then a core reset alone
    writes = 0;
    for (int c = 0; c < 8; c++) begin
      reg_write(ADDR_CHANNEL_BIN + c, pilot_bin(c));
      wait_status(CONFIG_PENDING, 0, 50, "one transfer");
      writes++;
    end
    reg_write(ADDR_INTEGRATION, 2);
    wait_status(CONFIG_PENDING, 0, 50, "one transfer");
    reg_write(ADDR_PILOT_LEVEL, level);
    wait_status(CONFIG_PENDING, 0, 50, "one transfer");
    writes += 2;
    core_reset(CORE_RESET_PS, "after an even number of transfers");
    for (int c = 0; c < 8; c++) reg_expect(ADDR_CHANNEL_BIN + c, pilot_bin(c), "read-back");
    reg_expect(ADDR_INTEGRATION, 2, "read-back");
    start_run(1, 0, 1);
    drive(96 * 14, PATTERN_THREE_IN_FOUR, 0);
    wait_snapshots(3, "even transfers");
    for (int c = 0; c < 8; c++) check_pilot_result(c, pilot_bin(c), 2, $sformatf("after %0d transfers and a core reset", writes));
    wait (run_samples >= drive_limit);
    wait_blocks(14, 3000, "even transfers");
    finish_run(14, "even transfers");

    // One more transfer makes the count odd
    reg_write(ADDR_CHANNEL_BIN + 7, 0);
    wait_status(CONFIG_PENDING, 0, 50, "one transfer");
    writes++;
    core_reset(CORE_RESET_PS, "after an odd number of transfers");
    reg_expect(ADDR_CHANNEL_BIN + 7, 0, "read-back");
    start_run(1, 0, 1);
    drive(96 * 14, PATTERN_THREE_IN_FOUR, 1);
    wait_snapshots(3, "odd transfers");
    for (int c = 0; c < 8; c++) check_pilot_result(c, c == 7 ? 0 : pilot_bin(c), 2, $sformatf("after %0d transfers and a core reset", writes));
    wait (run_samples >= drive_limit);
    wait_blocks(14, 3000, "odd transfers");
    finish_run(14, "odd transfers");

    // A core reset at each point of a transfer: the core then holds the last value written
    reg_write(ADDR_INTEGRATION, 0);
    wait_status(CONFIG_PENDING, 0, 50, "one transfer");
    for (int step = 0; step < 40; step++) begin
      int bin = step % 2;
      string what = $sformatf("core reset %0d ps into a transfer", 1200 * step);
      fork
        reg_write(ADDR_CHANNEL_BIN + 7, bin);
        begin
          reg_edge();
          #(step * 1200);
          rst_core_n = 0;
          core_reset_held = 1;
          #(CORE_RESET_PS);
          rst_core_n = 1;
          core_reset_held = 0;
        end
      join
      wait_reg_cycles(10);
      wait_ready(0, what);
      sample_count = 0;
      wait_status(CONFIG_PENDING, 0, 50, what);
      pilot_check_run(7, bin, 0, step % 4, what);
      if (step % 8 == 0) check_pilot_result(0, pilot_bin(0), 0, what);
    end

    // A register reset at each point of a transfer: the core ends on the reset configuration
    resume_run();
    drive(1 << 30, PATTERN_THREE_IN_FOUR, 0);
    for (int step = 0; step < 16; step++) begin
      string what = $sformatf("register reset %0d ns into a transfer", 3 * step);
      reg_write(ADDR_INTEGRATION, 1);
      reg_write(ADDR_CHANNEL_BIN, pilot_bin(0));
      wait_status(CONFIG_PENDING, 0, 50, what);
      wait_snapshots(2, what);
      check_pilot_result(0, pilot_bin(0), 1, what);
      fork
        begin
          reg_edge();
          reg_req = 1;
          reg_we = 1;
          reg_addr = ADDR_CHANNEL_BIN + 7;
          reg_wdata = 1;
          reg_ack_expected = reg_cycle + 1;
          reg_edge();
          reg_edge();
          reg_req = 0;
        end
        begin
          reg_edge();
          #(3000 * step);
          rst_reg_n = 0;
          #(REG_RESET_PS);
          rst_reg_n = 1;
        end
      join
      reg_ack_expected = -1;
      wait_reg_cycles(2);
      wait_status(CONFIG_PENDING, 0, 50, what);
      wait_snapshots(3, what);
      check_pilot_result(0, 0, 0, what);
      check_pilot_result(7, 0, 0, what);
    end
    read_status(value);
    if (value[1:0] !== 2'b00) fail($sformatf("STATUS 0x%08x after the sweeps", value));
    abandon_run();
  endtask

  // Fits of a comb of tones on every bin, one for each channel set of the span vectors
  function automatic int span_word(int set, int index);
    return int'(span_mem[3 + 41 * set + index]);
  endfunction

  // Each set holds its restart sample, eight bins and the four RESULT words of every channel
  task automatic check_span_result(int set, int channel, string what);
    longint result_i, result_q, expect_i, expect_q;
    int words = 3 + 41 * set + 9 + 4 * channel;
    read_result(channel, result_i, result_q);
    expect_i = $signed({span_mem[words + 1][7:0], span_mem[words]});
    expect_q = $signed({span_mem[words + 3][7:0], span_mem[words + 2]});
    if (result_i != expect_i || result_q != expect_q)
      fail($sformatf("%s: channel %0d (bin %0d) reads %0d %0d, expected %0d %0d", what, channel,
                     span_word(set, 1 + channel), result_i, result_q, expect_i, expect_q));
  endtask

  task automatic test_spans();
    logic [31:0] status;
    int sets, level, integration, reads;
    $readmemh(case_file("spans.stim.hex"), pilot_mem);
    $readmemh(case_file("spans.configs.hex"), span_mem);
    load_explicit("spans_noise", 0);
    sets = int'(span_mem[0]);
    level = int'(span_mem[1]);
    integration = int'(span_mem[2]);
    if (pilot_mem[0] != 128 || sets == 0 || sets != expect_sets || 3 + 41 * sets > 512)
      fail("span vectors missing or of the wrong shape");
    power_on();
    for (int set = 0; set < sets; set++) begin
      string what = $sformatf("span set %0d", set);
      int restart = span_word(set, 0);
      if (set > 0) core_reset(CORE_RESET_PS, what);
      for (int c = 0; c < 8; c++) reg_write(ADDR_CHANNEL_BIN + c, span_word(set, 1 + c));
      reg_write(ADDR_INTEGRATION, integration);
      reg_write(ADDR_PILOT_LEVEL, level);
      wait_status(CONFIG_PENDING, 0, 50, what);

      // A first run that underruns, so that the comb's run starts at an odd sample
      start_run(1, 0, 0);
      check_mode = CHECK_FRAMING;
      unspecified_allowance = 2;
      drive_and_wait(restart, PATTERN_THREE_IN_FOUR, set % 4);
      drive_on = 0;
      wait_core_cycles(4 * SLOT_CYCLES);
      unspecified_allowance = 0;
      cut_run();
      read_status(status);
      if (status[UNDERRUN] !== 1'b1) fail($sformatf("%s: STATUS 0x%08x after the first run", what, status));
      reg_expect(ADDR_RESTART_SAMPLE, restart, what);
      reg_write(ADDR_COMMAND, 1 << CLEAR_STATUS);

      // Lock-in results and a fit from them
      start_run(1, 0, 0);
      check_mode = CHECK_FRAMING;
      drive(1 << 30, PATTERN_THREE_IN_FOUR, (set + 1) % 4);
      wait_snapshots(2, what);
      for (int c = 0; c < 8; c++) check_span_result(set, c, what);
      reg_write(ADDR_CONTROL, 1 << FIT_ENABLE);
      wait_status(FIT_BUSY, 1, 400, what);
      reg_write(ADDR_CONTROL, 0);
      reads = 0;
      do begin
        wait_reg_cycles(20);
        read_status(status);
        reads++;
      end while ((status[FIT_BUSY] !== 1'b0 || status[ACTIVE_BANK] !== 1'b1) && reads < 400);
      if (status[7:4] !== 4'b0110) fail($sformatf("%s: STATUS 0x%08x after the fit", what, status));
      abandon_run();

      // Broadband noise through the fitted bank shows every coefficient
      start_run(0, set, 1);
      run_clean(expect_count / 96, PATTERN_THREE_IN_FOUR, set % 4, what);
    end
  endtask

  // Watchdog and test selection
  function automatic longint watchdog_ps(string name);
    if (name == "workload" || name == "phases") return 64'd100_000_000;
    if (name == "lockin" || name == "saturation" || name == "switch") return 64'd150_000_000;
    if (name == "resets") return 64'd200_000_000;
    if (name == "spans") return 64'd800_000_000;
    return 64'd400_000_000;
  endfunction

  int seed = 1;
  longint watchdog_limit = 0;

  initial begin
    for (int s = 0; s < 4; s++) blocks_in_set[s] = 0;
    for (int i = 0; i < 16384; i++) accept_cycle[i] = 0;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    lfsr = lfsr ^ seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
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
    if (test_name == "workload") test_workload();
    else if (test_name == "phases") test_phases();
    else if (test_name == "lockin") test_lockin();
    else if (test_name == "fitter") test_fitter();
    else if (test_name == "saturation") test_saturation();
    else if (test_name == "resets") test_resets();
    else if (test_name == "switch") test_switch();
    else if (test_name == "config") test_config();
    else if (test_name == "spans") test_spans();
    else fail($sformatf("unknown test %s", test_name));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

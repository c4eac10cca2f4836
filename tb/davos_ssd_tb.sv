// ============================================================================
// davos_ssd_tb.sv  Cycle-exact stimulus player and checker
// ============================================================================

`timescale 1ns/1ps

module davos_ssd_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int     FILE_LINES      = 32768;
  localparam int     CONFIG_WORDS    = 4;
  localparam int     MAX_ERRORS      = 20;
  localparam longint LATENCY_BOUND   = 12;
  localparam int     PENDING_DEPTH   = 64;
  localparam longint HARD_WATCHDOG   = 2_000_000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          core_clk;
  logic          core_rst_n;
  logic          ts_clk;
  logic          ts_rst_n;
  logic          desc_valid;
  logic [127:0]  desc_src;
  logic [127:0]  desc_dst;
  logic [15:0]   desc_dport;
  logic [15:0]   desc_tag;
  wire           desc_ready;
  wire           verdict_valid;
  wire  [23:0]   verdict_data;
  logic          ring_in_valid;
  logic          ring_in_last;
  logic [63:0]   ring_in_data;
  wire           ring_out_valid;
  wire           ring_out_last;
  wire  [63:0]   ring_out_data;
  logic          scan_en;
  logic          scan_mode;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;

  davos_ssd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ts_clk         (ts_clk),
    .ts_rst_n       (ts_rst_n),
    .desc_valid     (desc_valid),
    .desc_src       (desc_src),
    .desc_dst       (desc_dst),
    .desc_dport     (desc_dport),
    .desc_tag       (desc_tag),
    .desc_ready     (desc_ready),
    .verdict_valid  (verdict_valid),
    .verdict_data   (verdict_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_last   (ring_in_last),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_last  (ring_out_last),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  logic [383:0]  stim_lines   [0:FILE_LINES-1];
  logic [127:0]  expect_lines [0:FILE_LINES-1];
  logic [63:0]   config_words [0:CONFIG_WORDS-1];

  string         test_name;
  real           period_ns;
  longint        core_period_ps;
  longint        ts_period_ps;
  bit            setup_done;
  bit            run_over;

  longint        stim_cycles;
  longint        expect_cycles;
  longint        window_first;
  longint        window_last;
  longint        watchdog_cycles;

  int            stim_index;
  longint        stim_step;
  int            expect_index;
  longint        expect_step;

  int            error_count;
  bit [2:0]      reset_history;
  bit            scan_reset;
  longint        pending_edge [0:PENDING_DEPTH-1];
  int            pending_head;
  int            pending_count;
  longint        latency_max;
  longint        window_accepted;
  longint        cycles_done;

  task automatic initialise();
    core_clk        = 1'b0;
    core_rst_n      = 1'b0;
    ts_clk          = 1'b0;
    ts_rst_n        = 1'b0;
    desc_valid      = 1'b0;
    desc_src        = '0;
    desc_dst        = '0;
    desc_dport      = '0;
    desc_tag        = '0;
    ring_in_valid   = 1'b0;
    ring_in_last    = 1'b0;
    ring_in_data    = '0;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;
    test_name       = "";
    period_ns       = 0.943;
    core_period_ps  = 944;
    ts_period_ps    = 6372;
    setup_done      = 1'b0;
    run_over        = 1'b0;
    stim_cycles     = 0;
    expect_cycles   = 0;
    window_first    = 0;
    window_last     = 0;
    watchdog_cycles = 0;
    stim_index      = 0;
    stim_step       = 0;
    expect_index    = 0;
    expect_step     = 0;
    error_count     = 0;
    reset_history   = '0;
    scan_reset      = 1'b0;
    pending_head    = 0;
    pending_count   = 0;
    latency_max     = 0;
    window_accepted = 0;
    cycles_done     = 0;
    for (int i = 0; i < PENDING_DEPTH; i++)
      pending_edge[i] = 0;
    for (int i = 0; i < FILE_LINES; i++) begin
      stim_lines[i]   = '1;
      expect_lines[i] = '1;
    end
    for (int i = 0; i < CONFIG_WORDS; i++)
      config_words[i] = '1;
  endtask

  // ==========================================================================
  // Run end
  // ==========================================================================

  function automatic void end_run();
    if (!run_over) begin
      run_over = 1'b1;
      if (pending_count > 0)
        $display("run ends with %0d descriptors still in flight", pending_count);
      $display("FIGURE cycles %0d", cycles_done);
      $display("FIGURE verdict_latency_cycles %0d", latency_max);
      if (window_first != 0 || window_last != 0)
        $display("FIGURE descriptors_per_cycle %0.3f",
                 real'(window_accepted) / real'(window_last - window_first + 1));
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void report_error(string text);
    if (!run_over) begin
      $display("%s", text);
      error_count++;
      if (error_count >= MAX_ERRORS) begin
        $display("stopping after %0d errors", error_count);
        end_run();
      end
    end
  endfunction

  function automatic void abort_run(string text);
    if (!run_over) begin
      $display("ERROR %s", text);
      error_count++;
      end_run();
    end
  endfunction

  // ==========================================================================
  // Plusargs and run files
  // ==========================================================================

  task automatic setup_run();
    string stem;

    if (!$value$plusargs("test=%s", test_name)) begin
      abort_run("no +test=NAME given");
      return;
    end
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      $display("no +period_ns given, using %0.3f ns", period_ns);
    if (period_ns < 0.5 || period_ns > 100.0) begin
      abort_run($sformatf("period_ns %f out of range", period_ns));
      return;
    end

    // Core period rounded to 4 ps so that the ts_clk period of 27P/4 is whole
    core_period_ps = 4 * longint'($rtoi(period_ns * 250.0 + 0.5));
    ts_period_ps   = 27 * core_period_ps / 4;

    stem = {"tests/cases/", test_name};
    $readmemh({stem, ".stim.hex"}, stim_lines);
    $readmemh({stem, ".expect.hex"}, expect_lines);
    $readmemh({stem, ".cfg.hex"}, config_words);

    if (!scan_stim() || !scan_expect() || !scan_config())
      return;
    if (stim_cycles != expect_cycles) begin
      abort_run($sformatf("stimulus covers %0d cycles, expectation %0d",
                          stim_cycles, expect_cycles));
      return;
    end

    $display("RUN %s core_period_ps %0d ts_period_ps %0d cycles %0d",
             test_name, core_period_ps, ts_period_ps, expect_cycles);
    setup_done = 1'b1;
  endtask

  // Lines left at the all-ones fill fail the zero-field test, which catches a
  // missing file or a missing end line.
  function automatic bit scan_stim();
    logic [383:0] line;

    for (int i = 0; i < FILE_LINES; i++) begin
      line = stim_lines[i];
      if (line[367] != 1'b0 || line[71:64] != 8'h00) begin
        abort_run($sformatf("stimulus line %0d malformed or missing", i));
        return 1'b0;
      end
      if (line[383:368] == 16'd0)
        return 1'b1;
      stim_cycles += longint'(line[383:368]);
    end
    abort_run("stimulus file has no end line");
    return 1'b0;
  endfunction

  function automatic bit scan_expect();
    logic [127:0] line;

    for (int i = 0; i < FILE_LINES; i++) begin
      line = expect_lines[i];
      if (line[111:109] != 3'b000 || line[103:88] != 16'h0000) begin
        abort_run($sformatf("expect line %0d malformed or missing", i));
        return 1'b0;
      end
      if (line[127:112] == 16'd0)
        return 1'b1;
      expect_cycles += longint'(line[127:112]);
    end
    abort_run("expect file has no end line");
    return 1'b0;
  endfunction

  function automatic bit scan_config();
    if (config_words[3] != 64'd0) begin
      abort_run("config file malformed or missing");
      return 1'b0;
    end
    window_first    = longint'(config_words[0]);
    window_last     = longint'(config_words[1]);
    watchdog_cycles = longint'(config_words[2]);
    if (watchdog_cycles <= 0) begin
      abort_run("config watchdog is zero");
      return 1'b0;
    end
    if ((window_first != 0 || window_last != 0)
        && (window_last < window_first || window_last >= expect_cycles)) begin
      abort_run($sformatf("throughput window %0d to %0d outside the run of %0d cycles",
                          window_first, window_last, expect_cycles));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_clk rises at 1000 ps + n*P
  task automatic run_core_clock();
    longint high_ps;

    high_ps = core_period_ps / 2;
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(core_period_ps - high_ps) / 1000.0);
    end
  endtask

  // ts_clk rises at 1100 ps + k*27P/4, so its edges fall 100, 336, 572 or
  // 808 ps after a core edge at P = 944 and never meet a drive or check instant.
  task automatic run_ts_clock();
    longint high_ps;

    high_ps = ts_period_ps / 2;
    #1.1;
    forever begin
      ts_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      ts_clk = 1'b0;
      #(real'(ts_period_ps - high_ps) / 1000.0);
    end
  endtask

  task automatic run_hard_watchdog();
    #(real'(HARD_WATCHDOG) * real'(core_period_ps) / 1000.0 + 1.0);
    abort_run($sformatf("hard watchdog after %0d cycles", HARD_WATCHDOG));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Flag bit 366 drives scan_mode, so that runs can exercise the reset
  // bypass of scan mode. scan_en and scan_in stay at 0.
  task automatic apply_stimulus();
    logic [383:0] line;
    logic [127:0] step;

    line = stim_lines[stim_index];
    step = line[365] ? 128'(stim_step) : 128'd0;
    core_rst_n    = line[360];
    ts_rst_n      = line[361];
    desc_valid    = line[362];
    ring_in_valid = line[363];
    ring_in_last  = line[364];
    scan_mode     = line[366];
    desc_src      = line[359:232];
    desc_dst      = line[231:104] + step;
    desc_dport    = line[103:88];
    desc_tag      = line[87:72];
    ring_in_data  = line[63:0];
  endtask

  task automatic advance_stimulus();
    stim_step++;
    if (stim_step == longint'(stim_lines[stim_index][383:368])) begin
      stim_index++;
      stim_step = 0;
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void compare(longint cycle, string signal, logic [63:0] expected, logic [63:0] seen);
    if (seen !== expected)
      report_error($sformatf("MISMATCH cycle %0d %s expected %0h seen %0h", cycle, signal, expected, seen));
  endfunction

  task automatic check_cycle(longint cycle);
    logic [127:0] line;
    bit           checked;
    bit           accepted;
    longint       accept_edge;
    longint       latency;

    line    = expect_lines[expect_index];
    checked = line[104];

    // Core reset empties the pipeline three edges after the pin is seen low,
    // and at the next edge in scan mode, where the pin bypasses the synchronizer
    if (reset_history[2] || scan_reset) begin
      pending_count = 0;
      pending_head  = 0;
    end

    if (checked) begin
      compare(cycle, "desc_ready",     64'(line[105]),    64'(desc_ready));
      compare(cycle, "verdict_valid",  64'(line[106]),    64'(verdict_valid));
      compare(cycle, "verdict_data",   64'(line[87:64]),  64'(verdict_data));
      compare(cycle, "ring_out_valid", 64'(line[107]),    64'(ring_out_valid));
      compare(cycle, "ring_out_last",  64'(line[108]),    64'(ring_out_last));
      compare(cycle, "ring_out_data",  line[63:0],        ring_out_data);
    end

    // Verdict latency, pairing each verdict with the oldest open descriptor
    if (checked && verdict_valid === 1'b1) begin
      if (pending_count == 0) begin
        report_error($sformatf("ERROR cycle %0d verdict with no descriptor", cycle));
      end
      else begin
        accept_edge   = pending_edge[pending_head];
        pending_head  = (pending_head + 1) % PENDING_DEPTH;
        pending_count = pending_count - 1;
        latency       = cycle - accept_edge;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > LATENCY_BOUND)
          report_error($sformatf("ERROR cycle %0d verdict latency %0d for descriptor accepted at edge %0d",
                                 cycle, latency, accept_edge));
      end
    end

    // A verdict still missing at the bound is reported and its descriptor
    // retired, so that a lost verdict does not shift every later pairing.
    if (checked && pending_count > 0 && cycle - pending_edge[pending_head] >= LATENCY_BOUND) begin
      report_error($sformatf("ERROR cycle %0d no verdict %0d cycles after descriptor accepted at edge %0d",
                             cycle, LATENCY_BOUND, pending_edge[pending_head]));
      if (latency_max <= LATENCY_BOUND)
        latency_max = LATENCY_BOUND + 1;
      pending_head  = (pending_head + 1) % PENDING_DEPTH;
      pending_count = pending_count - 1;
    end

    accepted = desc_valid === 1'b1 && desc_ready === 1'b1;
    if (checked && accepted) begin
      if (pending_count == PENDING_DEPTH) begin
        report_error($sformatf("ERROR cycle %0d more than %0d descriptors open", cycle, PENDING_DEPTH));
      end
      else begin
        pending_edge[(pending_head + pending_count) % PENDING_DEPTH] = cycle + 1;
        pending_count = pending_count + 1;
      end
    end

    if (accepted && cycle >= window_first && cycle <= window_last)
      window_accepted++;

    reset_history = {reset_history[1:0], ~core_rst_n & ~scan_mode};
    scan_reset    = scan_mode & ~core_rst_n;
  endtask

  task automatic advance_expect();
    expect_step++;
    if (expect_step == longint'(expect_lines[expect_index][127:112])) begin
      expect_index++;
      expect_step = 0;
    end
  endtask

  // ==========================================================================
  // Player
  // ==========================================================================

  // Cycle n is driven at E_n + 200 ps and checked at E_n + 400 ps. Cycle 0 is
  // also driven at time 0 so that edge E_0 samples it.
  task automatic run_player();
    apply_stimulus();
    for (longint cycle = 0; cycle < expect_cycles && !run_over; cycle++) begin
      if (cycle == watchdog_cycles) begin
        abort_run($sformatf("watchdog: run not ended after %0d cycles", watchdog_cycles));
        break;
      end
      @(posedge core_clk);
      #0.2;
      apply_stimulus();
      #0.2;
      check_cycle(cycle);
      advance_stimulus();
      advance_expect();
      cycles_done = cycle + 1;
    end
    end_run();
  endtask

  // Everything starts from this block, after every variable has been set, so
  // that no process sees the random or all-ones start of a gate-level run.
  initial begin
    initialise();
    setup_run();
    if (setup_done) begin
      fork
        run_core_clock();
        run_ts_clock();
        run_hard_watchdog();
        run_player();
      join_none
    end
  end

endmodule

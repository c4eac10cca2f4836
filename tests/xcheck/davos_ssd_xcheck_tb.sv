// ============================================================================
// davos_ssd_xcheck_tb.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module davos_ssd_xcheck_tb;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  localparam integer CHECK_FIRST     = 4;
  localparam integer CORE_RESET_END  = 100;
  localparam integer TS_RESET_END    = 60;
  localparam integer TRAFFIC_FIRST   = 400;
  localparam integer SECOND_RESET    = 1100;
  localparam integer TRAFFIC_LAST    = 1500;
  localparam integer RUN_CYCLES      = 1700;
  localparam integer MAX_REPORTS     = 20;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  reg            core_clk;
  reg            core_rst_n;
  reg            ts_clk;
  reg            ts_rst_n;
  reg            desc_valid;
  reg  [127:0]   desc_src;
  reg  [127:0]   desc_dst;
  reg  [15:0]    desc_dport;
  reg  [15:0]    desc_tag;
  wire           desc_ready;
  wire           verdict_valid;
  wire [23:0]    verdict_data;
  reg            ring_in_valid;
  reg            ring_in_last;
  reg  [63:0]    ring_in_data;
  wire           ring_out_valid;
  wire           ring_out_last;
  wire [63:0]    ring_out_data;
  reg            scan_en;
  reg            scan_mode;
  reg  [7:0]     scan_in;
  wire [7:0]     scan_out;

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
  // Clocks
  // ==========================================================================

  // Same placement as the main testbench: core edges at 1000 + 944n ps,
  // ts_clk edges at 1100 + 6372k ps
  initial begin
    core_clk = 1'b0;
    #1.0;
    forever begin
      core_clk = 1'b1;
      #0.472;
      core_clk = 1'b0;
      #0.472;
    end
  end

  initial begin
    ts_clk = 1'b0;
    #1.1;
    forever begin
      ts_clk = 1'b1;
      #3.186;
      ts_clk = 1'b0;
      #3.186;
    end
  end

  // ==========================================================================
  // Ring packets
  // ==========================================================================

  function [63:0] header(input [3:0] kind, input [15:0] address);
    header = {kind, 4'h0, 40'd0, address};
  endfunction

  // {valid, last, data} of the flit presented in a cycle
  function [65:0] ring_flit(input integer cycle);
    integer phase;
    begin
      phase = cycle % 40;
      case (cycle)
        410:     ring_flit = {2'b10, header(4'h2, 16'h0002)};
        411:     ring_flit = {2'b11, 64'd2};
        414:     ring_flit = {2'b10, header(4'h2, 16'h0003)};
        415:     ring_flit = {2'b11, 64'd3};
        418:     ring_flit = {2'b10, header(4'h2, 16'h0010)};
        419:     ring_flit = {2'b11, 64'h0123_4567_89AB_CDEF};
        422:     ring_flit = {2'b10, header(4'h2, 16'h0001)};
        423:     ring_flit = {2'b11, 64'd7};
        430:     ring_flit = {2'b10, header(4'h1, 16'h0000)};
        431:     ring_flit = {2'b11, 64'd0};
        432:     ring_flit = {2'b10, header(4'h1, 16'h0005)};
        433:     ring_flit = {2'b11, 64'd0};
        700:     ring_flit = {2'b10, header(4'h2, 16'h0031)};
        701:     ring_flit = {2'b11, 64'd1};
        702:     ring_flit = {2'b10, header(4'h1, 16'h0034)};
        703:     ring_flit = {2'b11, 64'd0};
        760:     ring_flit = {2'b10, header(4'h1, 16'h0032)};
        761:     ring_flit = {2'b11, 64'd0};
        800:     ring_flit = {2'b10, header(4'h2, 16'h0034)};
        801:     ring_flit = {2'b11, 64'h8000_0000_0000_0001};
        802:     ring_flit = {2'b10, header(4'h2, 16'h0031)};
        803:     ring_flit = {2'b11, 64'd2};
        910:     ring_flit = {2'b10, header(4'h1, 16'h0024)};
        911:     ring_flit = {2'b11, 64'd0};
        1104:    ring_flit = {2'b10, header(4'h2, 16'h0002)};
        1105:    ring_flit = {2'b11, 64'd2};
        default: begin
          if (cycle >= 500 && cycle < TRAFFIC_LAST && phase >= 20 && phase < 24)
            ring_flit = {1'b1, phase == 23, phase == 20 ? header(4'h3, 16'h0000) : 64'd0};
          else
            ring_flit = 66'd0;
        end
      endcase
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  reg  [31:0]    lfsr;
  reg  [127:0]   next_dst;
  reg  [65:0]    flit;
  integer        run_cycle;
  integer        unknown_count;
  integer        data_unknown_count;
  integer        accepted_count;
  integer        verdict_count;
  integer        watched_count;
  integer        flit_count;
  integer        filled_count;

  task drive(input integer cycle);
    begin
      core_rst_n = !(cycle < CORE_RESET_END || (cycle >= SECOND_RESET && cycle < SECOND_RESET + 6));
      ts_rst_n   = !(cycle < TS_RESET_END || (cycle >= SECOND_RESET + 100 && cycle < SECOND_RESET + 160));

      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      desc_valid = cycle >= TRAFFIC_FIRST && cycle < TRAFFIC_LAST && lfsr[3:0] != 4'd0;
      if (desc_valid) begin
        desc_src   = {96'h2001_0DB8_0000_0000_0000_0000, 30'd0, lfsr[5:4]};
        if (lfsr[9:7] != 3'd0)
          next_dst = next_dst + 128'd1;
        desc_dst   = next_dst;
        desc_dport = {13'd0, lfsr[12:10]};
        desc_tag   = cycle[15:0];
      end

      flit = ring_flit(cycle);
      ring_in_valid = flit[65];
      ring_in_last  = flit[64];
      ring_in_data  = flit[63:0];
    end
  endtask

  // ==========================================================================
  // Check
  // ==========================================================================

  task check(input integer cycle);
    begin
      if (^{desc_ready, verdict_valid, ring_out_valid, ring_out_last} === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= MAX_REPORTS)
          $display("UNKNOWN cycle %0d desc_ready %b verdict_valid %b ring_out_valid %b ring_out_last %b",
                   cycle, desc_ready, verdict_valid, ring_out_valid, ring_out_last);
      end
      if (^{verdict_data, ring_out_data} === 1'bx)
        data_unknown_count = data_unknown_count + 1;

      // Activity
      if (desc_valid && desc_ready === 1'b1)
        accepted_count = accepted_count + 1;
      if (verdict_valid === 1'b1)
        verdict_count = verdict_count + 1;
      if (verdict_valid === 1'b1 && verdict_data[22] === 1'b1)
        watched_count = watched_count + 1;
      if (ring_out_valid === 1'b1)
        flit_count = flit_count + 1;
      if (ring_out_valid === 1'b1 && ring_out_data[63:60] === 4'h3 && ring_out_data[55] === 1'b1)
        filled_count = filled_count + 1;
    end
  endtask

  initial begin
    core_rst_n         = 1'b0;
    ts_rst_n           = 1'b0;
    desc_valid         = 1'b0;
    desc_src           = 128'd0;
    desc_dst           = 128'd0;
    desc_dport         = 16'd0;
    desc_tag           = 16'd0;
    ring_in_valid      = 1'b0;
    ring_in_last       = 1'b0;
    ring_in_data       = 64'd0;
    scan_en            = 1'b0;
    scan_mode          = 1'b0;
    scan_in            = 8'd0;
    lfsr               = 32'h1D87_2B41;
    next_dst           = 128'h0000_0000_0000_0000_0000_FFFF_0A00_0000;
    flit               = 66'd0;
    unknown_count      = 0;
    data_unknown_count = 0;
    accepted_count     = 0;
    verdict_count      = 0;
    watched_count      = 0;
    flit_count         = 0;
    filled_count       = 0;

    for (run_cycle = 0; run_cycle < RUN_CYCLES; run_cycle = run_cycle + 1) begin
      @(posedge core_clk);
      #0.2;
      drive(run_cycle);
      #0.2;
      if (run_cycle >= CHECK_FIRST)
        check(run_cycle);
    end

    // Data outputs may carry unknown macro words that were never written, for
    // example a watch-table read of an empty slot, so they are only counted.
    $display("cycles %0d, checked from %0d, control unknown in %0d, data unknown in %0d",
             RUN_CYCLES, CHECK_FIRST, unknown_count, data_unknown_count);
    $display("accepted %0d, verdicts %0d, watched %0d, ring flits %0d, filled reports %0d",
             accepted_count, verdict_count, watched_count, flit_count, filled_count);

    // A run in which no traffic reached the outputs proves nothing
    if (verdict_count == 0 || flit_count == 0)
      $display("no verdicts or no ring flits seen");
    if (unknown_count == 0 && verdict_count > 0 && flit_count > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule

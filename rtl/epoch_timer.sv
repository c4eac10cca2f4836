// ============================================================================
// epoch_timer.sv  Timestamp tick crossing, epoch timer and count
// ============================================================================

module epoch_timer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ts_clk,
  input  logic        ts_rst,
  input  logic [31:0] epoch_length,
  input  logic        new_epoch,
  input  logic        epoch_advance,
  output logic        epoch_change,
  output logic [31:0] epoch_count
);

  // ==========================================================================
  // Timestamp toggle
  // ==========================================================================

  logic tick_toggle;

  always_ff @(posedge ts_clk) begin
    if (ts_rst) begin
      tick_toggle <= 1'b0;
    end else begin
      tick_toggle <= ~tick_toggle;
    end
  end

  // ==========================================================================
  // Crossing and edge detector
  // ==========================================================================

  logic toggle_synced;
  logic toggle_seen;
  logic tick;

  sync_2ff tick_sync (
    .clk (clk),
    .d   (tick_toggle),
    .q   (toggle_synced)
  );

  // No reset here: the detector follows the toggle through a core reset, so
  // the release of the reset gives no tick.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synced;
  end

  assign tick = toggle_synced ^ toggle_seen;

  // ==========================================================================
  // Epoch timer
  // ==========================================================================

  // epoch_ticks holds the tick count of the epoch plus one, so the end test
  // is a plain compare against EPOCH_LENGTH with no adder in front of it.
  logic        timer_clk;
  logic [31:0] epoch_ticks;
  logic        epoch_end;

  assign epoch_end    = tick & (epoch_ticks >= epoch_length);
  assign epoch_change = new_epoch | epoch_end;

  clock_gate timer_gate (
    .clk         (clk),
    .enable      (rst | tick | new_epoch),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst || epoch_change) begin
      epoch_ticks <= 32'd1;
    end else begin
      epoch_ticks <= epoch_ticks + 32'd1;
    end
  end

  // ==========================================================================
  // Epoch count
  // ==========================================================================

  logic count_clk;

  clock_gate count_gate (
    .clk         (clk),
    .enable      (rst | epoch_advance),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      epoch_count <= '0;
    end else begin
      epoch_count <= epoch_count + 32'd1;
    end
  end

endmodule

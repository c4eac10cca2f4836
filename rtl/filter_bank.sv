// ============================================================================
// filter_bank.sv  Bloom filter bank with test-and-set forwarding
// ============================================================================

module filter_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic        lookup_mark,
  input  logic [12:0] lookup_index,
  output logic        test_clear
);

  logic         epoch_clear;
  logic [63:0]  macro_read_data;
  logic         write_enable;
  logic [63:0]  write_data;

  logic         read_valid;
  logic         read_clear;
  logic [6:0]   read_address;
  logic [5:0]   read_bit;

  logic         update_valid;
  logic [6:0]   update_address;
  logic [5:0]   update_bit;
  logic         take_newer;
  logic         take_older;
  logic         take_stored;
  logic [63:0]  captured_word;

  logic         newer_present;
  logic [6:0]   newer_address;
  logic [63:0]  newer_word;
  logic [63:0]  older_word;
  logic [127:0] word_valid;

  // ==========================================================================
  // Macro
  // ==========================================================================

  assign epoch_clear = lookup_valid & lookup_mark;

  sram_1r1w #(
    .WORDS (128)
  ) bank_memory (
    .clk           (clk),
    .read_enable   (lookup_valid),
    .read_address  (lookup_index[12:6]),
    .read_data     (macro_read_data),
    .write_enable  (write_enable),
    .write_address (update_address),
    .write_data    (write_data)
  );

  // ==========================================================================
  // Read stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
      read_clear <= epoch_clear;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= lookup_index[12:6];
    read_bit     <= lookup_index[5:0];
  end

  // Word source for the update stage, decided one cycle ahead
  logic match_newer;
  logic match_older;
  logic stored_valid;

  assign match_newer  = write_enable & (update_address == read_address);
  assign match_older  = newer_present & (newer_address == read_address);
  assign stored_valid = word_valid[read_address];

  // ==========================================================================
  // Update stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_address <= read_address;
    update_bit     <= read_bit;
    take_newer     <= match_newer;
    take_older     <= ~match_newer & match_older;
    take_stored    <= ~match_newer & ~match_older & stored_valid;
  end

  // Read data capture
  logic capture_clk;

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_word <= macro_read_data;
  end

  // Test and set
  logic [63:0] current_word;
  logic [63:0] bit_mask;
  logic        test_bit;
  logic        write_drop;

  assign current_word = ({64{take_newer}} & newer_word)
                      | ({64{take_older}} & older_word)
                      | ({64{take_stored}} & captured_word);
  assign bit_mask     = 64'd1 << update_bit;
  assign test_bit     = |(current_word & bit_mask);
  assign write_drop   = epoch_clear | read_clear;
  assign write_enable = update_valid & ~test_bit & ~write_drop;
  assign write_data   = current_word | bit_mask;

  always_ff @(posedge clk) begin
    test_clear <= ~test_bit;
  end

  // ==========================================================================
  // Forwarding entries
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      newer_present <= 1'b0;
    end else begin
      newer_present <= write_enable;
    end
  end

  logic newer_clk;
  logic older_clk;

  clock_gate newer_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gated_clk   (newer_clk)
  );

  always_ff @(posedge newer_clk) begin
    newer_address <= update_address;
    newer_word    <= write_data;
  end

  clock_gate older_gate (
    .clk         (clk),
    .enable      (newer_present),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_word <= newer_word;
  end

  // ==========================================================================
  // Valid flops
  // ==========================================================================

  // A flop is set one edge after its write, from the newer entry, to keep the
  // late write enable off these flops. The entry forwards the word meanwhile.
  // The epoch clear wins over that set, which belongs to the old epoch.
  always_ff @(posedge clk) begin
    if (rst || epoch_clear) begin
      word_valid <= '0;
    end else if (newer_present) begin
      word_valid[newer_address] <= 1'b1;
    end
  end

endmodule

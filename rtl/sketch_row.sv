// ============================================================================
// sketch_row.sv  Count-min sketch row with saturating forwarding update
// ============================================================================

module sketch_row (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [8:0]  hash_index,
  input  logic        request_valid,
  input  logic        request_mark,
  input  logic        new_pair,
  output logic [15:0] counter
);

  logic [8:0]   hash_delayed;
  logic [8:0]   lookup_index;
  logic         lookup_valid;
  logic         lookup_mark;
  logic         epoch_clear;
  logic [63:0]  macro_read_data;
  logic         write_enable;
  logic [63:0]  write_data;

  logic         read_valid;
  logic         read_clear;
  logic [6:0]   read_address;
  logic [1:0]   read_lane;

  logic         update_valid;
  logic         update_new;
  logic [6:0]   update_address;
  logic [1:0]   update_lane;
  logic         take_newer;
  logic         take_older;
  logic         take_stored;
  logic         take_zero;
  logic [63:0]  captured_word;

  logic         newer_present;
  logic [6:0]   newer_address;
  logic [63:0]  newer_word;
  logic [63:0]  older_word;
  logic [127:0] word_valid;

  // ==========================================================================
  // Index carry and macro
  // ==========================================================================

  always_ff @(posedge clk) begin
    hash_delayed <= hash_index;
    lookup_index <= hash_delayed;
  end

  // Each row keeps its own copy of the stage valid, mark and new-pair flag
  // to keep their fan-out local. The keep attribute stops synthesis from
  // merging the copies of the rows into one register.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_mark  <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
      lookup_mark  <= request_mark;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    update_new <= new_pair;
  end

  assign epoch_clear = lookup_valid & lookup_mark;

  sram_1r1w #(
    .WORDS (128)
  ) row_memory (
    .clk           (clk),
    .read_enable   (lookup_valid),
    .read_address  (lookup_index[8:2]),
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
    read_address <= lookup_index[8:2];
    read_lane    <= lookup_index[1:0];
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
    update_lane    <= read_lane;
    take_newer     <= match_newer;
    take_older     <= ~match_newer & match_older;
    take_stored    <= ~match_newer & ~match_older & stored_valid;
    take_zero      <= ~match_newer & ~match_older & ~stored_valid;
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

  // Saturating increment. The addressed counter of each word source is
  // incremented straight from its register and the forwarding select comes
  // last, so the loop holds one select and one lane insert after the adder.
  function automatic logic [15:0] saturating_increment(input logic [15:0] count);
    return (count + 16'd1) | {16{&count}};
  endfunction

  logic [63:0] current_word;
  logic [15:0] newer_count;
  logic [15:0] older_count;
  logic [15:0] stored_count;
  logic [15:0] current_count;
  logic [15:0] incremented_count;
  logic        write_drop;

  assign newer_count  = newer_word[16*update_lane +: 16];
  assign older_count  = older_word[16*update_lane +: 16];
  assign stored_count = captured_word[16*update_lane +: 16];

  assign current_word      = ({64{take_newer}} & newer_word)
                           | ({64{take_older}} & older_word)
                           | ({64{take_stored}} & captured_word);
  assign current_count     = ({16{take_newer}} & newer_count)
                           | ({16{take_older}} & older_count)
                           | ({16{take_stored}} & stored_count);
  assign incremented_count = ({16{take_newer}} & saturating_increment(newer_count))
                           | ({16{take_older}} & saturating_increment(older_count))
                           | ({16{take_stored}} & saturating_increment(stored_count))
                           | {15'd0, take_zero};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign write_data[16*lane +: 16] = (update_lane == 2'(lane)) ? incremented_count : current_word[16*lane +: 16];
  end

  assign write_drop   = epoch_clear | read_clear;
  assign write_enable = update_valid & update_new & ~write_drop;

  // Counter after the update
  logic        counter_clk;
  logic [15:0] counter_value;

  assign counter_value = update_new ? incremented_count : current_count;

  clock_gate counter_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    counter <= counter_value;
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

  // Set one edge after the write, from the newer entry, as in the filter bank
  always_ff @(posedge clk) begin
    if (rst || epoch_clear) begin
      word_valid <= '0;
    end else if (newer_present) begin
      word_valid[newer_address] <= 1'b1;
    end
  end

endmodule

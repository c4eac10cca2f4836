// ============================================================================
// watch_table.sv  Watch table lookup, promotion and ring access
// ============================================================================

module watch_table #(
  parameter int SKETCH_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [5:0]   hash_slot,
  input  logic         new_pair,
  input  logic         request_valid,
  input  logic         request_flush,
  input  logic [127:0] read_source,
  input  logic [127:0] update_source,
  input  logic [15:0]  minimum,
  input  logic         over_threshold,
  input  logic         promote_enable,
  input  logic         report_enable,
  input  logic         report_blocked,
  input  logic [31:0]  epoch_count,

  output logic         count_new_pair,
  output logic         count_promote,
  output logic         count_refused,
  output logic         offer,
  output logic [63:0]  offer_word0,
  output logic         verdict_new,
  output logic         verdict_watched,
  output logic [5:0]   verdict_slot,

  input  logic         watch_read_start,
  input  logic         watch_write_start,
  input  logic [5:0]   watch_slot,
  input  logic [127:0] watch_tag,
  input  logic [63:0]  watch_state,
  output logic         watch_busy,
  output logic         watch_read_done,
  output logic [127:0] watch_read_tag,
  output logic [63:0]  watch_read_state,
  output logic         stall_request
);

  // Carry of the slot from cycle a+1 and of the new-pair flag from a+4
  localparam int EXTRA      = (SKETCH_DEPTH > 4) ? 1 : 0;
  localparam int SLOT_DELAY = 4 + EXTRA;
  localparam int NEW_DELAY  = 3 + EXTRA;

  logic [5:0]   command_slot;
  logic [127:0] command_tag;
  logic [63:0]  command_state;
  logic         read_pending;
  logic         write_pending;
  logic [4:0]   wait_count;

  logic [5:0]   slot_pipe [SLOT_DELAY];
  logic         new_pipe  [NEW_DELAY];
  logic [5:0]   lookup_slot;
  logic         lookup_valid;
  logic         lookup_flush;
  logic         read_go;
  logic         flush_clear;
  logic [5:0]   request_slot;

  logic         read_valid;
  logic         read_ring;
  logic         read_clear;
  logic [5:0]   read_slot;

  logic         update_valid;
  logic         update_ring;
  logic         update_new;
  logic [5:0]   update_slot;
  logic         take_newer;
  logic         take_older;
  logic         take_stored;
  logic         hit_newer;
  logic         hit_older;
  logic         forward_newer;
  logic         forward_older;
  logic         forward_stored;
  logic [127:0] captured_tag;
  logic [62:0]  captured_state;

  logic         newer_present;
  logic [5:0]   newer_slot;
  logic [127:0] newer_tag;
  logic [62:0]  newer_state;
  logic         newer_valid;
  logic [127:0] older_tag;
  logic [62:0]  older_state;
  logic         older_valid;
  logic [63:0]  slot_valid;

  logic         promote;
  logic         ring_write;
  logic         write_enable;
  logic [5:0]   write_slot;
  logic [127:0] write_tag;
  logic [62:0]  write_state;
  logic         write_valid;

  // ==========================================================================
  // Descriptor carry
  // ==========================================================================

  always_ff @(posedge clk) begin
    slot_pipe[0] <= hash_slot;
    new_pipe[0]  <= new_pair;
    for (int k = 1; k < SLOT_DELAY; k++) begin
      slot_pipe[k] <= slot_pipe[k-1];
    end
    for (int k = 1; k < NEW_DELAY; k++) begin
      new_pipe[k] <= new_pipe[k-1];
    end
  end

  assign lookup_slot = slot_pipe[SLOT_DELAY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_flush <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
      lookup_flush <= request_flush;
    end
  end

  // ==========================================================================
  // Ring commands
  // ==========================================================================

  logic command_clk;
  logic command_data_clk;

  clock_gate command_gate (
    .clk         (clk),
    .enable      (watch_read_start | watch_write_start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_slot <= watch_slot;
  end

  clock_gate command_data_gate (
    .clk         (clk),
    .enable      (watch_write_start),
    .test_enable (scan_en),
    .gated_clk   (command_data_clk)
  );

  always_ff @(posedge command_data_clk) begin
    command_tag   <= watch_tag;
    command_state <= watch_state;
  end

  // Ring use of the ports
  assign read_go = read_pending & ~lookup_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending  <= 1'b0;
      write_pending <= 1'b0;
      watch_busy    <= 1'b0;
    end else begin
      if (watch_read_start) begin
        read_pending <= 1'b1;
      end else if (read_go) begin
        read_pending <= 1'b0;
      end
      if (watch_write_start) begin
        write_pending <= 1'b1;
      end else if (ring_write) begin
        write_pending <= 1'b0;
      end
      if (watch_read_start || watch_write_start) begin
        watch_busy <= 1'b1;
      end else if (update_ring || ring_write) begin
        watch_busy <= 1'b0;
      end
    end
  end

  // A command still waiting 16 cycles after it started lowers desc_ready
  // once. The gap frees the read port 6 cycles later and leaves a write an
  // edge with no promotion 8 cycles later (9 at D = 5). The write term is
  // the flop alone, which keeps promote off the ready path, so a write that
  // lands in that same cycle still takes the slot.
  always_ff @(posedge clk) begin
    if (watch_read_start || watch_write_start) begin
      wait_count <= '0;
    end else if (read_pending || write_pending) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  assign stall_request = ((read_pending & ~read_go) | write_pending) & (wait_count == 5'd15);

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [63:0] tag_high_data;
  logic [63:0] tag_low_data;
  // Bit 63 of the state macro is written as zero and never read: the valid
  // flops hold the entry's valid state.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] state_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign request_slot = lookup_valid ? lookup_slot : command_slot;
  assign flush_clear  = lookup_valid & lookup_flush;

  sram_1r1w #(
    .WORDS (64)
  ) tag_high_memory (
    .clk           (clk),
    .read_enable   (lookup_valid | read_go),
    .read_address  (request_slot),
    .read_data     (tag_high_data),
    .write_enable  (write_enable),
    .write_address (write_slot),
    .write_data    (write_tag[127:64])
  );

  sram_1r1w #(
    .WORDS (64)
  ) tag_low_memory (
    .clk           (clk),
    .read_enable   (lookup_valid | read_go),
    .read_address  (request_slot),
    .read_data     (tag_low_data),
    .write_enable  (write_enable),
    .write_address (write_slot),
    .write_data    (write_tag[63:0])
  );

  sram_1r1w #(
    .WORDS (64)
  ) state_memory (
    .clk           (clk),
    .read_enable   (lookup_valid | read_go),
    .read_address  (request_slot),
    .read_data     (state_data),
    .write_enable  (write_enable),
    .write_address (write_slot),
    .write_data    ({1'b0, write_state})
  );

  // ==========================================================================
  // Read stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_ring  <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
      read_ring  <= read_go;
      read_clear <= flush_clear;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= request_slot;
  end

  // Entry source and tag hits for the update stage, decided one cycle ahead.
  // The write issued in this cycle is either a promotion or a ring write.
  // Both are compared in parallel and the late promotion decision only picks
  // one, so the loop holds no address or tag compare.
  logic slot_equal_update;
  logic slot_equal_command;
  logic tag_equal_update;
  logic tag_equal_command;
  logic tag_equal_newer;
  logic match_newer;
  logic match_older;
  logic hit_newer_next;
  logic hit_older_next;
  logic stored_valid;

  assign slot_equal_update  = update_slot == read_slot;
  assign slot_equal_command = command_slot == read_slot;
  assign tag_equal_update   = update_source == read_source;
  assign tag_equal_command  = command_tag == read_source;
  assign tag_equal_newer    = newer_tag == read_source;

  assign match_newer    = write_enable & (promote ? slot_equal_update : slot_equal_command);
  assign match_older    = newer_present & (newer_slot == read_slot);
  assign hit_newer_next = write_enable & (promote ? (slot_equal_update & tag_equal_update)
                                                  : (slot_equal_command & command_state[63] & tag_equal_command));
  assign hit_older_next = match_older & newer_valid & tag_equal_newer;
  assign stored_valid   = slot_valid[read_slot];

  // ==========================================================================
  // Update stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_ring  <= 1'b0;
    end else begin
      update_valid <= read_valid;
      update_ring  <= read_ring;
    end
  end

  always_ff @(posedge clk) begin
    update_slot <= read_slot;
    hit_newer   <= hit_newer_next;
    hit_older   <= ~match_newer & hit_older_next;
  end

  // The word select is held twice. The forward copy drives the tag and state
  // muxes, which only ring reads use, and keeps their fan-out of 191 off the
  // promotion. The keep attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    take_newer  <= match_newer;
    take_older  <= ~match_newer & match_older;
    take_stored <= ~match_newer & ~match_older & stored_valid;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    forward_newer  <= match_newer;
    forward_older  <= ~match_newer & match_older;
    forward_stored <= ~match_newer & ~match_older & stored_valid;
  end

  assign update_new = new_pipe[NEW_DELAY-1];

  // Read data capture
  logic capture_clk;

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (read_valid | read_ring),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_tag   <= {tag_high_data, tag_low_data};
    captured_state <= state_data[62:0];
  end

  // Entry after forwarding
  logic [127:0] entry_tag;
  logic [62:0]  entry_state;
  logic         entry_valid;

  assign entry_tag   = ({128{forward_newer}} & newer_tag)
                     | ({128{forward_older}} & older_tag)
                     | ({128{forward_stored}} & captured_tag);
  assign entry_state = ({63{forward_newer}} & newer_state)
                     | ({63{forward_older}} & older_state)
                     | ({63{forward_stored}} & captured_state);
  assign entry_valid = (take_newer & newer_valid)
                     | (take_older & older_valid)
                     | take_stored;

  // Hit and replacement rule, found for each word source in parallel. A
  // blocked entry was already replaced in the epoch of the descriptor.
  logic stored_hit;
  logic newer_blocked;
  logic older_blocked;
  logic stored_blocked;
  logic hit;
  logic allowed;
  logic eligible;
  logic write_drop;
  logic unreported;

  assign stored_hit     = take_stored & (captured_tag == update_source);
  assign newer_blocked  = newer_valid & newer_state[48] & (newer_state[31:0] == epoch_count);
  assign older_blocked  = older_valid & older_state[48] & (older_state[31:0] == epoch_count);
  assign stored_blocked = captured_state[48] & (captured_state[31:0] == epoch_count);

  assign hit        = hit_newer | hit_older | stored_hit;
  assign allowed    = ~((take_newer & newer_blocked) | (take_older & older_blocked) | (take_stored & stored_blocked));
  assign eligible   = update_valid & promote_enable & update_new & over_threshold & ~hit;
  assign promote    = eligible & allowed;
  assign ring_write = write_pending & ~promote;

  // A promotion that stages no record writes the state's bit 49 set. The
  // term comes from flops (REPORT_EN and the report queue's counts) into the
  // data input of the state mux; the promote select gains no gate.
  assign unreported = ~report_enable | report_blocked;

  // Flush drops the write
  assign write_drop   = flush_clear | read_clear;
  assign write_enable = (promote | ring_write) & ~write_drop;
  assign write_slot   = promote ? update_slot : command_slot;
  assign write_tag    = promote ? update_source : command_tag;
  assign write_state  = promote ? {13'd0, unreported, entry_valid, minimum, epoch_count} : command_state[62:0];
  assign write_valid  = promote | command_state[63];

  // ==========================================================================
  // Results
  // ==========================================================================

  assign count_new_pair   = update_valid & update_new;
  assign count_promote    = promote;
  assign count_refused    = eligible & ~allowed;
  assign offer            = promote & report_enable;
  assign offer_word0      = {update_slot, 9'd0, entry_valid, minimum, epoch_count};

  assign watch_read_done  = update_ring;
  assign watch_read_tag   = entry_tag;
  assign watch_read_state = {entry_valid, entry_state};

  always_ff @(posedge clk) begin
    verdict_new     <= update_new;
    verdict_watched <= hit | promote;
    verdict_slot    <= update_slot;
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
    .enable      (update_valid | write_pending),
    .test_enable (scan_en),
    .gated_clk   (newer_clk)
  );

  always_ff @(posedge newer_clk) begin
    newer_slot  <= write_slot;
    newer_tag   <= write_tag;
    newer_state <= write_state;
    newer_valid <= write_valid;
  end

  clock_gate older_gate (
    .clk         (clk),
    .enable      (newer_present),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_tag   <= newer_tag;
    older_state <= newer_state;
    older_valid <= newer_valid;
  end

  // ==========================================================================
  // Valid flops
  // ==========================================================================

  // Updated one edge after the write, from the newer entry, as in the filter
  // bank. A ring write with bit 63 clear clears the flop.
  always_ff @(posedge clk) begin
    if (rst || flush_clear) begin
      slot_valid <= '0;
    end else if (newer_present) begin
      slot_valid[newer_slot] <= newer_valid;
    end
  end

endmodule

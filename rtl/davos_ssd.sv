// ============================================================================
// davos_ssd.sv  Superspreader and scan detector top level
// ============================================================================

module davos_ssd #(
  parameter int SKETCH_DEPTH = 4
) (
  input  logic         desc_valid,
  input  logic [127:0] desc_src,
  input  logic [127:0] desc_dst,
  input  logic [15:0]  desc_dport,
  input  logic [15:0]  desc_tag,
  output logic         desc_ready,
  output logic         verdict_valid,
  output logic [23:0]  verdict_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_last,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_last,
  output logic [63:0]  ring_out_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ts_clk,
  input  logic         ts_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan chains are stitched after synthesis, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int D = SKETCH_DEPTH;

  function automatic logic [63:0] rotate_left(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // In scan mode the pins drive the resets directly, for tester control
  logic core_rst_n_synced;
  logic ts_rst_n_synced;
  logic core_rst;
  logic ts_rst;

  sync_2ff core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_synced)
  );

  sync_2ff ts_reset_sync (
    .clk (ts_clk),
    .d   (ts_rst_n),
    .q   (ts_rst_n_synced)
  );

  assign core_rst = scan_mode ? ~core_rst_n : ~core_rst_n_synced;
  assign ts_rst   = scan_mode ? ~ts_rst_n : ~ts_rst_n_synced;

  assign scan_out = '0;

  // ==========================================================================
  // Signals between units
  // ==========================================================================

  logic                promote_enable;
  logic                report_enable;
  logic [15:0]         threshold;
  logic [31:0]         epoch_length;
  logic                new_epoch;
  logic [64*D-1:0]     seed_pair_shadow;
  logic [64*D-1:0]     seed_source_shadow;
  logic                seed_pending;
  logic                seed_load;

  logic                epoch_change;
  logic [31:0]         epoch_count;
  logic                epoch_advance;
  logic                stall_request;
  logic                count_descriptor;

  logic                key_valid;
  logic [127:0]        key_source;
  logic [127:0]        key_destination;
  logic [15:0]         key_port;
  logic                filter_valid;
  logic                filter_mark;
  logic                sketch_valid;
  logic                sketch_mark;
  logic                watch_valid;
  logic                watch_flush;
  logic [127:0]        read_source;
  logic [127:0]        update_source;
  logic                verdict_stage_valid;
  logic [15:0]         verdict_tag;

  logic [12:0]         pair_hash   [D];
  logic [8:0]          sketch_index [D];
  // Bit 9 of source hash 0 is used by no table
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:9]         watch_hash;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [D-1:0]        test_clear;
  logic                new_pair;
  logic [16*D-1:0]     row_counters;
  logic [15:0]         minimum;
  logic                over_threshold;

  logic                count_new_pair;
  logic                count_promote;
  logic                count_refused;
  logic                count_drop;
  logic                report_blocked;
  logic                offer;
  logic [63:0]         offer_word0;
  logic                verdict_new;
  logic                verdict_watched;
  logic [5:0]          verdict_slot;

  logic                head_valid;
  logic [63:0]         head_word0;
  logic [63:0]         head_word1;
  logic [63:0]         head_word2;
  logic                head_take;

  logic                watch_read_start;
  logic                watch_write_start;
  logic [5:0]          watch_slot;
  logic [127:0]        watch_tag;
  logic [63:0]         watch_state;
  logic                watch_busy;
  logic                watch_read_done;
  logic [127:0]        watch_read_tag;
  logic [63:0]         watch_read_state;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  ingress #(
    .SKETCH_DEPTH (D)
  ) ingress_stage (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_src         (desc_src),
    .desc_dst         (desc_dst),
    .desc_dport       (desc_dport),
    .desc_tag         (desc_tag),
    .desc_ready       (desc_ready),
    .epoch_change     (epoch_change),
    .seed_pending     (seed_pending),
    .stall_request    (stall_request),
    .count_descriptor (count_descriptor),
    .seed_load        (seed_load),
    .key_valid        (key_valid),
    .key_source       (key_source),
    .key_destination  (key_destination),
    .key_port         (key_port),
    .filter_valid     (filter_valid),
    .filter_mark      (filter_mark),
    .sketch_valid     (sketch_valid),
    .sketch_mark      (sketch_mark),
    .watch_valid      (watch_valid),
    .watch_flush      (watch_flush),
    .epoch_advance    (epoch_advance),
    .read_source      (read_source),
    .update_source    (update_source),
    .verdict_valid    (verdict_stage_valid),
    .verdict_tag      (verdict_tag)
  );

  // ==========================================================================
  // Hash units, filter banks and sketch rows
  // ==========================================================================

  for (genvar u = 0; u < D; u++) begin : g_unit
    hash_unit #(
      .KEY_BITS   (272),
      .HASH_BITS  (13),
      .SALT       (32'h85EB_CA6B * (u + 1)),
      .SEED_RESET (rotate_left(64'h9E37_79B9_7F4A_7C15, 8 * u))
    ) pair_hash_unit (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .seed_load   (seed_load),
      .seed_shadow (seed_pair_shadow[64*u +: 64]),
      .key_valid   (key_valid),
      .key         ({key_source, key_destination, key_port}),
      .hash        (pair_hash[u])
    );

    // Source unit 0 also gives the watch slot in bits 15:10. The others give
    // only the sketch index in bits 8:0.
    localparam int SOURCE_BITS = (u == 0) ? 16 : 9;

    logic [SOURCE_BITS-1:0] source_hash;

    hash_unit #(
      .KEY_BITS   (128),
      .HASH_BITS  (SOURCE_BITS),
      .SALT       (32'h85EB_CA6B * (u + 9)),
      .SEED_RESET (rotate_left(64'hC2B2_AE3D_27D4_EB4F, 8 * u))
    ) source_hash_unit (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .seed_load   (seed_load),
      .seed_shadow (seed_source_shadow[64*u +: 64]),
      .key_valid   (key_valid),
      .key         (key_source),
      .hash        (source_hash)
    );

    assign sketch_index[u] = source_hash[8:0];

    if (u == 0) begin : g_slot
      assign watch_hash = source_hash[SOURCE_BITS-1:9];
    end

    filter_bank filter (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .lookup_valid (filter_valid),
      .lookup_mark  (filter_mark),
      .lookup_index (pair_hash[u]),
      .test_clear   (test_clear[u])
    );

    sketch_row sketch (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .hash_index    (sketch_index[u]),
      .request_valid (sketch_valid),
      .request_mark  (sketch_mark),
      .new_pair      (new_pair),
      .counter       (row_counters[16*u +: 16])
    );
  end

  // New-pair merge
  assign new_pair = |test_clear;

  // ==========================================================================
  // Minimum, watch table and reports
  // ==========================================================================

  promote #(
    .SKETCH_DEPTH (D)
  ) minimum_stage (
    .clk            (core_clk),
    .row_counters   (row_counters),
    .threshold      (threshold),
    .minimum        (minimum),
    .over_threshold (over_threshold)
  );

  watch_table #(
    .SKETCH_DEPTH (D)
  ) watch (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .hash_slot         (watch_hash[15:10]),
    .new_pair          (new_pair),
    .request_valid     (watch_valid),
    .request_flush     (watch_flush),
    .read_source       (read_source),
    .update_source     (update_source),
    .minimum           (minimum),
    .over_threshold    (over_threshold),
    .promote_enable    (promote_enable),
    .report_enable     (report_enable),
    .report_blocked    (report_blocked),
    .epoch_count       (epoch_count),
    .count_new_pair    (count_new_pair),
    .count_promote     (count_promote),
    .count_refused     (count_refused),
    .offer             (offer),
    .offer_word0       (offer_word0),
    .verdict_new       (verdict_new),
    .verdict_watched   (verdict_watched),
    .verdict_slot      (verdict_slot),
    .watch_read_start  (watch_read_start),
    .watch_write_start (watch_write_start),
    .watch_slot        (watch_slot),
    .watch_tag         (watch_tag),
    .watch_state       (watch_state),
    .watch_busy        (watch_busy),
    .watch_read_done   (watch_read_done),
    .watch_read_tag    (watch_read_tag),
    .watch_read_state  (watch_read_state),
    .stall_request     (stall_request)
  );

  report_fifo reports (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .offer        (offer),
    .offer_word0  (offer_word0),
    .offer_source (update_source),
    .drop         (count_drop),
    .blocked      (report_blocked),
    .head_valid   (head_valid),
    .head_word0   (head_word0),
    .head_word1   (head_word1),
    .head_word2   (head_word2),
    .head_take    (head_take)
  );

  // ==========================================================================
  // Epoch timer and ring node
  // ==========================================================================

  epoch_timer epoch (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ts_clk        (ts_clk),
    .ts_rst        (ts_rst),
    .epoch_length  (epoch_length),
    .new_epoch     (new_epoch),
    .epoch_advance (epoch_advance),
    .epoch_change  (epoch_change),
    .epoch_count   (epoch_count)
  );

  ring_node #(
    .SKETCH_DEPTH (D)
  ) ring (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_last       (ring_in_last),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_last      (ring_out_last),
    .ring_out_data      (ring_out_data),
    .promote_enable     (promote_enable),
    .report_enable      (report_enable),
    .threshold          (threshold),
    .epoch_length       (epoch_length),
    .new_epoch          (new_epoch),
    .seed_pair_shadow   (seed_pair_shadow),
    .seed_source_shadow (seed_source_shadow),
    .seed_pending       (seed_pending),
    .seed_load          (seed_load),
    .epoch_count        (epoch_count),
    .count_descriptor   (count_descriptor),
    .count_new_pair     (count_new_pair),
    .count_promote      (count_promote),
    .count_refused      (count_refused),
    .count_drop         (count_drop),
    .head_valid         (head_valid),
    .head_word0         (head_word0),
    .head_word1         (head_word1),
    .head_word2         (head_word2),
    .head_take          (head_take),
    .watch_read_start   (watch_read_start),
    .watch_write_start  (watch_write_start),
    .watch_slot         (watch_slot),
    .watch_tag          (watch_tag),
    .watch_state        (watch_state),
    .watch_busy         (watch_busy),
    .watch_read_done    (watch_read_done),
    .watch_read_tag     (watch_read_tag),
    .watch_read_state   (watch_read_state)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // The word is forced to zero while the valid is low, the reset included
  logic verdict_next;

  assign verdict_next = verdict_stage_valid & ~core_rst;

  always_ff @(posedge core_clk) begin
    verdict_valid <= verdict_next;
    if (verdict_next) begin
      verdict_data <= {verdict_new, verdict_watched, verdict_slot, verdict_tag};
    end else begin
      verdict_data <= '0;
    end
  end

endmodule

// ============================================================================
// ingress.sv  Descriptor registers, epoch marks and source carry
// ============================================================================

module ingress #(
  parameter int SKETCH_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic [127:0] desc_src,
  input  logic [127:0] desc_dst,
  input  logic [15:0]  desc_dport,
  input  logic [15:0]  desc_tag,
  output logic         desc_ready,

  input  logic         epoch_change,
  input  logic         seed_pending,
  input  logic         stall_request,
  output logic         count_descriptor,
  output logic         seed_load,

  output logic         key_valid,
  output logic [127:0] key_source,
  output logic [127:0] key_destination,
  output logic [15:0]  key_port,

  output logic         filter_valid,
  output logic         filter_mark,
  output logic         sketch_valid,
  output logic         sketch_mark,
  output logic         watch_valid,
  output logic         watch_flush,
  output logic         epoch_advance,
  output logic [127:0] read_source,
  output logic [127:0] update_source,
  output logic         verdict_valid,
  output logic [15:0]  verdict_tag
);

  // Stage k holds the descriptor in cycle a+k. A fifth sketch row adds one
  // stage from the minimum on. The sketch rows and the watch table take their
  // valid one stage early and keep a local copy.
  localparam int EXTRA        = (SKETCH_DEPTH > 4) ? 1 : 0;
  localparam int WATCH_STAGE  = 5 + EXTRA;
  localparam int MARK_STAGE   = 6 + EXTRA;
  localparam int SOURCE_STAGE = 7 + EXTRA;
  localparam int LAST_STAGE   = 8 + EXTRA;

  logic ready_register;
  logic accept;
  logic epoch_pending;

  logic [LAST_STAGE:0]    stage_valid;
  logic [MARK_STAGE:0]    stage_mark;
  logic [WATCH_STAGE-1:0] stage_flush;

  // ==========================================================================
  // Handshake and epoch marks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_register <= 1'b1;
    end else begin
      ready_register <= ~stall_request;
    end
  end

  assign desc_ready       = ready_register & ~rst;
  assign accept           = desc_valid & desc_ready;
  assign count_descriptor = accept;

  // A change at the accepting edge sets the flag again: set wins
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_pending <= 1'b0;
    end else if (epoch_change) begin
      epoch_pending <= 1'b1;
    end else if (accept) begin
      epoch_pending <= 1'b0;
    end
  end

  assign seed_load = accept & epoch_pending & seed_pending;

  // ==========================================================================
  // Stage valids, marks and flush flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_mark  <= '0;
      stage_flush <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:0], accept};
      stage_mark  <= {stage_mark[MARK_STAGE-1:0], accept & epoch_pending};
      stage_flush <= {stage_flush[WATCH_STAGE-2:0], seed_load};
    end
  end

  assign key_valid     = stage_valid[0];
  assign filter_valid  = stage_valid[1];
  assign filter_mark   = stage_mark[1];
  assign sketch_valid  = stage_valid[2];
  assign sketch_mark   = stage_mark[2];
  assign watch_valid   = stage_valid[WATCH_STAGE-1];
  assign watch_flush   = stage_flush[WATCH_STAGE-1];
  assign epoch_advance = stage_mark[MARK_STAGE];
  assign verdict_valid = stage_valid[LAST_STAGE];

  // ==========================================================================
  // Descriptor registers
  // ==========================================================================

  logic         descriptor_clk;
  logic [15:0]  key_tag;

  clock_gate descriptor_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    key_source      <= desc_src;
    key_destination <= desc_dst;
    key_port        <= desc_dport;
    key_tag         <= desc_tag;
  end

  // ==========================================================================
  // Source and tag carry
  // ==========================================================================

  // The tag goes one stage further than the source
  for (genvar k = 1; k <= SOURCE_STAGE; k++) begin : g_carry
    logic         carry_clk;
    logic [143:0] carry_in;
    logic [143:0] carry;

    if (k == 1) begin : g_first
      assign carry_in = {key_source, key_tag};
    end else begin : g_next
      assign carry_in = g_carry[k-1].carry;
    end

    clock_gate carry_gate (
      .clk         (clk),
      .enable      (stage_valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      carry <= carry_in;
    end
  end

  logic tag_clk;

  clock_gate tag_gate (
    .clk         (clk),
    .enable      (stage_valid[SOURCE_STAGE]),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    verdict_tag <= g_carry[SOURCE_STAGE].carry[15:0];
  end

  assign read_source   = g_carry[SOURCE_STAGE-1].carry[143:16];
  assign update_source = g_carry[SOURCE_STAGE].carry[143:16];

endmodule

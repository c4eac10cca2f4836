// ============================================================================
// ring_node.sv  Configuration ring node and register file
// ============================================================================

module ring_node #(
  parameter int SKETCH_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        ring_in_valid,
  input  logic                        ring_in_last,
  input  logic [63:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic                        ring_out_last,
  output logic [63:0]                 ring_out_data,

  output logic                        promote_enable,
  output logic                        report_enable,
  output logic [15:0]                 threshold,
  output logic [31:0]                 epoch_length,
  output logic                        new_epoch,
  output logic [64*SKETCH_DEPTH-1:0]  seed_pair_shadow,
  output logic [64*SKETCH_DEPTH-1:0]  seed_source_shadow,
  output logic                        seed_pending,
  input  logic                        seed_load,

  input  logic [31:0]                 epoch_count,
  input  logic                        count_descriptor,
  input  logic                        count_new_pair,
  input  logic                        count_promote,
  input  logic                        count_refused,
  input  logic                        count_drop,

  input  logic                        head_valid,
  input  logic [63:0]                 head_word0,
  input  logic [63:0]                 head_word1,
  input  logic [63:0]                 head_word2,
  output logic                        head_take,

  output logic                        watch_read_start,
  output logic                        watch_write_start,
  output logic [5:0]                  watch_slot,
  output logic [127:0]                watch_tag,
  output logic [63:0]                 watch_state,
  input  logic                        watch_busy,
  input  logic                        watch_read_done,
  input  logic [127:0]                watch_read_tag,
  input  logic [63:0]                 watch_read_state
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [3:0]  TYPE_READ              = 4'd1;
  localparam logic [3:0]  TYPE_WRITE             = 4'd2;
  localparam logic [3:0]  TYPE_REPORT            = 4'd3;

  // Register selects, one per address of the map
  localparam int          SELECT_ID              = 0;
  localparam int          SELECT_CONTROL         = 1;
  localparam int          SELECT_THRESHOLD       = 2;
  localparam int          SELECT_EPOCH_LENGTH    = 3;
  localparam int          SELECT_EPOCH           = 4;
  localparam int          SELECT_STATUS          = 5;
  localparam int          SELECT_COUNTER         = 6;
  localparam int          SELECT_WATCH_ADDR      = 11;
  localparam int          SELECT_WATCH_CMD       = 12;
  localparam int          SELECT_WATCH_TAG_HI    = 13;
  localparam int          SELECT_WATCH_TAG_LO    = 14;
  localparam int          SELECT_WATCH_STATE     = 15;
  localparam int          SELECT_SEED_PAIR       = 16;
  localparam int          SELECT_SEED_SOURCE     = 16 + SKETCH_DEPTH;
  localparam int          REGISTERS              = 16 + 2 * SKETCH_DEPTH;

  localparam logic [15:0] ADDRESS_SEED_PAIR      = 16'h0010;
  localparam logic [15:0] ADDRESS_SEED_SOURCE    = 16'h0018;

  localparam logic [63:0] ID_VALUE               = 64'h0000_0000_55D0_0100 + 64'(SKETCH_DEPTH);
  localparam logic [15:0] THRESHOLD_RESET        = 16'd64;
  localparam logic [31:0] EPOCH_LENGTH_RESET     = 32'd15_625_000;
  localparam logic [63:0] SEED_PAIR_RESET        = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [63:0] SEED_SOURCE_RESET      = 64'hC2B2_AE3D_27D4_EB4F;

  localparam int          EVENT_COUNTERS         = 5;

  function automatic logic [63:0] rotate_bytes(input logic [63:0] value, input int bytes);
    return (value << (8 * bytes)) | (value >> (64 - 8 * bytes));
  endfunction

  function automatic logic [15:0] register_address(input int index);
    if (index >= SELECT_SEED_SOURCE)
      return ADDRESS_SEED_SOURCE + 16'(index - SELECT_SEED_SOURCE);
    if (index >= SELECT_SEED_PAIR)
      return ADDRESS_SEED_PAIR + 16'(index - SELECT_SEED_PAIR);
    case (index)
      SELECT_ID:           return 16'h0000;
      SELECT_CONTROL:      return 16'h0001;
      SELECT_THRESHOLD:    return 16'h0002;
      SELECT_EPOCH_LENGTH: return 16'h0003;
      SELECT_EPOCH:        return 16'h0004;
      SELECT_STATUS:       return 16'h0005;
      SELECT_WATCH_ADDR:   return 16'h0030;
      SELECT_WATCH_CMD:    return 16'h0031;
      SELECT_WATCH_TAG_HI: return 16'h0032;
      SELECT_WATCH_TAG_LO: return 16'h0033;
      SELECT_WATCH_STATE:  return 16'h0034;
      default:             return 16'h0020 + 16'(index - SELECT_COUNTER);
    endcase
  endfunction

  // ==========================================================================
  // Framing and stage 1
  // ==========================================================================

  // After reset nothing is forwarded until an idle cycle or a last flit is
  // sampled. The first flit taken is then a header.
  logic                             input_boundary;
  logic                             framed;
  logic                             boundary;

  logic                             stage_valid;
  logic                             stage_last;
  logic [3:0]                       stage_position;
  logic                             second_flit;
  logic                             third_flit;
  logic                             fourth_flit;
  logic [63:0]                      stage_data;
  logic                             stage_clk;

  assign input_boundary = !ring_in_valid || ring_in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      framed      <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      framed      <= framed || input_boundary;
      stage_valid <= ring_in_valid && framed;
    end
  end

  // Flit position, one-hot: header, second, third, fourth
  always_ff @(posedge clk) begin
    boundary       <= input_boundary;
    stage_last     <= ring_in_last;
    stage_position <= boundary ? 4'b0001 : {stage_position[2:0], 1'b0};
  end

  assign second_flit = stage_position[1];
  assign third_flit  = stage_position[2];
  assign fourth_flit = stage_position[3];

  clock_gate stage_gate (
    .clk         (clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // The address of every flit is decoded on the way in. The read mux behind
  // stage 1 then starts from registered selects, which keeps it short.
  logic [REGISTERS-1:0]             input_select;
  logic [REGISTERS-1:0]             stage_select;

  for (genvar i = 0; i < REGISTERS; i++) begin : g_decode
    assign input_select[i] = ring_in_data[15:0] == register_address(i);
  end

  always_ff @(posedge stage_clk) begin
    stage_data   <= ring_in_data;
    stage_select <= input_select;
  end

  // ==========================================================================
  // Header decode
  // ==========================================================================

  logic [3:0]                       header_type;
  logic [3:0]                       header_hop;
  logic                             header_done;

  logic                             stage_header_slot;
  logic                             stage_header;
  logic                             access_header;
  logic                             addressed;
  logic                             blank_report;
  logic                             fill;
  logic                             serve_read;
  logic                             serve_write;
  logic                             decrement;
  logic                             retry;
  logic [63:0]                      header_out;

  assign header_type       = stage_data[63:60];
  assign header_hop        = stage_data[59:56];
  assign header_done       = stage_data[55];

  assign stage_header_slot = stage_position[0];
  assign stage_header      = stage_valid && stage_header_slot;
  assign access_header     = (header_type == TYPE_READ || header_type == TYPE_WRITE) && !header_done;
  assign addressed         = access_header && header_hop == 4'd0;
  assign blank_report      = header_type == TYPE_REPORT && !header_done;
  assign fill              = blank_report && head_valid && !stage_last;
  assign serve_read        = addressed && header_type == TYPE_READ && !stage_last;
  assign serve_write       = addressed && header_type == TYPE_WRITE && !stage_last;
  assign decrement         = (access_header && header_hop != 4'd0) || (blank_report && !fill);

  // Retry, from WATCH_BUSY as the header finds it
  logic                             select_watch_data;

  assign select_watch_data = stage_select[SELECT_WATCH_TAG_HI] ||
                             stage_select[SELECT_WATCH_TAG_LO] ||
                             stage_select[SELECT_WATCH_STATE];
  assign retry             = addressed && !stage_last && watch_busy &&
                             ((header_type == TYPE_WRITE && stage_select[SELECT_WATCH_CMD]) ||
                              (header_type == TYPE_READ && select_watch_data));

  // Header rewrite
  always_comb begin
    header_out = stage_data;
    if (addressed || fill)
      header_out[55] = 1'b1;
    if (retry)
      header_out[54] = 1'b1;
    if (decrement)
      header_out[59:56] = header_hop - 4'd1;
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  // Loaded with every header and used by the flits behind it. A write select
  // is left clear for a refused WATCH_CMD write.
  logic                             packet_read;
  logic                             packet_fill;
  logic                             write_control;
  logic                             write_threshold;
  logic                             write_epoch_length;
  logic [SKETCH_DEPTH-1:0]          write_seed_pair;
  logic [SKETCH_DEPTH-1:0]          write_seed_source;
  logic                             write_watch_addr;
  logic                             write_watch_cmd;
  logic                             write_watch_tag_hi;
  logic                             write_watch_tag_lo;
  logic                             write_watch_state;

  always_ff @(posedge clk) begin
    if (stage_header) begin
      packet_read        <= serve_read;
      packet_fill        <= fill;
      write_control      <= serve_write && stage_select[SELECT_CONTROL];
      write_threshold    <= serve_write && stage_select[SELECT_THRESHOLD];
      write_epoch_length <= serve_write && stage_select[SELECT_EPOCH_LENGTH];
      write_seed_pair    <= serve_write ? stage_select[SELECT_SEED_PAIR +: SKETCH_DEPTH] : '0;
      write_seed_source  <= serve_write ? stage_select[SELECT_SEED_SOURCE +: SKETCH_DEPTH] : '0;
      write_watch_addr   <= serve_write && stage_select[SELECT_WATCH_ADDR];
      write_watch_cmd    <= serve_write && stage_select[SELECT_WATCH_CMD] && !watch_busy;
      write_watch_tag_hi <= serve_write && stage_select[SELECT_WATCH_TAG_HI];
      write_watch_tag_lo <= serve_write && stage_select[SELECT_WATCH_TAG_LO];
      write_watch_state  <= serve_write && stage_select[SELECT_WATCH_STATE];
    end
  end

  // Write applies only to a second flit that ends the packet
  logic                             write_strobe;
  logic                             seed_written;

  assign write_strobe = stage_valid && second_flit && stage_last;
  assign seed_written = write_strobe && (|write_seed_pair || |write_seed_source);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [15:0]                      threshold_value;
  logic [31:0]                      epoch_length_value;
  logic [63:0]                      register_value [REGISTERS];
  logic [EVENT_COUNTERS-1:0]        event_pulse;
  logic [5:0]                       watch_addr_value;
  logic [63:0]                      watch_tag_hi_value;
  logic [63:0]                      watch_tag_lo_value;
  logic [63:0]                      watch_state_value;

  logic                             threshold_clk;
  logic                             epoch_length_clk;
  logic                             watch_tag_hi_clk;
  logic                             watch_tag_lo_clk;
  logic                             watch_state_clk;

  // Control and small registers
  always_ff @(posedge clk) begin
    if (rst) begin
      promote_enable   <= 1'b1;
      report_enable    <= 1'b1;
      watch_addr_value <= 6'd0;
      seed_pending     <= 1'b0;
    end else begin
      if (write_strobe && write_control) begin
        promote_enable <= stage_data[0];
        report_enable  <= stage_data[1];
      end
      if (write_strobe && write_watch_addr)
        watch_addr_value <= stage_data[5:0];
      if (seed_written)
        seed_pending <= 1'b1;
      else if (seed_load)
        seed_pending <= 1'b0;
    end
  end

  // THRESHOLD
  clock_gate threshold_gate (
    .clk         (clk),
    .enable      (rst || (write_strobe && write_threshold)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (rst)
      threshold_value <= THRESHOLD_RESET;
    else
      threshold_value <= stage_data[15:0];
  end

  // EPOCH_LENGTH
  clock_gate epoch_length_gate (
    .clk         (clk),
    .enable      (rst || (write_strobe && write_epoch_length)),
    .test_enable (scan_en),
    .gated_clk   (epoch_length_clk)
  );

  always_ff @(posedge epoch_length_clk) begin
    if (rst)
      epoch_length_value <= EPOCH_LENGTH_RESET;
    else
      epoch_length_value <= stage_data[31:0];
  end

  // Shadow seeds
  for (genvar u = 0; u < SKETCH_DEPTH; u++) begin : g_seed
    logic        pair_clk;
    logic        source_clk;
    logic [63:0] pair_value;
    logic [63:0] source_value;

    clock_gate pair_gate (
      .clk         (clk),
      .enable      (rst || (write_strobe && write_seed_pair[u])),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    clock_gate source_gate (
      .clk         (clk),
      .enable      (rst || (write_strobe && write_seed_source[u])),
      .test_enable (scan_en),
      .gated_clk   (source_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (rst)
        pair_value <= rotate_bytes(SEED_PAIR_RESET, u);
      else
        pair_value <= stage_data;
    end

    always_ff @(posedge source_clk) begin
      if (rst)
        source_value <= rotate_bytes(SEED_SOURCE_RESET, u);
      else
        source_value <= stage_data;
    end

    assign seed_pair_shadow[64*u +: 64]           = pair_value;
    assign seed_source_shadow[64*u +: 64]         = source_value;
    assign register_value[SELECT_SEED_PAIR + u]   = pair_value;
    assign register_value[SELECT_SEED_SOURCE + u] = source_value;
  end

  // Event counters, in address order
  assign event_pulse = {count_drop, count_refused, count_promote, count_new_pair, count_descriptor};

  for (genvar k = 0; k < EVENT_COUNTERS; k++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate counter_gate (
      .clk         (clk),
      .enable      (rst || event_pulse[k]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst)
        count <= 32'd0;
      else
        count <= count + 32'd1;
    end

    assign register_value[SELECT_COUNTER + k] = {32'd0, count};
  end

  // Watch data registers. A table read that loads them wins over a ring
  // write at the same edge.
  clock_gate watch_tag_hi_gate (
    .clk         (clk),
    .enable      (rst || watch_read_done || (write_strobe && write_watch_tag_hi)),
    .test_enable (scan_en),
    .gated_clk   (watch_tag_hi_clk)
  );

  clock_gate watch_tag_lo_gate (
    .clk         (clk),
    .enable      (rst || watch_read_done || (write_strobe && write_watch_tag_lo)),
    .test_enable (scan_en),
    .gated_clk   (watch_tag_lo_clk)
  );

  clock_gate watch_state_gate (
    .clk         (clk),
    .enable      (rst || watch_read_done || (write_strobe && write_watch_state)),
    .test_enable (scan_en),
    .gated_clk   (watch_state_clk)
  );

  always_ff @(posedge watch_tag_hi_clk) begin
    if (rst)
      watch_tag_hi_value <= 64'd0;
    else if (watch_read_done)
      watch_tag_hi_value <= watch_read_tag[127:64];
    else
      watch_tag_hi_value <= stage_data;
  end

  always_ff @(posedge watch_tag_lo_clk) begin
    if (rst)
      watch_tag_lo_value <= 64'd0;
    else if (watch_read_done)
      watch_tag_lo_value <= watch_read_tag[63:0];
    else
      watch_tag_lo_value <= stage_data;
  end

  always_ff @(posedge watch_state_clk) begin
    if (rst)
      watch_state_value <= 64'd0;
    else if (watch_read_done)
      watch_state_value <= watch_read_state;
    else
      watch_state_value <= stage_data;
  end

  // Register outputs
  assign threshold    = threshold_value;
  assign epoch_length = epoch_length_value;
  assign watch_slot   = watch_addr_value;
  assign watch_tag    = {watch_tag_hi_value, watch_tag_lo_value};
  assign watch_state  = watch_state_value;

  // Write pulses
  logic                             command_read;
  logic                             command_write;

  assign command_read      = stage_data == 64'd1;
  assign command_write     = stage_data == 64'd2;
  assign new_epoch         = write_strobe && write_control && stage_data[2];
  assign watch_read_start  = write_strobe && write_watch_cmd && command_read;
  assign watch_write_start = write_strobe && write_watch_cmd && command_write;

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [63:0]                      read_value;
  logic [63:0]                      read_data;
  logic                             read_clk;

  assign register_value[SELECT_ID]           = ID_VALUE;
  assign register_value[SELECT_CONTROL]      = {62'd0, report_enable, promote_enable};
  assign register_value[SELECT_THRESHOLD]    = {48'd0, threshold_value};
  assign register_value[SELECT_EPOCH_LENGTH] = {32'd0, epoch_length_value};
  assign register_value[SELECT_EPOCH]        = {32'd0, epoch_count};
  assign register_value[SELECT_STATUS]       = {61'd0, head_valid, watch_busy, seed_pending};
  assign register_value[SELECT_WATCH_ADDR]   = {58'd0, watch_addr_value};
  assign register_value[SELECT_WATCH_CMD]    = {63'd0, watch_busy};
  assign register_value[SELECT_WATCH_TAG_HI] = watch_tag_hi_value;
  assign register_value[SELECT_WATCH_TAG_LO] = watch_tag_lo_value;
  assign register_value[SELECT_WATCH_STATE]  = watch_state_value;

  // An address outside the map has no select and reads zero
  always_comb begin
    read_value = 64'd0;
    for (int i = 0; i < REGISTERS; i++) begin
      read_value = read_value | ({64{stage_select[i]}} & register_value[i]);
    end
  end

  // Read data register, loaded at the edge after the header is decoded
  clock_gate read_gate (
    .clk         (clk),
    .enable      (stage_header && serve_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // ==========================================================================
  // Stage 2 and outputs
  // ==========================================================================

  logic [63:0]                      forward_data;
  logic                             output_valid;
  logic                             output_last;
  logic [63:0]                      output_data;
  logic                             output_clk;

  always_comb begin
    if (stage_header_slot)
      forward_data = header_out;
    else if (second_flit && packet_read)
      forward_data = read_data;
    else if (second_flit && packet_fill)
      forward_data = head_word0;
    else if (third_flit && packet_fill)
      forward_data = head_word1;
    else if (fourth_flit && packet_fill)
      forward_data = head_word2;
    else
      forward_data = stage_data;
  end

  assign head_take = stage_valid && fourth_flit && packet_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      output_last  <= 1'b0;
    end else begin
      output_valid <= stage_valid;
      output_last  <= stage_valid && stage_last;
    end
  end

  clock_gate output_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= forward_data;
  end

  // Held data masked while idle
  assign ring_out_valid = output_valid;
  assign ring_out_last  = output_last;
  assign ring_out_data  = output_data & {64{output_valid}};

endmodule

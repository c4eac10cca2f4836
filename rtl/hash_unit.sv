// ============================================================================
// hash_unit.sv  Seeded S-box and GF(2) fold hash
// ============================================================================

module hash_unit #(
  parameter int          KEY_BITS   = 272,
  parameter int          HASH_BITS  = 13,
  parameter logic [31:0] SALT       = 32'h85EB_CA6B,
  parameter logic [63:0] SEED_RESET = 64'h9E37_79B9_7F4A_7C15
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 seed_load,
  input  logic [63:0]          seed_shadow,
  input  logic                 key_valid,
  input  logic [KEY_BITS-1:0]  key,
  output logic [HASH_BITS-1:0] hash
);

  localparam int GROUPS      = (KEY_BITS + 31) / 32;
  localparam int PADDED_BITS = 32 * GROUPS;

  // ==========================================================================
  // Fold matrix
  // ==========================================================================

  function automatic logic [31:0] column(input int unsigned index);
    logic [31:0] z;
    z = index * 32'h9E37_79B1 + SALT;
    z = z ^ (z >> 15);
    z = z * 32'h2C1B_3C6D;
    z = z ^ (z >> 12);
    return z;
  endfunction

  // Row o, at bits PADDED_BITS*o upward, holds the key bits that fold into
  // hash bit o. Bits above the key stay zero, so the padded end of the last
  // group drops out. The matrix is one flat vector for simulator support.
  function automatic logic [HASH_BITS*PADDED_BITS-1:0] fold_matrix();
    logic [HASH_BITS*PADDED_BITS-1:0] matrix;
    logic [31:0]                      bits;
    matrix = '0;
    for (int unsigned i = 0; i < KEY_BITS; i++) begin
      bits = column(i);
      for (int o = 0; o < HASH_BITS; o++) begin
        matrix[PADDED_BITS*o + i] = bits[o];
      end
    end
    return matrix;
  endfunction

  localparam logic [HASH_BITS*PADDED_BITS-1:0] FOLD = fold_matrix();

  function automatic logic [3:0] substitute(input logic [3:0] nibble);
    case (nibble)
      4'h0:    return 4'hC;
      4'h1:    return 4'h5;
      4'h2:    return 4'h6;
      4'h3:    return 4'hB;
      4'h4:    return 4'h9;
      4'h5:    return 4'h0;
      4'h6:    return 4'hA;
      4'h7:    return 4'hD;
      4'h8:    return 4'h3;
      4'h9:    return 4'hE;
      4'hA:    return 4'hF;
      4'hB:    return 4'h8;
      4'hC:    return 4'h4;
      4'hD:    return 4'h7;
      4'hE:    return 4'h1;
      default: return 4'h2;
    endcase
  endfunction

  // ==========================================================================
  // Active seed
  // ==========================================================================

  logic        seed_clk;
  logic [63:0] active_seed;

  clock_gate seed_gate (
    .clk         (clk),
    .enable      (seed_load | rst),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  // The seed is configuration and takes its reset value with the shadow
  always_ff @(posedge seed_clk) begin
    if (rst) begin
      active_seed <= SEED_RESET;
    end else begin
      active_seed <= seed_shadow;
    end
  end

  // ==========================================================================
  // Stage A: seed mix, S-box layer, fold of each 32-bit group
  // ==========================================================================

  logic [PADDED_BITS-1:0]           padded_key;
  logic [PADDED_BITS-1:0]           seed_repeated;
  logic [PADDED_BITS-1:0]           mixed;
  logic [PADDED_BITS-1:0]           substituted;
  logic [GROUPS-1:0][HASH_BITS-1:0] partial_next;
  logic [GROUPS-1:0][HASH_BITS-1:0] partial;

  assign padded_key    = PADDED_BITS'(key);
  assign mixed         = padded_key ^ seed_repeated;

  for (genvar i = 0; i < PADDED_BITS; i++) begin : g_seed
    assign seed_repeated[i] = active_seed[i % 64];
  end

  for (genvar j = 0; j < PADDED_BITS / 4; j++) begin : g_nibble
    assign substituted[4*j +: 4] = substitute(mixed[4*j +: 4]);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar o = 0; o < HASH_BITS; o++) begin : g_bit
      assign partial_next[g][o] = ^(substituted[32*g +: 32] & FOLD[PADDED_BITS*o + 32*g +: 32]);
    end
  end

  logic stage_clk;

  clock_gate stage_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    partial <= partial_next;
  end

  // ==========================================================================
  // Stage B: sum of the group partials
  // ==========================================================================

  always_comb begin
    hash = '0;
    for (int g = 0; g < GROUPS; g++) begin
      hash = hash ^ partial[g];
    end
  end

endmodule

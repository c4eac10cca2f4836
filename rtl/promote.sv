// ============================================================================
// promote.sv  Minimum of the sketch rows and threshold test
// ============================================================================

module promote #(
  parameter int SKETCH_DEPTH = 4
) (
  input  logic                         clk,
  input  logic [16*SKETCH_DEPTH-1:0]   row_counters,
  input  logic [15:0]                  threshold,
  output logic [15:0]                  minimum,
  output logic                         over_threshold
);

  function automatic logic [15:0] smaller(input logic [15:0] left, input logic [15:0] right);
    return (right < left) ? right : left;
  endfunction

  logic [15:0] count [SKETCH_DEPTH];

  for (genvar row = 0; row < SKETCH_DEPTH; row++) begin : g_row
    assign count[row] = row_counters[16*row +: 16];
  end

  // ==========================================================================
  // Compare tree
  // ==========================================================================

  // A fifth row adds a registered stage behind the two compare levels
  logic [15:0] lower_pair;
  logic [15:0] upper_pair;

  assign lower_pair = smaller(count[0], count[1]);

  if (SKETCH_DEPTH == 3) begin : g_depth3
    assign upper_pair = count[2];
  end else begin : g_depth4up
    assign upper_pair = smaller(count[2], count[3]);
  end

  if (SKETCH_DEPTH > 4) begin : g_depth5
    logic [15:0] first_minimum;
    logic [15:0] last_count;

    always_ff @(posedge clk) begin
      first_minimum <= smaller(lower_pair, upper_pair);
      last_count    <= count[4];
      minimum       <= smaller(first_minimum, last_count);
    end
  end else begin : g_depth4
    always_ff @(posedge clk) begin
      minimum <= smaller(lower_pair, upper_pair);
    end
  end

  // ==========================================================================
  // Threshold
  // ==========================================================================

  assign over_threshold = minimum >= threshold;

endmodule

// ============================================================================
// sync_2ff.sv  Broken synchronizer for the four-state reset check
// ============================================================================

// The second stage reloads itself instead of the first stage, so it never
// leaves its unknown start. Every reset behind it stays unknown, which a
// two-state simulation hides.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= d;
    second_stage <= second_stage;
  end

  assign q = second_stage;

endmodule

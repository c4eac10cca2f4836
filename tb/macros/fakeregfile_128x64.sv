// ============================================================================
// fakeregfile_128x64.sv  Simulation model of the 128x64 1R1W register file
// ============================================================================

module fakeregfile_128x64 (
  output logic [63:0]  rdata_out,
  input  logic [6:0]   raddr_in,
  input  logic         ren_in,
  input  logic         rclk,
  input  logic [63:0]  wdata_in,
  input  logic [6:0]   waddr_in,
  input  logic         wen_in,
  input  logic [63:0]  wmask_in,
  input  logic         wclk
);

  localparam logic [63:0] SCRAMBLE = 64'h5A5A_5A5A_A5A5_A5A5;

  logic [63:0] memory [128];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read at the edge of a write to the same word returns a scrambled word,
  // so that any reliance on a read during a write shows in simulation.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in] ^ SCRAMBLE;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule

// ============================================================================
// sram_1r1w.sv  Wrapper of the 1R1W register-file macros
// ============================================================================

module sram_1r1w #(
  parameter int WORDS = 128
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [63:0]              write_data
);

  if (WORDS == 128) begin : g_128x64
    fakeregfile_128x64 macro (
      .rdata_out (read_data),
      .raddr_in  (read_address),
      .ren_in    (read_enable),
      .rclk      (clk),
      .wdata_in  (write_data),
      .waddr_in  (write_address),
      .wen_in    (write_enable),
      .wmask_in  ({64{1'b1}}),
      .wclk      (clk)
    );
  end else begin : g_64x64
    fakeregfile_64x64 macro (
      .rdata_out (read_data),
      .raddr_in  (read_address),
      .ren_in    (read_enable),
      .rclk      (clk),
      .wdata_in  (write_data),
      .waddr_in  (write_address),
      .wen_in    (write_enable),
      .wmask_in  ({64{1'b1}}),
      .wclk      (clk)
    );
  end

endmodule

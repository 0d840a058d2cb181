// ============================================================================
// sxr_ring_bank.sv   Delay ring bank, 64 x 64 register file
// ============================================================================

module sxr_ring_bank (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Both ports run on the core clock
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule

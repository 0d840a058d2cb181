// ============================================================================
// sxr_reset_sync.sv   Reset synchronizer, asynchronous assert
// ============================================================================

module sxr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic level_out_n
);

  logic stage1;
  logic stage2;

  // The only asynchronous flops of the design: they release the domain's
  // synchronous reset two edges after the pin rises.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan controls the reset from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage2;

  // The level for the other clock domain is gated with the pin, so that its
  // assertion is a data path from the pin. It leaves the test bypass out: a
  // level through the bypass mux let synthesis merge the two, and the pin
  // then reached the domain's whole reset tree in functional mode.
  assign level_out_n = stage2 & rst_in_n;

endmodule

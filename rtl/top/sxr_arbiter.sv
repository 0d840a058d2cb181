// ============================================================================
// sxr_arbiter.sv   Round-robin arbiter
// ============================================================================

module sxr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  // Requests past the last winner go first
  assign masked     = request & above_last;
  assign candidates = (masked != '0) ? masked : request;
  assign grant      = candidates & (~candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (grant != '0) begin
      above_last <= ~((grant << 1) - 1'b1);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 1'b1)) == '0);

endmodule

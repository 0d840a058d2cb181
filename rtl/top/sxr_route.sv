// ============================================================================
// sxr_route.sv   Dimension-ordered route and hop update
// ============================================================================

module sxr_route (
  input  logic [31:0] flit,
  output logic [31:0] next_flit,
  output logic [4:0]  route,
  output logic        offmesh
);

  logic [3:0] dx;
  logic [2:0] dy;
  logic       dx_zero;
  logic       dy_zero;
  logic       go_north;
  logic       go_east;
  logic       go_south;
  logic       go_west;

  assign dx      = flit[23:20];
  assign dy      = flit[26:24];
  assign dx_zero = (dx == 4'd0);
  assign dy_zero = (dy == 3'd0);

  // Hop counts one past the mesh
  assign offmesh = (dx == 4'b1000) || (dy == 3'b100);

  // X first, then Y
  assign go_east  = !offmesh && !dx_zero && !dx[3];
  assign go_west  = !offmesh && dx[3];
  assign go_north = !offmesh && dx_zero && !dy_zero && !dy[2];
  assign go_south = !offmesh && dx_zero && dy[2];

  assign route = {!offmesh && dx_zero && dy_zero, go_west, go_south, go_east, go_north};

  // Step toward zero
  always_comb begin
    next_flit = flit;
    if (go_east) begin
      next_flit[23:20] = dx - 4'd1;
    end
    if (go_west) begin
      next_flit[23:20] = dx + 4'd1;
    end
    if (go_north) begin
      next_flit[26:24] = dy - 3'd1;
    end
    if (go_south) begin
      next_flit[26:24] = dy + 3'd1;
    end
  end

endmodule

// ============================================================================
// sxr_inject_input.sv   Core injection register, skid buffer and route
// ============================================================================

module sxr_inject_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] inj_flit,
  input  logic        inj_valid,
  output logic        inj_ready,
  output logic        head_valid,
  output logic [31:0] head_flit,
  output logic [4:0]  head_route,
  output logic        head_offmesh,
  input  logic        head_pop
);

  logic [31:0] pin_flit;
  logic        pin_valid;
  logic        ready;
  logic [31:0] skid_flit;
  logic        skid_valid;
  logic        head_keep;
  logic        pin_hold;
  logic        head_load;
  logic        skid_load;
  logic [2:0]  committed;
  logic [31:0] source_flit;
  logic [31:0] routed_flit;
  logic [4:0]  source_route;
  logic        source_offmesh;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // Ready is only raised when the pin register is free or moves on
  always_ff @(posedge clk) begin
    if (ready) begin
      pin_flit <= inj_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pin_hold || (inj_valid && ready);
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // The places in age order are head, skid and pin register. What stays
  // after a pop moves toward the head.
  assign head_keep = head_valid && !head_pop;
  assign pin_hold  = head_keep && skid_valid && pin_valid;
  assign head_load = !head_keep && (skid_valid || pin_valid);
  assign skid_load = pin_valid && (head_keep ? !skid_valid : skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= head_keep ? (skid_valid || pin_valid) : (skid_valid && pin_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_flit <= pin_flit;
    end
  end

  // Ready is registered, so it assumes a transfer in every cycle in which
  // it is high and no pop in the next one.
  assign committed = {2'd0, head_keep} + {2'd0, skid_valid} + {2'd0, pin_valid} + {2'd0, ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (committed <= 3'd2);
    end
  end

  assign inj_ready = ready && rst_n;

  // ==========================================================================
  // Head and route
  // ==========================================================================

  assign source_flit = skid_valid ? skid_flit : pin_flit;

  sxr_route u_route (
    .flit      (source_flit),
    .next_flit (routed_flit),
    .route     (source_route),
    .offmesh   (source_offmesh)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_keep || skid_valid || pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_flit    <= routed_flit;
      head_route   <= source_route;
      head_offmesh <= source_offmesh;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !pin_hold || !ready);
  assert property (@(posedge clk) disable iff (!rst_n) !head_pop || head_valid);

endmodule

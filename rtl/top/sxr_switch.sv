// ============================================================================
// sxr_switch.sv   Switch allocator, crossbar and output registers
// ============================================================================

module sxr_switch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       link_enable,
  input  logic [7:0]       head_valid,
  input  logic [31:0]      head_flit [8],
  input  logic [4:0]       head_route [8],
  input  logic [7:0]       head_offmesh,
  output logic [7:0]       head_pop,
  output logic [31:0]      out_flit [4],
  output logic [3:0]       out_valid,
  input  logic [3:0]       out_credit,
  output logic             local_valid,
  output logic [19:0]      local_spike,
  input  logic             local_take,
  output logic [3:0]       inc_offmesh,
  output logic [3:0]       inc_absent
);

  localparam int INPUTS  = 8;
  localparam int OUTPUTS = 5;
  localparam int LOCAL   = 4;
  localparam int CREDITS = 8;

  logic [INPUTS-1:0]              request [OUTPUTS];
  logic [INPUTS-1:0]              grant [OUTPUTS];
  logic [OUTPUTS-1:0][INPUTS-1:0] grant_q;
  logic [OUTPUTS-1:0]             available;
  logic [OUTPUTS-1:0]             transit;
  logic [INPUTS-1:0]              granted;
  logic [INPUTS-1:0]              drop_offmesh;
  logic [INPUTS-1:0]              drop_absent;
  logic [INPUTS-1:0][31:0]        departure_flit;
  logic [31:0]                    crossbar_flit [OUTPUTS];
  logic [3:0]                     credit_pin;
  logic [3:0][3:0]                credit;
  logic [3:0]                     valid_q;
  logic [2:0][19:0]               local_queue;
  logic [2:0][19:0]               local_shifted;
  logic                           local_transit;
  logic [1:0]                     local_count;
  logic [1:0]                     local_remain;
  logic [3:0]                     offmesh_count;
  logic [3:0]                     absent_count;

  // ==========================================================================
  // Drops and requests
  // ==========================================================================

  // A flit that leaves the mesh or heads for an absent link is popped
  // without a grant.
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      drop_offmesh[i] = head_valid[i] && head_offmesh[i];
      drop_absent[i]  = head_valid[i] && ((head_route[i] & {1'b0, ~link_enable}) != 5'd0);
    end
  end

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int i = 0; i < INPUTS; i++) begin
        request[o][i] = head_valid[i] && head_route[i][o] && available[o];
      end
    end
  end

  // Output room
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      available[o] = link_enable[o] && (credit[o] != 4'd0);
    end
    available[LOCAL] = ({1'b0, local_count} + {2'd0, local_transit}) <= 3'd2;
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_arbiter
    sxr_arbiter #(
      .WIDTH (INPUTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[o]),
      .grant   (grant[o])
    );
  end

  always_comb begin
    granted = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      granted = granted | grant[o];
    end
  end

  assign head_pop = granted | drop_offmesh | drop_absent;

  always_ff @(posedge clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      if (!rst_n) begin
        grant_q[o] <= '0;
      end else begin
        grant_q[o] <= grant[o];
      end
    end
  end

  // The head changes only when it is popped, so this copy holds the
  // granted flit for the crossbar cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUTS; i++) begin
      departure_flit[i] <= head_flit[i];
    end
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_crossbar
    logic [INPUTS:0][31:0] partial;

    assign partial[0] = '0;

    for (genvar i = 0; i < INPUTS; i++) begin : g_input
      assign partial[i+1] = partial[i] | (grant_q[o][i] ? departure_flit[i] : 32'd0);
    end

    assign transit[o]       = (grant_q[o] != '0);
    assign crossbar_flit[o] = partial[INPUTS];
  end

  // ==========================================================================
  // Mesh outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'd0;
    end else begin
      valid_q <= transit[3:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      if (transit[o]) begin
        out_flit[o] <= crossbar_flit[o];
      end
    end
  end

  assign out_valid = valid_q & {4{rst_n}};

  // Credit pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pin <= 4'd0;
    end else begin
      credit_pin <= out_credit;
    end
  end

  // An absent link keeps a full count and ignores its credit pin
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      if (!rst_n || !link_enable[o]) begin
        credit[o] <= 4'(CREDITS);
      end else begin
        credit[o] <= credit[o] + {3'd0, credit_pin[o]} - {3'd0, grant[o] != '0};
      end
    end
  end

  // ==========================================================================
  // Local output
  // ==========================================================================

  // The local output register heads a three-place queue. A grant needs a
  // free place even if the map takes nothing, so the local request does not
  // wait for the map stage in the same cycle.
  assign local_transit = transit[LOCAL];
  assign local_valid   = (local_count != 2'd0);
  assign local_spike   = local_queue[0];
  assign local_remain  = local_count - {1'b0, local_take};
  assign local_shifted = {20'd0, local_queue[2:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_count <= 2'd0;
    end else begin
      local_count <= local_remain + {1'b0, local_transit};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < local_remain) begin
        if (local_take) begin
          local_queue[k] <= local_shifted[k];
        end
      end else if (2'(k) == local_remain && local_transit) begin
        local_queue[k] <= crossbar_flit[LOCAL][19:0];
      end
    end
  end

  // ==========================================================================
  // Drop counts
  // ==========================================================================

  always_comb begin
    offmesh_count = '0;
    absent_count  = '0;
    for (int i = 0; i < INPUTS; i++) begin
      offmesh_count = offmesh_count + {3'd0, drop_offmesh[i]};
      absent_count  = absent_count + {3'd0, drop_absent[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_offmesh <= 4'd0;
      inc_absent  <= 4'd0;
    end else begin
      inc_offmesh <= offmesh_count;
      inc_absent  <= absent_count;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar i = 0; i < INPUTS; i++) begin : g_input_check
    logic [OUTPUTS-1:0] winner_of;

    assign winner_of = {grant[4][i], grant[3][i], grant[2][i], grant[1][i], grant[0][i]};

    assert property (@(posedge clk) disable iff (!rst_n)
      (winner_of & (winner_of - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (!rst_n)
      !granted[i] || !(drop_offmesh[i] || drop_absent[i]));
  end

  for (genvar o = 0; o < 4; o++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!rst_n) credit[o] <= 4'(CREDITS));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(credit[o] == 4'(CREDITS) && link_enable[o]) || !credit_pin[o]);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, local_remain} + {2'd0, local_transit}) <= 3'd3);
  assert property (@(posedge clk) disable iff (!rst_n) !local_take || local_valid);

endmodule

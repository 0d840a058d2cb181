// ============================================================================
// sxr_mesh_input.sv   Mesh link input register, buffer and route
// ============================================================================

module sxr_mesh_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_enable,
  input  logic [31:0] in_flit,
  input  logic        in_valid,
  output logic        in_credit,
  output logic        head_valid,
  output logic [31:0] head_flit,
  output logic [4:0]  head_route,
  output logic        head_offmesh,
  input  logic        head_pop
);

  // The head register is the eighth place of the 8-flit buffer, so the
  // storage behind it holds seven flits.
  localparam int DEPTH = 7;

  logic [31:0]      pin_flit;
  logic             pin_valid;
  logic             arrive;
  logic [31:0]      selected [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]       fill;
  logic [31:0]      stored_flit;
  logic             empty;
  logic             head_free;
  logic             push;
  logic             pull;
  logic             head_load;
  logic [31:0]      source_flit;
  logic [31:0]      routed_flit;
  logic [4:0]       source_route;
  logic             source_offmesh;
  logic             credit_pulse;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    pin_flit <= in_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid;
    end
  end

  // An absent link is ignored
  assign arrive = pin_valid && link_enable;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Every arrival is written to the next free entry. The pointer advances
  // only when the flit does not bypass to the head, so the gate enables do
  // not wait for the switch.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    sxr_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive && write_select[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk[k]) begin
      value <= pin_flit;
    end

    assign selected[k] = read_select[k] ? value : '0;
  end

  always_comb begin
    stored_flit = '0;
    for (int k = 0; k < DEPTH; k++) begin
      stored_flit = stored_flit | selected[k];
    end
  end

  // Buffer control
  assign empty     = (fill == 3'd0);
  assign head_free = !head_valid || head_pop;
  assign pull      = head_free && !empty;
  assign push      = arrive && !(head_free && empty);
  assign head_load = head_free && (!empty || arrive);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      fill         <= 3'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pull) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fill <= fill + {2'd0, push} - {2'd0, pull};
    end
  end

  // ==========================================================================
  // Head and route
  // ==========================================================================

  assign source_flit = empty ? pin_flit : stored_flit;

  sxr_route u_route (
    .flit      (source_flit),
    .next_flit (routed_flit),
    .route     (source_route),
    .offmesh   (source_offmesh)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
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
  // Credit return
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= head_pop && link_enable;
    end
  end

  // Low from the moment the reset is asserted, not only from the next edge
  assign in_credit = credit_pulse && rst_n;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !push || (fill < 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !head_pop || head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) fill <= 3'(DEPTH));

endmodule

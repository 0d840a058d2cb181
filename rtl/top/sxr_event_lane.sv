// ============================================================================
// sxr_event_lane.sv   One event lane buffer and output register
// ============================================================================

module sxr_event_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [17:0] in_event,
  output logic        in_credit,
  output logic        out_valid,
  output logic [17:0] out_event,
  input  logic        out_ready,
  output logic        empty
);

  // Five entries and the output register match the six credits that the
  // slice holds for the lane.
  localparam int DEPTH = 5;

  logic [17:0]      selected [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]       fill;
  logic [17:0]      stored_event;
  logic             stored_none;
  logic             valid_q;
  logic             taken;
  logic             out_free;
  logic             push;
  logic             pull;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Each arrival is written to the next free entry, and the pointer moves
  // only when the event does not bypass to the output register. The gate
  // enables therefore do not depend on the ready pin.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    sxr_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && write_select[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    logic [17:0] value;

    always_ff @(posedge entry_clk[k]) begin
      value <= in_event;
    end

    assign selected[k] = read_select[k] ? value : '0;
  end

  always_comb begin
    stored_event = '0;
    for (int k = 0; k < DEPTH; k++) begin
      stored_event = stored_event | selected[k];
    end
  end

  // Buffer control
  assign taken       = valid_q && out_ready;
  assign out_free    = !valid_q || out_ready;
  assign stored_none = (fill == 3'd0);
  assign pull        = out_free && !stored_none;
  assign push        = in_valid && !(out_free && stored_none);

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
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (out_free) begin
      valid_q <= !stored_none || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (!stored_none || in_valid)) begin
      out_event <= stored_none ? in_event : stored_event;
    end
  end

  assign out_valid = valid_q && rst_n;
  assign empty     = !valid_q && stored_none;

  // One credit for every event taken at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= taken;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !push || (fill < 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) fill <= 3'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) ({3'd0, fill} + {5'd0, valid_q}) <= 6'd6);

endmodule

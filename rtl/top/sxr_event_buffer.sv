// ============================================================================
// sxr_event_buffer.sv   Core event port buffer, four lanes
// ============================================================================

module sxr_event_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  evt_valid,
  input  logic [39:0] evt_neuron,
  input  logic [31:0] evt_weight,
  input  logic [3:0]  evt_tick,
  output logic [3:0]  evt_credit,
  output logic [3:0]  core_evt_valid,
  input  logic [3:0]  core_evt_ready,
  output logic [39:0] core_evt_neuron,
  output logic [31:0] core_evt_weight,
  output logic [3:0]  core_evt_tick
);

  logic [3:0]  lane_empty;
  logic [17:0] lane_event [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    sxr_event_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (evt_valid[l]),
      .in_event  ({evt_weight[8*l+7:8*l], evt_neuron[10*l+9:10*l]}),
      .in_credit (evt_credit[l]),
      .out_valid (core_evt_valid[l]),
      .out_event (lane_event[l]),
      .out_ready (core_evt_ready[l]),
      .empty     (lane_empty[l])
    );

    assign core_evt_neuron[10*l+9:10*l] = lane_event[l][9:0];
    assign core_evt_weight[8*l+7:8*l]   = lane_event[l][17:10];
  end

  // The slice sends the next tick's events only after every credit has
  // returned, so one tick register serves all entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_evt_tick <= 4'd0;
    end else if (evt_valid != 4'd0) begin
      core_evt_tick <= evt_tick;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    (evt_valid == 4'd0) || (evt_tick == core_evt_tick) || (lane_empty == 4'hf));

endmodule

// ============================================================================
// sxr_expand.sv   Descriptor fetch and synaptic expansion lanes
// ============================================================================

module sxr_expand #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Spike queue head
  input  logic                        spike_valid,
  input  logic [7:0]                  spike_desc,
  input  logic [3:0]                  spike_tick,
  output logic                        spike_take,

  // Configuration holds the pipeline for one cycle
  input  logic                        hold,

  // Descriptor memory
  output logic                        desc_read,
  output logic [7:0]                  desc_addr,
  input  logic [41:0]                 desc_rdata,

  // Weight memory
  output logic                        weight_read,
  output logic [7:0]                  weight_addr,
  input  logic [127:0]                weight_rdata,

  // Tick
  input  logic [3:0]                  current_tick,
  input  logic                        tick,

  // Step entering the lane registers
  output logic [3:0]                  issue_slot,

  // Step in the tail-update stage
  output logic                        step_valid,
  output logic [3:0]                  step_slot,
  output logic                        step_late,
  output logic [2:0]                  step_lanes,
  output logic [LANES-1:0][17:0]      lane_event
);

  // ==========================================================================
  // Descriptor fetch
  // ==========================================================================

  // The expanding spike sits in the step register and the next descriptor
  // waits in the spare register, so the following spike starts without a gap.
  logic                   step_busy;
  logic                   spare_valid;
  logic [41:0]            spare_desc;
  logic [3:0]             spare_tick;
  logic                   fetch_pending;
  logic [3:0]             fetch_tick;

  logic                   step_go;
  logic                   step_last;
  logic                   step_done;
  logic                   step_free;
  logic [1:0]             occupancy;

  assign step_go   = step_busy && !hold;
  assign step_done = step_go && step_last;
  assign step_free = !step_busy || step_done;
  assign occupancy = {1'b0, step_busy} + {1'b0, spare_valid} + {1'b0, fetch_pending};

  // A read is started only if its word will find a free register
  assign spike_take = spike_valid && !hold &&
                      (occupancy < 2'd2 || (occupancy == 2'd2 && step_done));
  assign desc_read  = spike_take;
  assign desc_addr  = spike_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      fetch_tick    <= 4'd0;
    end else begin
      fetch_pending <= spike_take;
      fetch_tick    <= spike_tick;
    end
  end

  // Descriptor fields
  logic                   load;
  logic [41:0]            load_desc;
  logic [3:0]             load_tick;

  assign load      = step_free && (spare_valid || fetch_pending);
  assign load_desc = spare_valid ? spare_desc : desc_rdata;
  assign load_tick = spare_valid ? spare_tick : fetch_tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_desc  <= '0;
      spare_tick  <= 4'd0;
    end else begin
      if (fetch_pending && (spare_valid || !step_free)) begin
        spare_valid <= 1'b1;
        spare_desc  <= desc_rdata;
        spare_tick  <= fetch_tick;
      end else if (step_free) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Step generation
  // ==========================================================================

  logic [11:0]            weight_address;
  logic [9:0]             neuron_first;
  logic [9:0]             remaining;
  logic [4:0]             stride;
  logic                   shared;
  logic [3:0]             fire_tick;
  logic [3:0]             delay;
  logic [3:0]             slot;

  // The last-step flag is registered with the synapse count
  logic [9:0]             remaining_next;

  assign remaining_next = remaining - 10'(LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_busy      <= 1'b0;
      weight_address <= 12'd0;
      neuron_first   <= 10'd0;
      remaining      <= 10'd0;
      stride         <= 5'd0;
      shared         <= 1'b0;
      fire_tick      <= 4'd0;
      delay          <= 4'd0;
      slot           <= 4'd0;
      step_last      <= 1'b0;
    end else if (load) begin
      step_busy      <= 1'b1;
      weight_address <= load_desc[11:0] & 12'hffc;
      neuron_first   <= load_desc[21:12];
      remaining      <= load_desc[31:22];
      stride         <= load_desc[36:32];
      shared         <= load_desc[41];
      fire_tick      <= load_tick;
      delay          <= load_desc[40:37];
      slot           <= load_tick + load_desc[40:37];
      step_last      <= load_desc[31:22] <= 10'(LANES);
    end else if (step_done) begin
      step_busy      <= 1'b0;
    end else if (step_go) begin
      weight_address <= weight_address + (shared ? 12'd0 : 12'(LANES));
      neuron_first   <= neuron_first + 10'(LANES) * {5'd0, stride};
      remaining      <= remaining_next;
      step_last      <= remaining_next <= 10'(LANES);
    end
  end

  assign issue_slot  = slot;
  assign weight_read = step_go;
  assign weight_addr = weight_address[11:4];

  // ==========================================================================
  // Lane registers
  // ==========================================================================

  // Lateness is judged against the T of the tail-update cycle, which is one
  // ahead when the tick advances at this edge.
  logic [3:0]             judged_tick;
  logic [3:0]             age;

  assign judged_tick = current_tick + {3'd0, tick};
  assign age         = judged_tick - fire_tick;

  logic [LANES-1:0][9:0]  lane_neuron;
  logic [LANES-1:0][3:0]  lane_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid  <= 1'b0;
      step_slot   <= 4'd0;
      step_late   <= 1'b0;
      step_lanes  <= 3'd0;
      lane_neuron <= '0;
      lane_byte   <= '0;
    end else begin
      step_valid <= step_go;
      if (step_go) begin
        step_slot  <= slot;
        step_late  <= age >= delay;
        step_lanes <= step_last ? remaining[2:0] : 3'(LANES);
        for (int lane = 0; lane < LANES; lane++) begin
          lane_neuron[lane] <= neuron_first + 10'(lane) * {5'd0, stride};
          lane_byte[lane]   <= weight_address[3:0] + (shared ? 4'd0 : 4'(lane));
        end
      end
    end
  end

  // ==========================================================================
  // Weight select
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_event[lane] = {weight_rdata[lane_byte[lane] * 8 +: 8], lane_neuron[lane]};
    end
  end

endmodule

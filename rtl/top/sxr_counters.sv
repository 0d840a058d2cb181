// ============================================================================
// sxr_counters.sv   Drop and hit event counters
// ============================================================================

module sxr_counters (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   inc_offmesh,
  input  logic [3:0]   inc_absent,
  input  logic         inc_map_miss,
  input  logic         inc_map_hit,
  input  logic [11:0]  inc_slice_late,
  input  logic [11:0]  inc_slice_busy,
  input  logic [11:0]  inc_slice_full,
  input  logic [3:0]   inc_slice_discard,

  input  logic         access,
  input  logic         write,
  input  logic         clear,
  input  logic [4:0]   index,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  localparam int COUNTERS = 20;

  // ==========================================================================
  // Increment registers
  // ==========================================================================

  logic [3:0]  offmesh;
  logic [3:0]  absent;
  logic        map_miss;
  logic        map_hit;
  logic [11:0] slice_late;
  logic [11:0] slice_busy;
  logic [11:0] slice_full;
  logic [3:0]  slice_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offmesh       <= '0;
      absent        <= '0;
      map_miss      <= 1'b0;
      map_hit       <= 1'b0;
      slice_late    <= '0;
      slice_busy    <= '0;
      slice_full    <= '0;
      slice_discard <= '0;
    end else begin
      offmesh       <= inc_offmesh;
      absent        <= inc_absent;
      map_miss      <= inc_map_miss;
      map_hit       <= inc_map_hit;
      slice_late    <= inc_slice_late;
      slice_busy    <= inc_slice_busy;
      slice_full    <= inc_slice_full;
      slice_discard <= inc_slice_discard;
    end
  end

  // Increment of each counter index
  logic [3:0] increment [COUNTERS];

  assign increment[0] = offmesh;
  assign increment[1] = absent;
  assign increment[2] = {3'd0, map_miss};
  assign increment[3] = {3'd0, map_hit};

  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign increment[4 + 4*s] = {1'b0, slice_late[3*s +: 3]};
    assign increment[5 + 4*s] = {1'b0, slice_busy[3*s +: 3]};
    assign increment[6 + 4*s] = {1'b0, slice_full[3*s +: 3]};
    assign increment[7 + 4*s] = {3'd0, slice_discard[s]};
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A write loses the increment of its cycle, a clear keeps it
  logic [31:0] count [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic selected;

    assign selected = access & (index == 5'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (selected & write) begin
        count[i] <= wdata;
      end else if (selected & clear) begin
        count[i] <= {28'd0, increment[i]};
      end else begin
        count[i] <= count[i] + {28'd0, increment[i]};
      end
    end
  end

  // Indices 20 to 31 read as zero
  always_comb begin
    rdata = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (index == 5'(i)) begin
        rdata = count[i];
      end
    end
  end

endmodule

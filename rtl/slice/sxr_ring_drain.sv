// ============================================================================
// sxr_ring_drain.sv   Delay ring drain and event lane credits
// ============================================================================

module sxr_ring_drain #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Tick and discard
  input  logic [3:0]                  current_tick,
  input  logic                        tick_recent,
  input  logic                        discard,

  // Slot table view of the drain slot
  output logic [3:0]                  drain_slot,
  output logic [3:0]                  view_slot,
  input  logic                        slot_pending,
  input  logic                        slot_empty,
  input  logic [5:0]                  slot_head,
  input  logic [5:0]                  slot_tail,
  input  logic [3:0]                  slot_used,

  // Row reads
  output logic                        read,
  output logic [5:0]                  read_row,
  input  logic [5:0]                  read_row_next,
  input  logic [3:0][63:0]            bank_rdata,
  output logic                        close,

  // Unread rows of the drain slot
  output logic                        rest_valid,
  output logic [5:0]                  rest_first,
  output logic [5:0]                  rest_last,

  // Event lanes
  input  logic [LANES-1:0]            event_credit,
  output logic [LANES-1:0]            event_valid,
  output logic [LANES-1:0][9:0]       event_neuron,
  output logic [LANES-1:0][7:0]       event_weight,
  output logic [3:0]                  event_tick
);

  localparam int GROUPS  = 12 / LANES;
  localparam int CREDITS = 6;

  typedef enum logic [1:0] {
    WAIT,
    SHUT,
    FETCH,
    SEND
  } drain_state_t;

  drain_state_t           state;
  logic [5:0]             row_pointer;
  logic [5:0]             tail_row;
  logic [3:0]             tail_used;
  logic                   unread;
  logic                   last_row;
  logic [2:0]             group;
  logic                   first_group;
  logic [LANES-1:0][2:0]  credit;

  // ==========================================================================
  // Opening
  // ==========================================================================

  // The current slot opens two edges after T reached it, so that the last
  // insert judged against the old T has been written to its bank.
  logic                   open;

  assign open = state == WAIT && slot_pending &&
                !(drain_slot == current_tick && tick_recent);

  // ==========================================================================
  // Group send
  // ==========================================================================

  // The lanes that carry an event in a group, and whether the group ends
  // its row, are registered with the group number to keep the credit check
  // short.
  function automatic logic [LANES-1:0] group_lanes(logic [2:0] number, logic last, logic [3:0] used);
    for (int lane = 0; lane < LANES; lane++) begin
      group_lanes[lane] = !last || ({1'b0, number} * 4'(LANES) + 4'(lane)) < used;
    end
  endfunction

  function automatic logic group_final(logic [2:0] number, logic last, logic [3:0] used);
    return number == 3'(GROUPS - 1) || (last && ({1'b0, number} + 4'd1) * 4'(LANES) >= used);
  endfunction

  logic [LANES-1:0]       lane_valid;
  logic                   row_end;
  logic                   credit_ok;
  logic                   credit_full;
  logic                   send;

  // Credit flags are registered with the counters
  logic [LANES-1:0]       credit_left;

  assign credit_ok = &(credit_left | ~lane_valid);

  // At the tick edge that discards the slot the drain neither sends nor reads
  assign send = state == SEND && !discard && credit_ok && (credit_full || !first_group);

  // The next row is read as the last group of this one is sent, because the
  // bank output holds the row until the next read.
  assign read     = !discard && (state == FETCH || (send && row_end && !last_row));
  assign read_row = row_pointer;
  assign close    = state == SHUT || (send && row_end && last_row);

  // ==========================================================================
  // Unread rows
  // ==========================================================================

  // While the drain waits, its row registers load the drain slot's table
  // entry in every cycle. The entry stops changing at the edge at which T
  // reaches the slot, at least one load before the slot opens, and a discard
  // returns the rows that these registers name.
  logic                   move;

  assign move       = discard || close;
  assign view_slot  = move ? drain_slot + 4'd1 : drain_slot;
  assign rest_valid = unread;
  assign rest_first = row_pointer;
  assign rest_last  = tail_row;

  // ==========================================================================
  // Drain sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= WAIT;
      drain_slot  <= 4'd1;
      row_pointer <= 6'd0;
      tail_row    <= 6'd0;
      tail_used   <= 4'd0;
      unread      <= 1'b0;
      last_row    <= 1'b0;
      group       <= 3'd0;
      lane_valid  <= '0;
      row_end     <= 1'b0;
      first_group <= 1'b0;
    end else begin

      // Row read
      if (read) begin
        row_pointer <= read_row_next;
        unread      <= row_pointer != tail_row;
        last_row    <= row_pointer == tail_row;
        group       <= 3'd0;
        lane_valid  <= group_lanes(3'd0, row_pointer == tail_row, tail_used);
        row_end     <= group_final(3'd0, row_pointer == tail_row, tail_used);
      end else if (send) begin
        group       <= group + 3'd1;
        lane_valid  <= group_lanes(group + 3'd1, last_row, tail_used);
        row_end     <= group_final(group + 3'd1, last_row, tail_used);
      end

      if (send) begin
        first_group <= 1'b0;
      end

      // Slot sequence, where a discard moves on from any state
      if (move) begin
        state      <= WAIT;
        drain_slot <= view_slot;
      end else if (open) begin
        if (unread) begin
          state <= FETCH;
        end else begin
          state <= SHUT;
        end
        first_group <= 1'b1;
      end else if (state == FETCH) begin
        state <= SEND;
      end

      // Table view
      if (move || (state == WAIT && !open)) begin
        row_pointer <= slot_head;
        tail_row    <= slot_tail;
        tail_used   <= slot_used;
        unread      <= !slot_empty;
      end
    end
  end

  // ==========================================================================
  // Event registers
  // ==========================================================================

  // Position p of the row sits in bank p mod 4, field p div 4
  logic [LANES-1:0][9:0]  field_neuron;
  logic [LANES-1:0][7:0]  field_weight;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [GROUPS-1:0][17:0] option;
    logic [17:0]             chosen;

    for (genvar number = 0; number < GROUPS; number++) begin : g_group
      localparam int POSITION = number * LANES + lane;

      assign option[number] = bank_rdata[POSITION % 4][(POSITION / 4) * 21 +: 18];
    end

    assign chosen             = option[group];
    assign field_neuron[lane] = chosen[9:0];
    assign field_weight[lane] = chosen[17:10];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid  <= '0;
      event_neuron <= '0;
      event_weight <= '0;
      event_tick   <= 4'd0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        event_valid[lane] <= send && lane_valid[lane];
        if (send && lane_valid[lane]) begin
          event_neuron[lane] <= field_neuron[lane];
          event_weight[lane] <= field_weight[lane];
        end
      end
      if (send) begin
        event_tick <= drain_slot;
      end
    end
  end

  // ==========================================================================
  // Lane credits
  // ==========================================================================

  logic [LANES-1:0][2:0]  credit_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_next[lane] = credit[lane]
                          - {2'd0, send && lane_valid[lane]}
                          + {2'd0, event_credit[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_full <= 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane]      <= 3'(CREDITS);
        credit_left[lane] <= 1'b1;
      end
    end else begin
      credit_full <= 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane]      <= credit_next[lane];
        credit_left[lane] <= credit_next[lane] != 3'd0;
        if (credit_next[lane] != 3'(CREDITS)) begin
          credit_full <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit_check
    credit_in_range: assert property (
      @(posedge clk) disable iff (!rst_n) credit[lane] <= 3'(CREDITS));
    credit_not_overdrawn: assert property (
      @(posedge clk) disable iff (!rst_n)
      !(send && lane_valid[lane] && credit[lane] == 3'd0));
    credit_not_overfilled: assert property (
      @(posedge clk) disable iff (!rst_n)
      !(event_credit[lane] && !(send && lane_valid[lane]) && credit[lane] == 3'(CREDITS)));
  end

endmodule

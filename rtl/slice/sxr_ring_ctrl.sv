// ============================================================================
// sxr_ring_ctrl.sv   Delay ring tail update, free list and tick
// ============================================================================

module sxr_ring_ctrl #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Tick
  input  logic                        tick,
  output logic [3:0]                  current_tick,
  output logic                        tick_recent,

  // Step entering the lane registers
  input  logic [3:0]                  issue_slot,

  // Step in the tail-update stage
  input  logic                        step_valid,
  input  logic [3:0]                  step_slot,
  input  logic                        step_late,
  input  logic [2:0]                  step_lanes,
  input  logic [LANES-1:0][17:0]      lane_event,

  // Bank write registers
  output logic [3:0]                  bank_write,
  output logic [3:0][5:0]             bank_waddr,
  output logic [3:0][2:0]             bank_field,
  output logic [3:0][17:0]            bank_event,

  // Drain
  input  logic [3:0]                  drain_slot,
  input  logic [3:0]                  view_slot,
  output logic                        drain_pending,
  output logic                        drain_empty,
  output logic [5:0]                  drain_head,
  output logic [5:0]                  drain_tail,
  output logic [3:0]                  drain_used,
  input  logic                        drain_read,
  input  logic [5:0]                  drain_row,
  output logic [5:0]                  drain_row_next,
  input  logic                        drain_close,
  input  logic                        rest_valid,
  input  logic [5:0]                  rest_first,
  input  logic [5:0]                  rest_last,
  output logic                        discard,

  // Drop counts
  output logic [2:0]                  count_late,
  output logic [2:0]                  count_busy,
  output logic [2:0]                  count_full,
  output logic                        count_discard
);

  // ==========================================================================
  // State
  // ==========================================================================

  // A slot's used count is the number of positions taken in its tail row
  // (1 to 12). An empty slot holds 12, so every insert into it needs a row.
  logic [15:0]            slot_empty;
  logic [15:0][3:0]       slot_used;
  logic [15:0][5:0]       slot_head;
  logic [15:0][5:0]       slot_tail;
  logic [15:0]            pending;

  logic [63:0][5:0]       row_next;

  logic                   free_empty;
  logic [5:0]             free_head;
  logic [5:0]             free_tail;

  // ==========================================================================
  // Tick
  // ==========================================================================

  logic [3:0]             following_tick;
  logic [3:0]             tick_next;
  logic                   following_pending;
  logic [15:0]            pending_next;

  assign following_tick = current_tick + 4'd1;
  assign tick_next      = tick ? following_tick : current_tick;

  // The slot that T moves to is discarded if its drain has not ended. Its
  // pending bit is registered a cycle ahead, off the free-list paths.
  assign discard = tick && following_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_tick      <= 4'd0;
      tick_recent       <= 1'b0;
      following_pending <= 1'b0;
    end else begin
      current_tick      <= tick_next;
      tick_recent       <= tick;
      following_pending <= pending_next[tick_next + 4'd1];
    end
  end

  // ==========================================================================
  // Slot read ahead of the tail update
  // ==========================================================================

  // The issued step's slot entry and pending bit are registered beside the
  // lane registers, so the tail-update loop starts from flops rather than a
  // 16:1 mux. A write of the same slot in this cycle is forwarded, and so are
  // the pending and empty changes of a tick, a close or a discard.
  logic                   selected_empty;
  logic [3:0]             selected_used;
  logic [5:0]             selected_tail;
  logic                   busy;
  logic                   accept;

  logic [15:0]            cleared;
  logic                   forward;
  logic                   empty_new;
  logic [3:0]             used_new;
  logic [5:0]             tail_new;

  assign cleared      = ({15'd0, drain_close} << drain_slot) | ({15'd0, discard} << following_tick);
  assign pending_next = (pending & ~({15'd0, drain_close} << drain_slot)) | ({15'd0, tick} << following_tick);
  assign forward      = accept && issue_slot == step_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_empty <= 1'b1;
      selected_used  <= 4'd12;
      selected_tail  <= 6'd0;
      busy           <= 1'b0;
    end else begin
      if (forward) begin
        selected_empty <= empty_new;
        selected_used  <= used_new;
        selected_tail  <= tail_new;
      end else if (cleared[issue_slot]) begin
        selected_empty <= 1'b1;
        selected_used  <= 4'd12;
        selected_tail  <= slot_tail[issue_slot];
      end else begin
        selected_empty <= slot_empty[issue_slot];
        selected_used  <= slot_used[issue_slot];
        selected_tail  <= slot_tail[issue_slot];
      end
      busy <= pending_next[issue_slot];
    end
  end

  // ==========================================================================
  // Tail update
  // ==========================================================================

  // Late first, then busy, then full
  assign accept = step_valid && !step_late && !busy;

  // Lane positions
  logic [LANES-1:0]       spill;
  logic [LANES-1:0]       active;
  logic [LANES-1:0]       written;
  logic [LANES-1:0][1:0]  lane_bank;
  logic [LANES-1:0][1:0]  lane_field;
  logic                   need_row;
  logic                   allocate;
  logic [2:0]             full_lanes;

  // A lane that spills lands in positions 0 to 3 of the new row, so field 0
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0] position;

    assign position         = {1'b0, selected_used} + 5'(lane);
    assign spill[lane]      = position >= 5'd12;
    assign active[lane]     = 3'(lane) < step_lanes;
    assign lane_bank[lane]  = position[1:0];
    assign lane_field[lane] = spill[lane] ? 2'd0 : position[3:2];
  end

  assign need_row = |(spill & active);
  assign allocate = accept && need_row && !free_empty;

  always_comb begin
    full_lanes = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      written[lane] = accept && active[lane] && (!spill[lane] || !free_empty);
      if (accept && active[lane] && spill[lane] && free_empty) begin
        full_lanes = full_lanes + 3'd1;
      end
    end
  end

  // New tail state
  logic [4:0]             used_sum;
  logic                   link;

  assign used_sum = {1'b0, selected_used} + {2'd0, step_lanes};

  assign used_new = !need_row ? 4'(used_sum) :
                    allocate  ? 4'(used_sum - 5'd12) :
                                4'd12;

  assign empty_new = selected_empty && !allocate;
  assign tail_new  = allocate ? free_head : selected_tail;
  assign link      = accept && !selected_empty;

  // ==========================================================================
  // Slot table
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_empty <= '1;
      pending    <= '0;
      for (int slot = 0; slot < 16; slot++) begin
        slot_used[slot] <= 4'd12;
        slot_head[slot] <= 6'd0;
        slot_tail[slot] <= 6'd0;
      end
    end else begin
      for (int slot = 0; slot < 16; slot++) begin

        // Insert, drain close and discard never meet on one slot, because
        // inserts go only to slots that are not pending.
        if (accept && step_slot == 4'(slot)) begin
          slot_empty[slot] <= empty_new;
          slot_used[slot]  <= used_new;
          slot_tail[slot]  <= tail_new;
          if (allocate && selected_empty) begin
            slot_head[slot] <= free_head;
          end
        end else if ((drain_close && drain_slot == 4'(slot)) ||
                     (discard && following_tick == 4'(slot))) begin
          slot_empty[slot] <= 1'b1;
          slot_used[slot]  <= 4'd12;
        end

      end
      pending <= pending_next;
    end
  end

  // ==========================================================================
  // Free list and row links
  // ==========================================================================

  // A discard returns the rest of the slot in one append, which also covers
  // a row that the drain reads in the same cycle.
  logic                   append;
  logic [5:0]             append_first;
  logic [5:0]             append_last;
  logic                   free_single;
  logic                   free_link;

  assign append       = discard ? rest_valid : drain_read;
  assign append_first = discard ? rest_first : drain_row;
  assign append_last  = discard ? rest_last  : drain_row;
  assign free_single  = free_head == free_tail;
  assign free_link    = append && !free_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_empty <= 1'b0;
      free_head  <= 6'd0;
      free_tail  <= 6'd63;
    end else begin
      if (allocate) begin
        if (free_single) begin
          free_empty <= !append;
          free_head  <= append_first;
        end else begin
          free_head  <= row_next[free_head];
        end
      end else if (append && free_empty) begin
        free_empty <= 1'b0;
        free_head  <= append_first;
      end
      if (append) begin
        free_tail <= append_last;
      end
    end
  end

  // The tail row's link is written on every accepted step, whether or not a
  // row is taken, to keep the tail update out of the enable of 64 links. This
  // is safe because the link of a tail row is never followed: a tail that
  // keeps its place just holds a stale free head. For the same reason the
  // last free row may take the appended row as it is allocated.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int row = 0; row < 64; row++) begin
        row_next[row] <= 6'(row + 1);
      end
    end else begin
      for (int row = 0; row < 64; row++) begin
        if (link && selected_tail == 6'(row)) begin
          row_next[row] <= free_head;
        end else if (free_link && free_tail == 6'(row)) begin
          row_next[row] <= append_first;
        end
      end
    end
  end

  // ==========================================================================
  // Drain view
  // ==========================================================================

  assign drain_pending  = pending[drain_slot];
  assign drain_empty    = slot_empty[view_slot];
  assign drain_head     = slot_head[view_slot];
  assign drain_tail     = slot_tail[view_slot];
  assign drain_used     = slot_used[view_slot];
  assign drain_row_next = row_next[drain_row];

  // ==========================================================================
  // Lane to bank steering
  // ==========================================================================

  // Consecutive positions lie in consecutive banks, so each bank takes at
  // most one lane and the lanes can be ORed together.
  logic [3:0]             bank_write_d;
  logic [3:0][5:0]        bank_waddr_d;
  logic [3:0][2:0]        bank_field_d;
  logic [3:0][17:0]       bank_event_d;

  always_comb begin
    bank_write_d = '0;
    bank_waddr_d = '0;
    bank_field_d = '0;
    bank_event_d = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (written[lane] && lane_bank[lane] == 2'(bank)) begin
          bank_write_d[bank] = 1'b1;
          bank_waddr_d[bank] = bank_waddr_d[bank] | (spill[lane] ? free_head : selected_tail);
          bank_field_d[bank] = bank_field_d[bank] | (3'b001 << lane_field[lane]);
          bank_event_d[bank] = bank_event_d[bank] | lane_event[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= '0;
      bank_waddr <= '0;
      bank_field <= '0;
      bank_event <= '0;
    end else begin
      bank_write <= bank_write_d;
      bank_waddr <= bank_waddr_d;
      bank_field <= bank_field_d;
      bank_event <= bank_event_d;
    end
  end

  // ==========================================================================
  // Drop counts
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_late    <= 3'd0;
      count_busy    <= 3'd0;
      count_full    <= 3'd0;
      count_discard <= 1'b0;
    end else begin
      count_late    <= (step_valid && step_late) ? step_lanes : 3'd0;
      count_busy    <= (step_valid && !step_late && busy) ? step_lanes : 3'd0;
      count_full    <= full_lanes;
      count_discard <= discard;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Row counts kept for the assertions alone. Nothing else reads them, so
  // synthesis removes them.
  logic [6:0]             free_count;
  logic [15:0][6:0]       slot_rows;
  logic [10:0]            rows_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'd64;
      slot_rows  <= '0;
    end else begin
      free_count <= free_count
                    - {6'd0, allocate}
                    + (!append ? 7'd0 : discard ? slot_rows[drain_slot] : 7'd1);
      for (int slot = 0; slot < 16; slot++) begin
        if (discard && drain_slot == 4'(slot)) begin
          slot_rows[slot] <= 7'd0;
        end else begin
          slot_rows[slot] <= slot_rows[slot]
                             + {6'd0, allocate && step_slot == 4'(slot)}
                             - {6'd0, drain_read && drain_slot == 4'(slot)};
        end
      end
    end
  end

  always_comb begin
    rows_total = {4'd0, free_count};
    for (int slot = 0; slot < 16; slot++) begin
      rows_total = rows_total + {4'd0, slot_rows[slot]};
    end
  end

  rows_conserved: assert property (
    @(posedge clk) disable iff (!rst_n) rows_total == 11'd64);

  free_empty_matches: assert property (
    @(posedge clk) disable iff (!rst_n) free_empty == (free_count == 7'd0));

  discard_at_drain: assert property (
    @(posedge clk) disable iff (!rst_n) !discard || following_tick == drain_slot);

  closed_slot_drained: assert property (
    @(posedge clk) disable iff (!rst_n) !drain_close || slot_rows[drain_slot] == 7'd0);

  read_ahead_current: assert property (
    @(posedge clk) disable iff (!rst_n)
    !step_valid || (busy == pending[step_slot] &&
                    selected_empty == slot_empty[step_slot] &&
                    selected_used == slot_used[step_slot] &&
                    (selected_empty || selected_tail == slot_tail[step_slot])));

  following_current: assert property (
    @(posedge clk) disable iff (!rst_n) following_pending == pending[following_tick]);

  links_apart: assert property (
    @(posedge clk) disable iff (!rst_n) !(link && free_link && selected_tail == free_tail));

endmodule

// ============================================================================
// sxr_model.sv   Reference model of routing, expansion and delay ring
// ============================================================================

`timescale 1ns/1ps

package sxr_model;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int SLICES       = 4;
  localparam int LANES        = 4;
  localparam int SLOTS        = 16;
  localparam int ROWS         = 64;
  localparam int ROW_EVENTS   = 12;
  localparam int MAP_ENTRIES  = 512;
  localparam int MEM_WORDS    = 256;
  localparam int COUNTERS     = 20;

  // Events that a slice may have sent and the core not yet accepted, from
  // six credits on each lane (five buffer entries and the output register)
  localparam int IN_FLIGHT    = 24;

  // Cycles of silence after which a drained slot is taken as closed. It
  // covers the two-edge opening delay and the credit round trip.
  localparam longint SETTLE   = 24;

  // Cycles within which the drain opens and closes an empty slot once it
  // may open it
  localparam longint EMPTY_SETTLE = 6;

  localparam int DIR_NORTH    = 0;
  localparam int DIR_EAST     = 1;
  localparam int DIR_SOUTH    = 2;
  localparam int DIR_WEST     = 3;
  localparam int DIR_LOCAL    = 4;
  localparam int DIR_OFFMESH  = 5;
  localparam int DIR_ABSENT   = 6;

  localparam int CNT_OFFMESH  = 0;
  localparam int CNT_ABSENT   = 1;
  localparam int CNT_MAP_MISS = 2;
  localparam int CNT_MAP_HIT  = 3;
  localparam int CNT_LATE     = 4;
  localparam int CNT_BUSY     = 5;
  localparam int CNT_FULL     = 6;
  localparam int CNT_DISCARD  = 7;

  function automatic int slice_counter(int kind, int slice);
    return kind + 4 * slice;
  endfunction

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic logic [31:0] map_word(logic valid, logic [6:0] tag, logic [3:0] mask,
                                           logic [7:0] descriptor);
    return {valid, tag, mask, descriptor, 12'h000};
  endfunction

  function automatic logic [63:0] descriptor_word(int weight_base, int neuron_base, int count,
                                                  int stride, int delay, bit shared);
    logic [63:0] word;
    word        = '0;
    word[11:0]  = weight_base[11:0];
    word[21:12] = neuron_base[9:0];
    word[31:22] = count[9:0];
    word[36:32] = stride[4:0];
    word[40:37] = delay[3:0];
    word[41]    = shared;
    return word;
  endfunction

  function automatic logic [31:0] flit_word(logic [15:0] population, int tick, int dx, int dy,
                                            logic [4:0] reserved);
    logic [31:0] flit;
    flit[15:0]  = population;
    flit[19:16] = tick[3:0];
    flit[23:20] = dx[3:0];
    flit[26:24] = dy[2:0];
    flit[31:27] = reserved;
    return flit;
  endfunction

  function automatic int event_key(logic [9:0] neuron, logic [7:0] weight);
    return int'({neuron, weight});
  endfunction

  // Event j of a slot sits in position j mod 12 of its row, and so in bank
  // and lane j mod 4
  function automatic int lane_key(int lane, int key);
    return (lane << 18) | key;
  endfunction

  // ==========================================================================
  // Round of a slot
  // ==========================================================================

  // The events that one tick of a slot brings to the drain

  class sxr_round;
    int     label;
    int     count [int];
    int     lane_count [int];
    int     total;
    int     remaining;
    int     accepted;
    bit     lanes_known;
    int     rows;
    int     rows_freed;
    bit     discarded;
    longint open_cycle;
    longint discard_cycle;
    longint ended_cycle;
    longint last_accept;

    function new(int label_value, longint cycle);
      label         = label_value;
      total         = 0;
      remaining     = 0;
      accepted      = 0;
      lanes_known   = 1'b1;
      rows          = 0;
      rows_freed    = 0;
      discarded     = 1'b0;
      open_cycle    = cycle;
      discard_cycle = 0;
      ended_cycle   = 0;
      last_accept   = 0;
    endfunction
  endclass

  // ==========================================================================
  // Tile model
  // ==========================================================================

  class sxr_tile_model;

    // Configuration
    logic [31:0]  map_entry    [MAP_ENTRIES];
    bit           map_known    [MAP_ENTRIES];
    logic [63:0]  descriptor   [SLICES][MEM_WORDS];
    bit           desc_known   [SLICES][MEM_WORDS];
    logic [127:0] weight_word  [SLICES][MEM_WORDS];
    bit           weight_known [SLICES][MEM_WORDS];
    logic [3:0]   link_enable;
    logic [31:0]  counter      [COUNTERS];

    // Delay ring of each slice
    int           tick_now;
    int           slot_fill    [SLICES][SLOTS];
    int           slot_rows    [SLICES][SLOTS];
    int           slot_events  [SLICES][SLOTS][$];
    int           slot_spikes  [SLICES][SLOTS];
    bit           slot_shifted [SLICES][SLOTS];
    bit           slot_ordered [SLICES][SLOTS];
    int           free_rows    [SLICES];
    int           least_free   [SLICES];
    sxr_round     rounds       [SLICES][$];
    longint       quiet_since  [SLICES];

    // Events held at the core pins, valid and not taken
    int           held_count   [SLICES];
    int           held_label   [SLICES];

    // Set by the bench while every spike reaches the slices in the order in
    // which it was taken
    bit           order_known;

    // Results
    int           errors;
    longint       delivered    [SLICES];
    int           discarded_delivered [SLICES];

    function new();
      for (int i = 0; i < MAP_ENTRIES; i++) begin
        map_known[i] = 1'b0;
        map_entry[i] = '0;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < MEM_WORDS; i++) begin
          desc_known[s][i]   = 1'b0;
          weight_known[s][i] = 1'b0;
          descriptor[s][i]   = '0;
          weight_word[s][i]  = '0;
        end
      end
      errors      = 0;
      order_known = 1'b0;
      reset_core(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR: %s", message);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // The memories keep their words, and everything else restarts

    function void reset_core(longint cycle);
      link_enable = 4'b0000;
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] = '0;
      end
      tick_now = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_fill[s][slot] = 0;
          slot_rows[s][slot] = 0;
          slot_events[s][slot].delete();
          clear_slot_order(s, slot);
        end
        free_rows[s]  = ROWS;
        least_free[s] = ROWS;
        rounds[s].delete();
        quiet_since[s] = cycle;
        held_count[s]  = 0;
        held_label[s]  = 0;
        delivered[s]   = 0;
        discarded_delivered[s] = 0;
      end
    endfunction

    function void count(int index, int amount);
      counter[index] = counter[index] + amount;
    endfunction

    // ------------------------------------------------------------------------
    // Window writes
    // ------------------------------------------------------------------------

    function void write_map(int index, logic [31:0] value);
      map_entry[index] = value;
      map_known[index] = 1'b1;
    endfunction

    function void write_descriptor(int slice, int index, logic [63:0] value);
      descriptor[slice][index] = value;
      desc_known[slice][index] = 1'b1;
    endfunction

    function void write_weights(int slice, int index, logic [127:0] value);
      weight_word[slice][index]  = value;
      weight_known[slice][index] = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Routing of one flit at an input
    // ------------------------------------------------------------------------

    function int route(logic [31:0] flit, output logic [31:0] next_flit);
      logic signed [3:0] dx;
      logic signed [2:0] dy;
      int                direction;
      dx        = flit[23:20];
      dy        = flit[26:24];
      next_flit = flit;
      if (dx == -4'sd8 || dy == -3'sd4) begin
        return DIR_OFFMESH;
      end
      if (dx > 0) begin
        direction = DIR_EAST;
        next_flit[23:20] = dx - 4'sd1;
      end else if (dx < 0) begin
        direction = DIR_WEST;
        next_flit[23:20] = dx + 4'sd1;
      end else if (dy > 0) begin
        direction = DIR_NORTH;
        next_flit[26:24] = dy - 3'sd1;
      end else if (dy < 0) begin
        direction = DIR_SOUTH;
        next_flit[26:24] = dy + 3'sd1;
      end else begin
        return DIR_LOCAL;
      end
      if (!link_enable[direction]) begin
        return DIR_ABSENT;
      end
      return direction;
    endfunction

    // Route a flit taken at an input, count its drops, and expand it when it
    // is ejected. Steps whose tail update falls at or after step switch_step
    // are judged against tick_after, the others against tick_before.
    function int take_flit(logic [31:0] flit, output logic [31:0] next_flit, input int tick_before,
                           input int tick_after, input int switch_step, input longint cycle);
      int direction;
      direction = route(flit, next_flit);
      case (direction)
        DIR_OFFMESH: count(CNT_OFFMESH, 1);
        DIR_ABSENT:  count(CNT_ABSENT, 1);
        DIR_LOCAL:   eject(flit, tick_before, tick_after, switch_step, cycle);
        default:     ;
      endcase
      return direction;
    endfunction

    // ------------------------------------------------------------------------
    // Population map
    // ------------------------------------------------------------------------

    function void eject(logic [31:0] flit, int tick_before, int tick_after, int switch_step,
                        longint cycle);
      logic [15:0] population;
      logic [31:0] entry;
      population = flit[15:0];
      if (!map_known[population[8:0]]) begin
        fail($sformatf("model: population %0d uses a map entry that was never written",
                       population));
        return;
      end
      entry = map_entry[population[8:0]];
      if (!entry[31] || entry[30:24] != population[15:9]) begin
        count(CNT_MAP_MISS, 1);
        return;
      end
      count(CNT_MAP_HIT, 1);
      for (int s = 0; s < SLICES; s++) begin
        if (entry[20 + s]) begin
          spike(s, int'(entry[19:12]), int'(flit[19:16]), tick_before, tick_after, switch_step,
                cycle);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Expansion
    // ------------------------------------------------------------------------

    function int spike_count(int slice, int index);
      return int'(descriptor[slice][index][31:22]);
    endfunction

    function int synapse_key(int slice, int index, int synapse);
      logic [63:0]  word;
      int           weight_base;
      int           address;
      logic [9:0]   neuron;
      logic [7:0]   weight;
      word        = descriptor[slice][index];
      weight_base = int'(word[11:2]) * 4;
      neuron      = word[21:12] + 10'(synapse * int'(word[36:32]));
      address     = word[41] ? weight_base : (weight_base + synapse) % 4096;
      if (!weight_known[slice][address / 16]) begin
        fail($sformatf("model: slice %0d descriptor %0d reads weight word %0d, never written",
                       slice, index, address / 16));
      end
      weight = weight_word[slice][address / 16][8 * (address % 16) +: 8];
      return event_key(neuron, weight);
    endfunction

    // The lane of an event follows from its position in the slot, which
    // depends on the order of the spikes before it. That order is known when
    // every spike of the slot wrote a multiple of four events, when the slot
    // took one spike, or when the bench says so.
    function void clear_slot_order(int slice, int slot);
      slot_spikes[slice][slot]  = 0;
      slot_shifted[slice][slot] = 1'b0;
      slot_ordered[slice][slot] = 1'b1;
    endfunction

    function void spike(int slice, int index, int tick, int tick_before, int tick_after,
                        int switch_step, longint cycle);
      int count_value;
      int delay;
      int slot;
      int written;
      int step_keys [$];
      if (!desc_known[slice][index]) begin
        fail($sformatf("model: slice %0d descriptor %0d was never written", slice, index));
        return;
      end
      count_value = spike_count(slice, index);
      delay       = int'(descriptor[slice][index][40:37]);
      slot        = (tick + delay) & 15;
      written     = 0;
      for (int step = 0; step * LANES < count_value; step++) begin
        step_keys.delete();
        for (int lane = 0; lane < LANES; lane++) begin
          if (step * LANES + lane < count_value) begin
            step_keys.push_back(synapse_key(slice, index, step * LANES + lane));
          end
        end
        written += insert_step(slice, tick, delay, step_keys,
                               (step < switch_step) ? tick_before : tick_after, cycle);
      end
      if (written > 0) begin
        slot_spikes[slice][slot]++;
        if (written % LANES != 0) begin
          slot_shifted[slice][slot] = 1'b1;
        end
        if (!order_known) begin
          slot_ordered[slice][slot] = 1'b0;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Tail update of one step
    // ------------------------------------------------------------------------

    // Returns the number of lanes written
    function int insert_step(int slice, int tick, int delay, int keys [$], int judge_tick,
                             longint cycle);
      int lanes;
      int slot;
      int room;
      int written;
      lanes   = keys.size();
      written = 0;
      if (((judge_tick - tick) & 15) >= delay) begin
        count(slice_counter(CNT_LATE, slice), lanes);
        return 0;
      end
      slot = (tick + delay) & 15;
      if (slot_pending(slice, slot)) begin
        count(slice_counter(CNT_BUSY, slice), lanes);
        return 0;
      end
      room = slot_rows[slice][slot] * ROW_EVENTS - slot_fill[slice][slot];
      if (lanes > room) begin
        if (free_rows[slice] > 0) begin
          free_rows[slice]--;
          if (free_rows[slice] < least_free[slice]) begin
            least_free[slice] = free_rows[slice];
          end
          slot_rows[slice][slot]++;
          room += ROW_EVENTS;
        end else if (rows_in_drain(slice)) begin
          fail($sformatf("model: slice %0d free list empty while a drain may return rows (bench timing)",
                         slice));
          report_ring(slice);
        end
      end
      for (int lane = 0; lane < lanes; lane++) begin
        if (lane < room) begin
          slot_events[slice][slot].push_back(keys[lane]);
          slot_fill[slice][slot]++;
          written++;
        end else begin
          count(slice_counter(CNT_FULL, slice), 1);
        end
      end
      return written;
    endfunction

    // Rows that a drain may already have read beyond those the model has
    // freed. The drain reads a row before any of its events is sent, and at
    // most IN_FLIGHT events are sent and not yet accepted.
    function bit rows_in_drain(int slice);
      sxr_round round;
      int       possible;
      foreach (rounds[slice][i]) begin
        round    = rounds[slice][i];
        possible = (round.accepted + IN_FLIGHT + ROW_EVENTS - 1) / ROW_EVENTS + 1;
        if (possible > round.rows) begin
          possible = round.rows;
        end
        if (possible > round.rows_freed) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A row is back on the free list once any of its events has been sent,
    // so ceil(accepted / 12) rows of a round are free at least
    function void free_read_rows(sxr_round round, int slice);
      int freed;
      freed = (round.accepted + ROW_EVENTS - 1) / ROW_EVENTS;
      if (freed > round.rows) begin
        freed = round.rows;
      end
      if (freed > round.rows_freed) begin
        free_rows[slice] += freed - round.rows_freed;
        round.rows_freed = freed;
      end
    endfunction

    // A slot is pending from its tick until its drain ends. The end is seen
    // only through the core port, so a state that the bench can't tell is an
    // error of the test, never a guess.
    function bit slot_pending(int slice, int slot);
      int unaccepted;
      unaccepted = 0;
      foreach (rounds[slice][i]) begin
        if (!rounds[slice][i].discarded) begin
          unaccepted += rounds[slice][i].remaining;
          if (rounds[slice][i].label == slot) begin
            if (rounds[slice][i].ended_cycle != 0) begin
              return 1'b0;
            end
            if (unaccepted <= IN_FLIGHT) begin
              fail($sformatf("model: slice %0d slot %0d may or may not be pending (bench timing)",
                             slice, slot));
            end
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // A round has surely ended once the rounds before it have, and every
    // event it still owes is either taken or held at the core pins. An empty
    // round ends a few cycles after the drain may open it.
    function void mark_ended(int slice, longint cycle);
      sxr_round round;
      longint   previous_end;
      longint   earliest;
      bit       label_shared;
      previous_end = 0;
      foreach (rounds[slice][i]) begin
        round = rounds[slice][i];
        if (round.discarded) begin
          previous_end = round.discard_cycle;
          continue;
        end
        if (round.ended_cycle == 0) begin
          earliest = (previous_end > round.open_cycle) ? previous_end : round.open_cycle;
          label_shared = 1'b0;
          for (int j = 0; j < i; j++) begin
            if (rounds[slice][j].label == round.label) begin
              label_shared = 1'b1;
            end
          end
          if (round.total == 0) begin
            if (cycle >= earliest + EMPTY_SETTLE) begin
              round.ended_cycle = cycle;
            end
          end else if (round.remaining == 0) begin
            round.ended_cycle = (round.last_accept > earliest) ? round.last_accept : earliest + 1;
          end else if (!label_shared && held_label[slice] == round.label
                       && held_count[slice] == round.remaining) begin
            round.ended_cycle = cycle;
          end
        end
        if (round.ended_cycle == 0) begin
          return;
        end
        previous_end = round.ended_cycle;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Tick
    // ------------------------------------------------------------------------

    // The slot of the new T is opened, or discarded and opened again

    function void advance_tick(longint cycle);
      sxr_round round;
      tick_now = (tick_now + 1) & 15;
      for (int s = 0; s < SLICES; s++) begin
        if (slot_pending(s, tick_now)) begin
          discard(s, tick_now, cycle);
        end
        round = new(tick_now, cycle);
        foreach (slot_events[s][tick_now][i]) begin
          round.count[slot_events[s][tick_now][i]]++;
          round.lane_count[lane_key(i % LANES, slot_events[s][tick_now][i])]++;
        end
        round.lanes_known = slot_spikes[s][tick_now] <= 1 || !slot_shifted[s][tick_now]
                            || slot_ordered[s][tick_now];
        clear_slot_order(s, tick_now);
        round.total     = slot_fill[s][tick_now];
        round.remaining = slot_fill[s][tick_now];
        round.rows      = slot_rows[s][tick_now];
        rounds[s].push_back(round);
        slot_events[s][tick_now].delete();
        slot_fill[s][tick_now] = 0;
        slot_rows[s][tick_now] = 0;
      end
    endfunction

    function void discard(int slice, int slot, longint cycle);
      foreach (rounds[slice][i]) begin
        if (!rounds[slice][i].discarded && rounds[slice][i].label == slot) begin
          rounds[slice][i].discarded     = 1'b1;
          rounds[slice][i].discard_cycle = cycle;
          free_rows[slice] += rounds[slice][i].rows - rounds[slice][i].rows_freed;
          rounds[slice][i].rows       = 0;
          rounds[slice][i].rows_freed = 0;
          count(slice_counter(CNT_DISCARD, slice), 1);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Drain, as seen at the core port
    // ------------------------------------------------------------------------

    // The core stalled a valid lane or took an event, so the drain is not
    // known to be idle
    function void note_activity(int slice, longint cycle);
      quiet_since[slice] = cycle;
    endfunction

    function void note_held(int slice, int count_value, int label);
      held_count[slice] = count_value;
      held_label[slice] = label;
    endfunction

    function void accept(int slice, int lane, logic [9:0] neuron, logic [7:0] weight,
                         int tick, longint cycle);
      int       key;
      sxr_round head;
      key = event_key(neuron, weight);
      quiet_since[slice] = cycle;
      forever begin
        if (rounds[slice].size() == 0) begin
          fail($sformatf("core %0d lane %0d: event neuron %0d weight %0d tick %0d not expected (cycle %0d)",
                         slice, lane, neuron, weight, tick, cycle));
          return;
        end
        head = rounds[slice][0];
        if (head.label == tick && (head.remaining > 0 || head.discarded)) begin
          if (head.count.exists(key) && head.count[key] > 0) begin
            if (head.lane_count.exists(lane_key(lane, key)) && head.lane_count[lane_key(lane, key)] > 0) begin
              head.lane_count[lane_key(lane, key)]--;
            end else if (head.lanes_known) begin
              fail($sformatf("core %0d lane %0d: event neuron %0d weight %0d of tick %0d belongs on another lane (cycle %0d)",
                             slice, lane, neuron, weight, tick, cycle));
            end
            head.count[key]--;
            head.accepted++;
            head.last_accept = cycle;
            if (!head.discarded) begin
              head.remaining--;
              free_read_rows(head, slice);
            end
            delivered[slice]++;
          end else begin
            fail($sformatf("core %0d lane %0d: event neuron %0d weight %0d not in tick %0d (cycle %0d)",
                           slice, lane, neuron, weight, tick, cycle));
          end
          return;
        end
        if (head.discarded || head.remaining == 0) begin
          close_head(slice);
        end else begin
          fail($sformatf("core %0d lane %0d: event of tick %0d while tick %0d still has %0d events (cycle %0d)",
                         slice, lane, tick, head.label, head.remaining, cycle));
          return;
        end
      end
    endfunction

    function void close_head(int slice);
      if (rounds[slice][0].discarded) begin
        discarded_delivered[slice] += rounds[slice][0].accepted;
      end
      free_rows[slice] += rounds[slice][0].rows - rounds[slice][0].rows_freed;
      rounds[slice].pop_front();
    endfunction

    // Rounds that are fully accepted and quiet are closed, once a cycle
    function void update(longint cycle);
      sxr_round head;
      for (int s = 0; s < SLICES; s++) begin
        mark_ended(s, cycle);
        while (rounds[s].size() > 0) begin
          head = rounds[s][0];
          if (head.discarded && cycle - head.discard_cycle >= 4 * SETTLE
              && cycle - quiet_since[s] >= 4 * SETTLE) begin
            close_head(s);
          end else if (!head.discarded && head.remaining == 0 && cycle - head.open_cycle >= SETTLE
                       && cycle - quiet_since[s] >= SETTLE) begin
            close_head(s);
          end else begin
            break;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the bench
    // ------------------------------------------------------------------------

    function int outstanding(int slice);
      int total;
      total = 0;
      foreach (rounds[slice][i]) begin
        if (!rounds[slice][i].discarded) begin
          total += rounds[slice][i].remaining;
        end
      end
      return total;
    endfunction

    function int stored(int slice);
      int total;
      total = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        total += slot_fill[slice][slot];
      end
      return total;
    endfunction

    function void report_ring(int slice);
      string line;
      line = $sformatf("  slice %0d at T %0d: %0d rows free; slots", slice, tick_now, free_rows[slice]);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_fill[slice][slot] != 0) begin
          line = {line, $sformatf(" %0d:%0d/%0d", slot, slot_fill[slice][slot], slot_rows[slice][slot])};
        end
      end
      $display("%s", line);
      foreach (rounds[slice][i]) begin
        $display("  round of tick %0d: %0d events, %0d accepted, %0d rows, %0d freed%s",
                 rounds[slice][i].label, rounds[slice][i].total, rounds[slice][i].accepted,
                 rounds[slice][i].rows, rounds[slice][i].rows_freed,
                 rounds[slice][i].discarded ? ", discarded" : "");
      end
    endfunction

    function void report_outstanding();
      for (int s = 0; s < SLICES; s++) begin
        foreach (rounds[s][i]) begin
          if (!rounds[s][i].discarded && rounds[s][i].remaining > 0) begin
            fail($sformatf("core %0d: tick %0d still misses %0d of %0d events",
                           s, rounds[s][i].label, rounds[s][i].remaining, rounds[s][i].total));
          end
        end
      end
    endfunction

  endclass

endpackage

// ============================================================================
// qinling_sxr_tb.sv   Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module qinling_sxr_tb;

  import sxr_model::*;

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================

  real         period_ns;
  string       test_name;
  int unsigned seed;

  logic clk;
  logic pclk;

  initial begin
    clk       = 1'b0;
    period_ns = 0.9372;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The APB clock starts out of phase with clk, as it would on silicon
  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n;
  logic        presetn;
  logic        tick;

  logic [31:0] mesh_in_flit    [4];
  logic        mesh_in_valid   [4];
  logic        mesh_in_credit  [4];
  logic [31:0] mesh_out_flit   [4];
  logic        mesh_out_valid  [4];
  logic        mesh_out_credit [4];

  logic [31:0] inj_flit        [4];
  logic        inj_valid       [4];
  logic        inj_ready       [4];

  logic [3:0]  evt_valid       [4];
  logic [3:0]  evt_ready       [4];
  logic [39:0] evt_neuron      [4];
  logic [31:0] evt_weight      [4];
  logic [3:0]  evt_tick        [4];

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  qinling_sxr dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .tick              (tick),

    .mesh_n_in_flit    (mesh_in_flit[0]),
    .mesh_n_in_valid   (mesh_in_valid[0]),
    .mesh_n_in_credit  (mesh_in_credit[0]),
    .mesh_n_out_flit   (mesh_out_flit[0]),
    .mesh_n_out_valid  (mesh_out_valid[0]),
    .mesh_n_out_credit (mesh_out_credit[0]),
    .mesh_e_in_flit    (mesh_in_flit[1]),
    .mesh_e_in_valid   (mesh_in_valid[1]),
    .mesh_e_in_credit  (mesh_in_credit[1]),
    .mesh_e_out_flit   (mesh_out_flit[1]),
    .mesh_e_out_valid  (mesh_out_valid[1]),
    .mesh_e_out_credit (mesh_out_credit[1]),
    .mesh_s_in_flit    (mesh_in_flit[2]),
    .mesh_s_in_valid   (mesh_in_valid[2]),
    .mesh_s_in_credit  (mesh_in_credit[2]),
    .mesh_s_out_flit   (mesh_out_flit[2]),
    .mesh_s_out_valid  (mesh_out_valid[2]),
    .mesh_s_out_credit (mesh_out_credit[2]),
    .mesh_w_in_flit    (mesh_in_flit[3]),
    .mesh_w_in_valid   (mesh_in_valid[3]),
    .mesh_w_in_credit  (mesh_in_credit[3]),
    .mesh_w_out_flit   (mesh_out_flit[3]),
    .mesh_w_out_valid  (mesh_out_valid[3]),
    .mesh_w_out_credit (mesh_out_credit[3]),

    .core0_inj_flit    (inj_flit[0]),
    .core0_inj_valid   (inj_valid[0]),
    .core0_inj_ready   (inj_ready[0]),
    .core1_inj_flit    (inj_flit[1]),
    .core1_inj_valid   (inj_valid[1]),
    .core1_inj_ready   (inj_ready[1]),
    .core2_inj_flit    (inj_flit[2]),
    .core2_inj_valid   (inj_valid[2]),
    .core2_inj_ready   (inj_ready[2]),
    .core3_inj_flit    (inj_flit[3]),
    .core3_inj_valid   (inj_valid[3]),
    .core3_inj_ready   (inj_ready[3]),

    .core0_evt_valid   (evt_valid[0]),
    .core0_evt_ready   (evt_ready[0]),
    .core0_evt_neuron  (evt_neuron[0]),
    .core0_evt_weight  (evt_weight[0]),
    .core0_evt_tick    (evt_tick[0]),
    .core1_evt_valid   (evt_valid[1]),
    .core1_evt_ready   (evt_ready[1]),
    .core1_evt_neuron  (evt_neuron[1]),
    .core1_evt_weight  (evt_weight[1]),
    .core1_evt_tick    (evt_tick[1]),
    .core2_evt_valid   (evt_valid[2]),
    .core2_evt_ready   (evt_ready[2]),
    .core2_evt_neuron  (evt_neuron[2]),
    .core2_evt_weight  (evt_weight[2]),
    .core2_evt_tick    (evt_tick[2]),
    .core3_evt_valid   (evt_valid[3]),
    .core3_evt_ready   (evt_ready[3]),
    .core3_evt_neuron  (evt_neuron[3]),
    .core3_evt_weight  (evt_weight[3]),
    .core3_evt_tick    (evt_tick[3]),

    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),

    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int     NONE          = -1;
  localparam longint FAR           = 64'h7fff_ffff_ffff;
  localparam int     LINK_CREDITS  = 8;
  localparam int     SPIKE_LATENCY = 9;

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_TARGET  = 12'h010;
  localparam logic [11:0] REG_INDEX   = 12'h014;
  localparam logic [11:0] REG_COMMAND = 12'h018;
  localparam logic [11:0] REG_DATA0   = 12'h020;

  localparam int KIND_MAP        = 0;
  localparam int KIND_DESCRIPTOR = 1;
  localparam int KIND_WEIGHTS    = 2;
  localparam int KIND_LINK       = 3;
  localparam int KIND_COUNTER    = 4;

  sxr_tile_model model;

  longint      cycle;
  int unsigned random_state;

  // Resets as seen by the bench
  bit          core_in_reset;
  longint      reset_assert_cycle;

  // Edges of the next tick pulse and of the T advance that it causes
  longint      pending_tick_edge;
  longint      pending_advance_edge;
  longint      last_advance_edge;
  int          tick_period;
  bit          auto_tick;
  int          advances;

  // Mesh inputs, driven as the upstream neighbor
  logic [31:0] mesh_tx        [4][$];
  int          sender_credits [4];
  bit          exact_mesh     [4];
  logic [31:0] exact_mesh_flit[4];
  longint      exact_mesh_edge[4];
  logic [31:0] absent_tx      [4][$];
  int          mesh_gap_pct;

  // Mesh outputs, taken as the downstream neighbor
  int          expected_out   [4][bit [31:0]];
  int          expected_total [4];
  int          received       [4];
  int          credits_back   [4];
  bit          credit_pulse   [4];
  longint      credit_due     [4][$];
  bit          hold_credits   [4];
  int          credit_delay_max;
  bit          stray_credits  [4];

  // Injection ports
  logic [31:0] inj_tx         [4][$];
  bit          exact_inj      [4];
  logic [31:0] exact_inj_flit [4];
  longint      exact_inj_edge [4];
  int          inj_gap_pct;

  // Event ports
  int          ready_low_pct  [4];
  bit          ready_hold_low [4];
  bit          lane_hold_low  [4][4];
  int          taken_by_lane  [4][4][16];
  bit          lane_held      [4][4];
  logic [17:0] lane_held_data [4][4];
  logic [3:0]  lane_held_tick [4][4];
  logic [3:0]  last_evt_valid [4];
  logic [3:0]  last_evt_tick  [4];
  longint      accepted_total;

  // Events of a core scored by its own test
  typedef struct {
    int         lane;
    logic [9:0] neuron;
    logic [7:0] weight;
    int         label;
    longint     taken_edge;
  } taken_event_t;

  bit           unscored_core  [4];
  taken_event_t unscored_taken [$];

  // Links whose enable is being written
  logic [3:0]  link_changing;

  // Flits seen on one mesh output while its arbiter is checked
  bit          order_on;
  int          order_output;
  int          order_sources [$];

  // Counter values taken out by clearing reads
  logic [31:0] counter_taken  [COUNTERS];

  // Expansion estimate of each slice, for timing margins
  longint      busy_until     [4];
  int          risk_margin;

  // Progress watchdog
  longint      last_progress;
  longint      run_limit;

  // Traffic generator
  bit          gen_on;
  int          gen_transit_pct;
  int          gen_spike_pct;
  int          gen_offmesh_pct;
  logic [7:0]  gen_sources;
  logic [7:0]  gen_spike_sources;
  logic [3:0]  gen_avoid;
  int          gen_late_pct;
  int          gen_margin;
  logic [15:0] gen_pops [$];
  int unsigned flit_serial;

  // Workload generator
  bit          work_on;
  real         work_rate;
  longint      work_start;
  longint      work_events    [4];
  logic [15:0] work_pop_near  [$];
  logic [15:0] work_pop_far   [$];
  int          work_source;

  // APB register shadows
  logic [31:0] shadow_target;
  logic [31:0] shadow_index;
  logic [31:0] shadow_data    [4];
  bit          shadow_valid;
  int          commands_since_apb_reset;
  bit          apb_check_waits;
  bit          bench_ready;

  initial begin
    cycle                    = 0;
    random_state             = 32'h1234_5678;
    core_in_reset            = 1'b1;
    reset_assert_cycle       = 0;
    pending_tick_edge        = 0;
    pending_advance_edge     = 0;
    last_advance_edge        = 0;
    tick_period              = 0;
    auto_tick                = 1'b0;
    advances                 = 0;
    mesh_gap_pct             = 0;
    credit_delay_max         = 4;
    inj_gap_pct              = 0;
    accepted_total           = 0;
    link_changing            = 4'b0000;
    order_on                 = 1'b0;
    order_output             = 0;
    risk_margin              = 24;
    last_progress            = 0;
    run_limit                = 400000;
    gen_on                   = 1'b0;
    gen_transit_pct          = 0;
    gen_spike_pct            = 0;
    gen_offmesh_pct          = 0;
    gen_sources              = 8'hff;
    gen_spike_sources        = 8'hff;
    gen_avoid                = 4'b0000;
    gen_late_pct             = 0;
    gen_margin               = 120;
    flit_serial              = 0;
    work_on                  = 1'b0;
    work_rate                = 0.0;
    work_start               = 0;
    work_source              = 0;
    shadow_valid             = 1'b0;
    shadow_target            = '0;
    shadow_index             = '0;
    commands_since_apb_reset = 0;
    apb_check_waits          = 1'b1;
    bench_ready              = 1'b0;
    for (int i = 0; i < 4; i++) begin
      sender_credits[i]  = LINK_CREDITS;
      exact_mesh[i]      = 1'b0;
      exact_mesh_flit[i] = '0;
      exact_mesh_edge[i] = 0;
      expected_total[i]  = 0;
      received[i]        = 0;
      credits_back[i]    = 0;
      credit_pulse[i]    = 1'b0;
      hold_credits[i]    = 1'b0;
      stray_credits[i]   = 1'b0;
      exact_inj[i]       = 1'b0;
      exact_inj_flit[i]  = '0;
      exact_inj_edge[i]  = 0;
      ready_low_pct[i]   = 0;
      ready_hold_low[i]  = 1'b0;
      unscored_core[i]   = 1'b0;
      busy_until[i]      = 0;
      work_events[i]     = 0;
      last_evt_valid[i]  = '0;
      last_evt_tick[i]   = '0;
      shadow_data[i]     = '0;
      for (int l = 0; l < 4; l++) begin
        lane_held[i][l]      = 1'b0;
        lane_held_data[i][l] = '0;
        lane_held_tick[i][l] = '0;
        lane_hold_low[i][l]  = 1'b0;
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      counter_taken[i] = '0;
    end
    clear_taken_by_lane();
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic void clear_taken_by_lane();
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 4; l++) begin
        for (int t = 0; t < 16; t++) begin
          taken_by_lane[c][l][t] = 0;
        end
      end
    end
  endfunction

  function automatic longint next_advance_edge();
    if (pending_advance_edge != 0) begin
      return pending_advance_edge;
    end
    if (pending_tick_edge != 0) begin
      return pending_tick_edge + 2;
    end
    return FAR;
  endfunction

  function automatic bit link_usable(int direction);
    return model.link_enable[direction] && !link_changing[direction] && !core_in_reset;
  endfunction

  // ==========================================================================
  // Capture of a flit at an input
  // ==========================================================================

  // Estimate when each slice runs the steps of an ejected spike, assuming
  // the slice expands one step a cycle and starts SPIKE_LATENCY edges after
  // the capture. Returns the edge that ends the last tail update.
  function automatic longint estimate_spike(logic [31:0] flit, longint capture);
    logic [31:0] entry;
    longint      last;
    longint      start;
    int          steps;
    last  = 0;
    entry = model.map_entry[flit[8:0]];
    if (!model.map_known[flit[8:0]] || !entry[31] || entry[30:24] != flit[15:9]) begin
      return 0;
    end
    for (int s = 0; s < 4; s++) begin
      if (entry[20 + s]) begin
        steps = (model.spike_count(s, int'(entry[19:12])) + 3) / 4;
        if (steps == 0) begin
          steps = 1;
        end
        start = (capture + SPIKE_LATENCY > busy_until[s]) ? capture + SPIKE_LATENCY : busy_until[s];
        busy_until[s] = start + steps;
        if (start + steps > last) begin
          last = start + steps;
        end
      end
    end
    return last;
  endfunction

  // A spike that crosses a tick edge is harmless when every slice judges it
  // the same way against the old and the new T
  function automatic bit straddle_harmless(logic [31:0] flit);
    logic [31:0] entry;
    int          delay;
    int          label;
    int          now;
    entry = model.map_entry[flit[8:0]];
    label = int'(flit[19:16]);
    now   = model.tick_now;
    for (int s = 0; s < 4; s++) begin
      if (entry[20 + s]) begin
        delay = int'(model.descriptor[s][entry[19:12]][40:37]);
        if ((((now - label) & 15) >= delay) != (((now + 1 - label) & 15) >= delay)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void take(logic [31:0] flit, longint capture, bit exact, string source);
    logic [31:0] next_flit;
    int          direction;
    longint      advance;
    longint      last_step;
    int          switch_step;
    logic [31:0] ignored;

    advance     = next_advance_edge();
    switch_step = 1 << 30;
    direction   = model.route(flit, ignored);
    if (direction >= 0 && direction < 4 && link_changing[direction]) begin
      fail($sformatf("bench: flit %h from %s routed to link %0d while its enable changes",
                     flit, source, direction));
    end

    // Judge each step against the T of its tail-update cycle
    if (direction == DIR_LOCAL) begin
      last_step = estimate_spike(flit, capture);
      if (exact) begin
        if (advance != FAR) begin
          switch_step = int'(advance - (capture + SPIKE_LATENCY));
          if (switch_step < 0) begin
            switch_step = 0;
          end
        end
      end else if (last_step != 0 && last_step + risk_margin > advance) begin
        if (last_step + risk_margin > advance + tick_period || !straddle_harmless(flit)) begin
          fail($sformatf("bench: spike %h from %s captured at %0d ends near the tick edge %0d",
                         flit, source, capture, advance));
        end
      end
    end

    direction = model.take_flit(flit, next_flit, model.tick_now, (model.tick_now + 1) & 15,
                                switch_step, capture);
    if (direction < 4) begin
      expected_out[direction][next_flit]++;
      expected_total[direction]++;
    end
    last_progress = cycle;
  endfunction

  // ==========================================================================
  // Core reset as seen by the bench
  // ==========================================================================

  // Power-up. Both resets stand high at time 0 and fall before the first
  // clock edge, so that each synchronizer is cleared by an edge of its reset
  // whatever state the simulator starts the design in. The bench checks
  // nothing before that fall.
  localparam real power_up_ns = 0.1;

  initial begin
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(power_up_ns);
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  always @(negedge rst_n) begin
    reset_assert_cycle = cycle;
  end

  // The ports go quiet as rst_n falls, not at the next edge of clk. Samples
  // are taken from just after the fall across that edge, and an injection
  // offered there must not be taken.
  always @(negedge rst_n) begin
    if (bench_ready) begin
      for (int sample = 0; sample < 5; sample++) begin
        #0.02;
        check_quiet_ports($sformatf("%0.2f ns after rst_n fell", 0.02 + 0.1 * sample));
        #0.08;
      end
    end
  end

  function automatic void enter_core_reset();
    core_in_reset = 1'b1;
    model.reset_core(cycle);
    pending_tick_edge    = 0;
    pending_advance_edge = 0;
    auto_tick            = 1'b0;
    for (int d = 0; d < 4; d++) begin
      mesh_tx[d].delete();
      absent_tx[d].delete();
      expected_out[d].delete();
      expected_total[d] = 0;
      sender_credits[d] = LINK_CREDITS;
      received[d]       = 0;
      credits_back[d]   = 0;
      credit_due[d].delete();
      exact_mesh[d]     = 1'b0;
      exact_inj[d]      = 1'b0;
      busy_until[d]     = 0;
      last_evt_valid[d] = '0;
      for (int l = 0; l < 4; l++) begin
        lane_held[d][l] = 1'b0;
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      counter_taken[i] = '0;
    end
  endfunction

  // ==========================================================================
  // Cycle engine
  // ==========================================================================

  // Every input is driven at the falling edge of clk and sampled by the
  // design at the next rising edge.

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    engine_step();
  end

  task automatic engine_step();
    if ($realtime < power_up_ns) begin
      return;
    end

    // Reset state
    if (!rst_n && !core_in_reset) begin
      enter_core_reset();
    end else if (rst_n && core_in_reset) begin
      core_in_reset = 1'b0;
    end
    if (!rst_n && cycle > reset_assert_cycle) begin
      check_quiet_in_reset();
    end

    // Tick bookkeeping
    if (pending_advance_edge != 0 && cycle == pending_advance_edge) begin
      model.advance_tick(cycle);
      last_advance_edge    = cycle;
      pending_advance_edge = 0;
      advances++;
    end
    if (pending_tick_edge != 0 && cycle == pending_tick_edge) begin
      pending_advance_edge = cycle + 2;
      pending_tick_edge    = auto_tick ? cycle + tick_period : 0;
    end

    if (!core_in_reset) begin
      monitor_events();
      monitor_mesh_out();
      drive_mesh_in();
      drive_injection();
      run_generator();
      run_workload();
    end else begin
      for (int d = 0; d < 4; d++) begin
        mesh_in_valid[d]   = 1'b0;
        mesh_out_credit[d] = 1'b0;
        evt_ready[d]       = 4'b0000;

        // A neighbor that missed this reset may still send
        if (absent_tx[d].size() > 0) begin
          mesh_in_valid[d] = 1'b1;
          mesh_in_flit[d]  = absent_tx[d].pop_front();
        end
      end
      drive_injection_in_reset();
    end

    tick = (!core_in_reset && pending_tick_edge != 0 && pending_tick_edge == cycle + 1);
    model.update(cycle);
    check_progress();
  endtask

  // No credit, ready or valid output is high in core reset
  function automatic void check_quiet_in_reset();
    check_quiet_ports($sformatf("cycle %0d", cycle));
  endfunction

  function automatic void check_quiet_ports(string when);
    if (rst_n !== 1'b0) begin
      return;
    end
    for (int i = 0; i < 4; i++) begin
      if (mesh_in_credit[i] === 1'b1 || mesh_out_valid[i] === 1'b1) begin
        fail($sformatf("link %0d: credit or valid high in core reset (%s)", i, when));
      end
      if (inj_ready[i] === 1'b1) begin
        fail($sformatf("core %0d: injection ready high in core reset%s (%s)", i,
                       inj_valid[i] === 1'b1 ? ", flit offered" : "", when));
      end
      if (evt_valid[i] !== 4'b0000) begin
        fail($sformatf("core %0d: event valid %b in core reset (%s)", i, evt_valid[i], when));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Event ports
  // --------------------------------------------------------------------------

  function automatic void monitor_events();
    logic [3:0]  ready_next;
    logic [9:0]  neuron;
    logic [7:0]  weight;
    bit          stalled;
    int          held;
    for (int c = 0; c < 4; c++) begin
      ready_next = 4'b0000;
      for (int l = 0; l < 4; l++) begin
        ready_next[l] = !ready_hold_low[c] && !lane_hold_low[c][l] && !chance(ready_low_pct[c]);
      end
      stalled = 1'b0;
      held    = 0;
      if (evt_tick[c] != last_evt_tick[c] && last_evt_valid[c] != 4'b0000) begin
        fail($sformatf("core %0d: evt_tick changed from %0d to %0d while a lane was valid (cycle %0d)",
                       c, last_evt_tick[c], evt_tick[c], cycle));
      end
      last_evt_valid[c] = evt_valid[c];
      last_evt_tick[c]  = evt_tick[c];
      for (int l = 0; l < 4; l++) begin
        neuron = evt_neuron[c][10 * l +: 10];
        weight = evt_weight[c][8 * l +: 8];
        if (evt_valid[c][l] === 1'b1) begin
          if (lane_held[c][l] && (lane_held_data[c][l] != {neuron, weight}
                                  || lane_held_tick[c][l] != evt_tick[c])) begin
            fail($sformatf("core %0d lane %0d: event changed while valid and not taken (cycle %0d)",
                           c, l, cycle));
          end
          if (ready_next[l]) begin
            if (unscored_core[c]) begin
              unscored_taken.push_back('{l, neuron, weight, int'(evt_tick[c]), cycle + 1});
            end else begin
              model.accept(c, l, neuron, weight, int'(evt_tick[c]), cycle);
            end
            accepted_total++;
            taken_by_lane[c][l][evt_tick[c]]++;
            lane_held[c][l] = 1'b0;
            last_progress   = cycle;
          end else begin
            lane_held[c][l]      = 1'b1;
            lane_held_data[c][l] = {neuron, weight};
            lane_held_tick[c][l] = evt_tick[c];
            stalled              = 1'b1;
            held++;
          end
        end else begin
          if (lane_held[c][l]) begin
            fail($sformatf("core %0d lane %0d: valid dropped before the event was taken (cycle %0d)",
                           c, l, cycle));
          end
          lane_held[c][l] = 1'b0;
        end
      end
      if (!unscored_core[c] && (stalled || evt_valid[c] != 4'b0000)) begin
        model.note_activity(c, cycle);
      end
      if (!unscored_core[c]) begin
        model.note_held(c, held, int'(evt_tick[c]));
      end
      evt_ready[c] = ready_next;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Mesh outputs
  // --------------------------------------------------------------------------

  function automatic void monitor_mesh_out();
    logic [31:0] flit;
    int          usable;
    for (int d = 0; d < 4; d++) begin
      if (mesh_out_valid[d] === 1'b1) begin
        flit = mesh_out_flit[d];
        received[d]++;
        last_progress = cycle;
        if (!model.link_enable[d] && !link_changing[d]) begin
          fail($sformatf("link %0d: flit %h sent on an absent link (cycle %0d)", d, flit, cycle));
        end

        // A pulse driven at the last falling edge can't have been seen yet
        usable = credits_back[d] - (credit_pulse[d] ? 1 : 0);
        if (received[d] - usable > LINK_CREDITS) begin
          fail($sformatf("link %0d: flit %h sent without a credit (cycle %0d)", d, flit, cycle));
        end
        if (order_on && d == order_output) begin
          order_sources.push_back(int'(flit[15:12]));
        end
        if (expected_out[d].exists(flit)) begin
          expected_out[d][flit]--;
          if (expected_out[d][flit] == 0) begin
            expected_out[d].delete(flit);
          end
          expected_total[d]--;
        end else begin
          fail($sformatf("link %0d: unexpected flit %h (cycle %0d)", d, flit, cycle));
        end
        credit_due[d].push_back(cycle + longint'(pick(1, credit_delay_max)));
      end

      // One credit pulse a cycle at most
      credit_pulse[d] = 1'b0;
      if (!hold_credits[d] && credit_due[d].size() > 0 && credit_due[d][0] <= cycle) begin
        void'(credit_due[d].pop_front());
        credit_pulse[d] = 1'b1;
        credits_back[d]++;
      end
      mesh_out_credit[d] = credit_pulse[d] || (stray_credits[d] && chance(30));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Mesh inputs
  // --------------------------------------------------------------------------

  function automatic void drive_mesh_in();
    logic [31:0] flit;
    for (int d = 0; d < 4; d++) begin
      if (mesh_in_credit[d] === 1'b1) begin
        if (!model.link_enable[d] && !link_changing[d]) begin
          fail($sformatf("link %0d: credit returned on an absent link (cycle %0d)", d, cycle));
        end else begin
          sender_credits[d]++;
          if (sender_credits[d] > LINK_CREDITS) begin
            fail($sformatf("link %0d: more than %0d credits returned (cycle %0d)",
                           d, LINK_CREDITS, cycle));
          end
        end
      end
      mesh_in_valid[d] = 1'b0;
      mesh_in_flit[d]  = next_random();
      if (exact_mesh[d] && exact_mesh_edge[d] == cycle + 1) begin
        if (!link_usable(d) || sender_credits[d] == 0) begin
          fail($sformatf("bench: link %0d can't send its timed flit", d));
        end
        mesh_in_valid[d] = 1'b1;
        mesh_in_flit[d]  = exact_mesh_flit[d];
        sender_credits[d]--;
        exact_mesh[d] = 1'b0;
        take(exact_mesh_flit[d], cycle + 1, 1'b1, $sformatf("link %0d", d));
      end else if (link_usable(d) && !exact_mesh[d] && mesh_tx[d].size() > 0
                   && sender_credits[d] > 0 && !chance(mesh_gap_pct)) begin
        flit = mesh_tx[d].pop_front();
        mesh_in_valid[d] = 1'b1;
        mesh_in_flit[d]  = flit;
        sender_credits[d]--;
        take(flit, cycle + 1, 1'b0, $sformatf("link %0d", d));
      end else if (!model.link_enable[d] && !link_changing[d] && absent_tx[d].size() > 0) begin
        mesh_in_valid[d] = 1'b1;
        mesh_in_flit[d]  = absent_tx[d].pop_front();
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Injection ports
  // --------------------------------------------------------------------------

  function automatic void drive_injection();
    for (int c = 0; c < 4; c++) begin
      if (exact_inj[c] && exact_inj_edge[c] == cycle + 1) begin
        if (inj_ready[c] !== 1'b1) begin
          fail($sformatf("bench: core %0d injection not ready for its timed flit", c));
        end
        inj_valid[c] = 1'b1;
        inj_flit[c]  = exact_inj_flit[c];
        exact_inj[c] = 1'b0;
        take(exact_inj_flit[c], cycle + 1, 1'b1, $sformatf("core %0d", c));
      end else if (!exact_inj[c] && inj_tx[c].size() > 0
                   && (inj_valid[c] || !chance(inj_gap_pct))) begin
        inj_valid[c] = 1'b1;
        inj_flit[c]  = inj_tx[c][0];
        if (inj_ready[c] === 1'b1) begin
          void'(inj_tx[c].pop_front());
          take(inj_flit[c], cycle + 1, 1'b0, $sformatf("core %0d", c));
        end
      end else begin
        inj_valid[c] = 1'b0;
        inj_flit[c]  = next_random();
      end
    end
  endfunction

  // A flit may be offered during reset, when ready must stay low
  function automatic void drive_injection_in_reset();
    for (int c = 0; c < 4; c++) begin
      inj_valid[c] = (inj_tx[c].size() > 0);
      inj_flit[c]  = (inj_tx[c].size() > 0) ? inj_tx[c][0] : 32'h0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Progress watchdog
  // --------------------------------------------------------------------------

  function automatic bit traffic_outstanding();
    for (int i = 0; i < 4; i++) begin
      if (expected_total[i] != 0 || mesh_tx[i].size() != 0 || inj_tx[i].size() != 0
          || model.outstanding(i) != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_progress();
    if (traffic_outstanding() && cycle - last_progress > 6000 && !core_in_reset) begin
      fail($sformatf("watchdog: no progress for 6000 cycles (cycle %0d)", cycle));
      report_state();
      finish_run();
    end
    if (!traffic_outstanding()) begin
      last_progress = cycle;
    end
    if (cycle > run_limit) begin
      fail($sformatf("watchdog: run limit of %0d cycles reached", run_limit));
      report_state();
      finish_run();
    end
  endfunction

  function automatic void report_state();
    for (int i = 0; i < 4; i++) begin
      $display("  link %0d: %0d flits expected, %0d queued, %0d credits held by the bench sender",
               i, expected_total[i], mesh_tx[i].size(), sender_credits[i]);
      $display("  core %0d: %0d events outstanding, %0d queued injections", i,
               model.outstanding(i), inj_tx[i].size());
    end
  endfunction

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  function automatic logic [31:0] transit_flit();
    int dx;
    int dy;
    int direction;
    do begin
      dx = pick(-7, 7);
      dy = pick(-3, 3);
      if (dx == 0 && dy == 0) begin
        dy = 1;
      end
      direction = (dx > 0) ? DIR_EAST : (dx < 0) ? DIR_WEST : (dy > 0) ? DIR_NORTH : DIR_SOUTH;
    end while (gen_avoid[direction]);
    flit_serial++;
    return flit_word(16'(flit_serial), pick(0, 15), dx, dy, 5'(next_random()));
  endfunction

  function automatic logic [31:0] offmesh_flit();
    flit_serial++;
    if (chance(50)) begin
      return flit_word(16'(flit_serial), pick(0, 15), -8, pick(-3, 3), 5'(next_random()));
    end
    return flit_word(16'(flit_serial), pick(0, 15), pick(-7, 7), -4, 5'(next_random()));
  endfunction

  function automatic logic [31:0] spike_flit(logic [15:0] population, int age);
    return flit_word(population, (model.tick_now - age) & 15, 0, 0, 5'(next_random()));
  endfunction

  function automatic void enqueue(int source, logic [31:0] flit);
    if (source < 4) begin
      mesh_tx[source].push_back(flit);
    end else begin
      inj_tx[source - 4].push_back(flit);
    end
  endfunction

  function automatic int pick_source(logic [7:0] allowed);
    int source;
    for (int tries = 0; tries < 16; tries++) begin
      source = pick(0, 7);
      if (allowed[source] && (source >= 4 || link_usable(source))) begin
        if ((source < 4 && mesh_tx[source].size() < 4)
            || (source >= 4 && inj_tx[source - 4].size() < 3)) begin
          return source;
        end
      end
    end
    return NONE;
  endfunction

  // Spikes stay away from tick edges so that every judgement is certain
  function automatic bit spike_window_open();
    return cycle > last_advance_edge + 4 && cycle + gen_margin < next_advance_edge();
  endfunction

  function automatic void run_generator();
    int          source;
    int          age;
    logic [15:0] population;
    if (!gen_on) begin
      return;
    end
    if (chance(gen_transit_pct)) begin
      source = pick_source(gen_sources);
      if (source != NONE) begin
        enqueue(source, chance(gen_offmesh_pct) ? offmesh_flit() : transit_flit());
      end
    end
    if (gen_pops.size() > 0 && chance(gen_spike_pct) && spike_window_open()) begin
      source = pick_source(gen_spike_sources);
      if (source != NONE) begin
        population = gen_pops[pick(0, gen_pops.size() - 1)];
        age = chance(gen_late_pct) ? pick(5, 9) : 0;
        enqueue(source, spike_flit(population, age));
      end
    end
  endfunction

  // Every slice is offered work_rate events a cycle. A spike
  // is sent when the slices are about to need it, so that none waits in a
  // queue. Near the tick edge the bench takes a smaller spike, and then the
  // two-tick descriptor, so that no event is late and the ring holds little
  // more than one tick of events.
  function automatic void run_workload();
    longint      allowance;
    longint      ahead;
    int          count;
    logic [15:0] population;
    int          source;
    if (!work_on) begin
      return;
    end
    allowance = longint'(work_rate * real'(cycle - work_start));
    ahead     = cycle + 1 + SPIKE_LATENCY;
    for (int s = 0; s < 4; s++) begin
      if (work_events[s] > allowance || busy_until[s] > ahead + 3) begin
        return;
      end
      if (busy_until[s] > ahead) begin
        ahead = busy_until[s];
      end
    end
    population = work_pop_far[work_pop_far.size() - 1];
    foreach (work_pop_near[i]) begin
      count = model.spike_count(0, int'(model.map_entry[work_pop_near[i][8:0]][19:12]));
      if (ahead + count / 4 + risk_margin <= next_advance_edge()) begin
        population = work_pop_near[i];
        break;
      end
    end
    count = model.spike_count(0, int'(model.map_entry[population[8:0]][19:12]));
    source = NONE;
    for (int tries = 0; tries < 8 && source == NONE; tries++) begin
      work_source = (work_source + 1) % 8;
      if (work_source < 4 && link_usable(work_source) && mesh_tx[work_source].size() == 0
          && sender_credits[work_source] > 0) begin
        source = work_source;
      end
      if (work_source >= 4 && inj_tx[work_source - 4].size() == 0
          && inj_ready[work_source - 4] === 1'b1) begin
        source = work_source;
      end
    end
    if (source == NONE) begin
      return;
    end
    enqueue(source, spike_flit(population, 0));
    for (int s = 0; s < 4; s++) begin
      work_events[s] += count;
    end
  endfunction

  // ==========================================================================
  // APB agent
  // ==========================================================================

  // One process serves every register access, so that the window sequence
  // exists once in the compiled bench rather than at every call site.
  localparam int OP_TRANSFER = 0;
  localparam int OP_PREPARE  = 1;
  localparam int OP_COMMAND  = 2;
  localparam int OP_RESULT   = 3;
  localparam int OP_WRITE    = 4;
  localparam int OP_READ     = 5;
  localparam int OP_IDLE     = 6;

  typedef struct {
    int           op;
    bit           write;
    logic [11:0]  address;
    logic [3:0]   strobe;
    logic [127:0] data;
    int           kind;
    int           slice;
    int           index;
    int           words;
    bit           check_waits;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int           apb_posted;
  int           apb_served;
  logic [127:0] apb_result;
  bit           apb_error;
  logic [31:0]  apb_status;
  bit           apb_error_log [int];

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = '0;
    apb_posted  = 0;
    apb_served  = 0;
    apb_result  = '0;
    apb_error   = 1'b0;
    apb_status  = '0;
    forever begin
      @(posedge pclk);
      #1;
      while (apb_requests.size() > 0) begin
        apb_serve(apb_requests.pop_front());
        apb_error_log[apb_served] = apb_error;
        apb_served++;
      end
    end
  end

  always @(negedge pclk) begin
    if (presetn === 1'b0 && apb_pready === 1'b1) begin
      fail("APB: pready high while presetn is asserted");
    end
  end

  // --------------------------------------------------------------------------
  // Bus transfer, started just after a rising edge of pclk
  // --------------------------------------------------------------------------

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit check_waits,
                              output logic [31:0] read_data, output bit error);
    int waits;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : next_random();
    apb_pstrb   = write ? strobe : 4'b0000;
    apb_pprot   = 3'(next_random());
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB: no pready at address %h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (check_waits && waits != 1) begin
      fail($sformatf("APB: %0d wait states at address %h, one expected", waits, address));
    end
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bus_transfer(1'b1, address, data, 4'hf, 1'b1, unused, error);
    if (error) begin
      fail($sformatf("APB: write of %h to %h refused", data, address));
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bus_transfer(1'b0, address, 32'h0, 4'h0, 1'b1, data, error);
    if (error) begin
      fail($sformatf("APB: read of %h refused", address));
    end
  endtask

  // --------------------------------------------------------------------------
  // Window sequence, writing only the registers that change
  // --------------------------------------------------------------------------

  task automatic window_prepare(input int kind, input int slice, input int index, input int words,
                                input logic [127:0] data);
    logic [31:0] value;
    if (!shadow_valid) begin
      for (int i = 0; i < 6; i++) begin
        bus_write((i < 2) ? REG_TARGET + 12'(4 * i) : REG_DATA0 + 12'(4 * (i - 2)), 32'h0);
      end
      shadow_target = '0;
      shadow_index  = '0;
      for (int i = 0; i < 4; i++) begin
        shadow_data[i] = '0;
      end
      shadow_valid = 1'b1;
    end
    value = 32'(kind) | (32'(slice) << 4);
    if (shadow_target != value) begin
      bus_write(REG_TARGET, value);
      shadow_target = value;
    end
    if (shadow_index != 32'(index)) begin
      bus_write(REG_INDEX, 32'(index));
      shadow_index = 32'(index);
    end
    for (int i = 0; i < words; i++) begin
      if (shadow_data[i] != data[32 * i +: 32]) begin
        bus_write(REG_DATA0 + 12'(4 * i), data[32 * i +: 32]);
        shadow_data[i] = data[32 * i +: 32];
      end
    end
  endtask

  task automatic window_wait(output logic [31:0] status);
    for (int polls = 0; polls < 100; polls++) begin
      bus_read(REG_STATUS, status);
      if (!status[0]) begin
        return;
      end
    end
    fail("APB: STATUS.BUSY did not clear");
  endtask

  task automatic window_command(input bit write, output bit refused, output logic [31:0] status);
    logic [31:0] unused;
    bus_transfer(1'b1, REG_COMMAND, 32'(write), 4'hf, 1'b1, unused, refused);
    status = '0;
    if (!refused) begin
      window_wait(status);
      commands_since_apb_reset++;
      if (status[1]) begin
        fail("APB: STATUS.ERROR set after a command in quiet operation");
      end
    end
  endtask

  task automatic window_result(input int words, output logic [127:0] data);
    for (int i = 0; i < 4; i++) begin
      bus_read(REG_DATA0 + 12'(4 * i), data[32 * i +: 32]);
      shadow_data[i] = data[32 * i +: 32];
      if (i >= words && data[32 * i +: 32] != 32'h0) begin
        fail($sformatf("APB: unused result word %0d reads %h", i, data[32 * i +: 32]));
      end
    end
  endtask

  task automatic apb_serve(input apb_request_t request);
    logic [31:0] word;
    apb_error = 1'b0;
    case (request.op)
      OP_TRANSFER: begin
        bus_transfer(request.write, request.address, request.data[31:0], request.strobe,
                     request.check_waits, word, apb_error);
        apb_result = {96'h0, word};
      end
      OP_PREPARE: begin
        window_prepare(request.kind, request.slice, request.index, request.words, request.data);
      end
      OP_COMMAND: begin
        window_command(request.write, apb_error, apb_status);
      end
      OP_RESULT: begin
        window_result(request.words, apb_result);
      end
      OP_WRITE: begin
        window_prepare(request.kind, request.slice, request.index, request.words, request.data);
        window_command(1'b1, apb_error, apb_status);
      end
      OP_READ: begin
        window_prepare(request.kind, request.slice, request.index, 0, request.data);
        window_command(1'b0, apb_error, apb_status);
        window_result(request.words, apb_result);
      end
      default: begin
        window_wait(apb_status);
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Requests from the tests
  // --------------------------------------------------------------------------

  function automatic apb_request_t request_of(int op);
    apb_request_t request;
    request.op          = op;
    request.write       = 1'b0;
    request.address     = '0;
    request.strobe      = 4'hf;
    request.data        = '0;
    request.kind        = 0;
    request.slice       = 0;
    request.index       = 0;
    request.words       = 0;
    request.check_waits = apb_check_waits;
    return request;
  endfunction

  task automatic apb_post(input apb_request_t request, output int ticket);
    ticket = apb_posted;
    apb_posted++;
    apb_requests.push_back(request);
  endtask

  task automatic apb_wait(input int ticket);
    while (apb_served <= ticket) begin
      @(negedge pclk);
    end
  endtask

  task automatic apb_call(input apb_request_t request);
    int ticket;
    ticket = apb_posted;
    apb_posted++;
    apb_requests.push_back(request);
    while (apb_served <= ticket) begin
      @(negedge pclk);
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output bit error);
    apb_request_t request;
    request         = request_of(OP_TRANSFER);
    request.write   = write;
    request.address = address;
    request.data    = {96'h0, data};
    request.strobe  = strobe;
    apb_call(request);
    read_data = apb_result[31:0];
    error     = apb_error;
  endtask

  task automatic apb_align();
    @(posedge pclk);
    #1;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, address, data, 4'hf, unused, error);
    if (error) begin
      fail($sformatf("APB: write of %h to %h refused", data, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error);
    if (error) begin
      fail($sformatf("APB: read of %h refused", address));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("APB: %s reads %h, expected %h under mask %h", what, data, value, mask));
    end
  endtask

  task automatic window_setup(input int kind, input int slice, input int index, input int words,
                              input logic [127:0] data);
    apb_request_t request;
    request       = request_of(OP_PREPARE);
    request.kind  = kind;
    request.slice = slice;
    request.index = index;
    request.words = words;
    request.data  = data;
    apb_call(request);
  endtask

  task automatic run_command(input bit write, output bit refused);
    apb_request_t request;
    request       = request_of(OP_COMMAND);
    request.write = write;
    apb_call(request);
    refused = apb_error;
  endtask

  task automatic command(input bit write);
    bit refused;
    run_command(write, refused);
    if (refused) begin
      fail($sformatf("APB: command refused, target %h index %h", shadow_target, shadow_index));
    end
  endtask

  task automatic wait_not_busy(output logic [31:0] status);
    apb_call(request_of(OP_IDLE));
    status = apb_status;
  endtask

  task automatic read_result(input int words, output logic [31:0] data [4]);
    apb_request_t request;
    request       = request_of(OP_RESULT);
    request.words = words;
    apb_call(request);
    for (int i = 0; i < 4; i++) begin
      data[i] = apb_result[32 * i +: 32];
    end
  endtask

  task automatic window_write(input int kind, input int slice, input int index, input int words,
                              input logic [127:0] data);
    apb_request_t request;
    request       = request_of(OP_WRITE);
    request.kind  = kind;
    request.slice = slice;
    request.index = index;
    request.words = words;
    request.data  = data;
    apb_call(request);
    if (apb_error) begin
      fail($sformatf("APB: write command refused, kind %0d slice %0d index %0d", kind, slice,
                     index));
    end
  endtask

  task automatic window_read(input int kind, input int slice, input int index, input int words,
                             output logic [31:0] data [4]);
    apb_request_t request;
    request       = request_of(OP_READ);
    request.kind  = kind;
    request.slice = slice;
    request.index = index;
    request.words = words;
    apb_call(request);
    if (apb_error) begin
      fail($sformatf("APB: read command refused, kind %0d index %0d", kind, index));
    end
    for (int i = 0; i < 4; i++) begin
      data[i] = apb_result[32 * i +: 32];
    end
  endtask

  task automatic map_write(input int index, input logic [31:0] value);
    window_write(KIND_MAP, 0, index, 1, {96'h0, value});
    model.write_map(index, value);
  endtask

  task automatic descriptor_write(input int slice, input int index, input logic [63:0] value);
    window_write(KIND_DESCRIPTOR, slice, index, 2, {64'h0, value});
    model.write_descriptor(slice, index, value);
  endtask

  task automatic weight_write(input int slice, input int index, input logic [127:0] value);
    window_write(KIND_WEIGHTS, slice, index, 4, value);
    model.write_weights(slice, index, value);
  endtask

  task automatic link_write(input logic [3:0] value);
    link_changing = value ^ model.link_enable;
    window_write(KIND_LINK, 0, 0, 1, {124'h0, value});
    model.link_enable = value;
    link_changing     = 4'b0000;
  endtask

  task automatic counter_read(input int index, output logic [31:0] value);
    logic [31:0] data [4];
    window_read(KIND_COUNTER, 0, index, 1, data);
    value = data[0];
  endtask

  task automatic counter_write(input int index, input logic [31:0] value);
    window_write(KIND_COUNTER, 0, index, 1, {96'h0, value});
    model.counter[index] = value;
    counter_taken[index] = '0;
  endtask

  // A clearing read in traffic. What it returns is kept, and the counter
  // must hold the rest of the model's count at the end.
  task automatic counter_take(input int index);
    logic [31:0] value;
    reg_write(REG_CONTROL, 32'h1);
    counter_read(index, value);
    reg_write(REG_CONTROL, 32'h0);
    counter_taken[index] += value;
    if (counter_taken[index] > model.counter[index]) begin
      fail($sformatf("counter %0d (%s): clearing reads return %0d, model has counted %0d", index,
                     counter_name(index), counter_taken[index], model.counter[index]));
    end
  endtask

  function automatic string counter_name(int index);
    string names [8];
    names = '{"late", "busy", "full", "discard", "", "", "", ""};
    case (index)
      0: return "offmesh";
      1: return "absent";
      2: return "map_miss";
      3: return "map_hit";
      default: return $sformatf("slice %0d %s", (index - 4) / 4, names[(index - 4) % 4]);
    endcase
  endfunction

  // Every counter against the model, with the design quiet
  task automatic check_counters();
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_read(i, value);
      if (value != model.counter[i] - counter_taken[i]) begin
        fail($sformatf("counter %0d (%s) reads %0d, model %0d less %0d taken by clearing reads", i,
                       counter_name(i), value, model.counter[i], counter_taken[i]));
      end
    end
  endtask

  task automatic show_counters();
    string line;
    line = "counters:";
    for (int i = 0; i < COUNTERS; i++) begin
      if (model.counter[i] != 0) begin
        line = {line, $sformatf(" %s=%0d", counter_name(i), model.counter[i])};
      end
    end
    $display("%s", line);
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_advances(input int count);
    int target;
    target = advances + count;
    while (advances < target) begin
      @(negedge clk);
    end
  endtask

  task automatic start_ticks(input int period);
    tick_period       = period;
    auto_tick         = 1'b1;
    pending_tick_edge = cycle + 8;
  endtask

  task automatic stop_ticks();
    auto_tick = 1'b0;
    if (pending_tick_edge > cycle + 1) begin
      pending_tick_edge = 0;
    end
    while (pending_tick_edge != 0 || pending_advance_edge != 0) begin
      @(negedge clk);
    end
  endtask

  // One pulse sampled at the given edge, at least 32 edges after the last
  task automatic schedule_tick(input longint sample_edge);
    if (pending_tick_edge != 0 || pending_advance_edge != 0) begin
      fail("bench: tick scheduled while another is pending");
    end
    pending_tick_edge = sample_edge;
  endtask

  function automatic bit inputs_idle();
    for (int i = 0; i < 4; i++) begin
      if (mesh_tx[i].size() != 0 || inj_tx[i].size() != 0 || exact_mesh[i] || exact_inj[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit ring_empty();
    for (int s = 0; s < 4; s++) begin
      if (model.stored(s) != 0 || model.outstanding(s) != 0 || model.rounds[s].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wait until every flit and event has been delivered. Ticks must run.
  task automatic drain(input int limit);
    longint start;
    start = cycle;
    while (!inputs_idle() || traffic_outstanding() || !ring_empty()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("drain: not finished after %0d cycles", limit));
        report_state();
        model.report_outstanding();
        return;
      end
    end
    for (int d = 0; d < 4; d++) begin
      while (credit_due[d].size() > 0 && !hold_credits[d]) begin
        @(negedge clk);
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_flits_out(input int limit);
    longint start;
    start = cycle;
    while (!inputs_idle() || expected_total[0] + expected_total[1] + expected_total[2]
           + expected_total[3] != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail("bench: flits not delivered in time");
        report_state();
        return;
      end
    end
  endtask

  task automatic reset_all();
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait_cycles(40);
    presetn = 1'b1;
    #1.7;
    rst_n = 1'b1;
    wait_cycles(12);
    shadow_valid = 1'b0;
    apb_align();
  endtask

  task automatic send_exact_mesh(input int link, input logic [31:0] flit, input longint capture_edge);
    exact_mesh_flit[link] = flit;
    exact_mesh_edge[link] = capture_edge;
    exact_mesh[link]      = 1'b1;
  endtask

  task automatic send_exact_injection(input int core, input logic [31:0] flit, input longint capture_edge);
    exact_inj_flit[core] = flit;
    exact_inj_edge[core] = capture_edge;
    exact_inj[core]      = 1'b1;
  endtask

  // ==========================================================================
  // Configuration sets
  // ==========================================================================

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // Populations of the shared set
  localparam logic [15:0] POP_ALL      = 16'h0000;
  localparam logic [15:0] POP_SLICE0   = 16'h0201;
  localparam logic [15:0] POP_SLICE1   = 16'h0402;
  localparam logic [15:0] POP_SLICE2   = 16'h0603;
  localparam logic [15:0] POP_SLICE3   = 16'h0804;
  localparam logic [15:0] POP_MIDDLE   = 16'h0A05;
  localparam logic [15:0] POP_NOBODY   = 16'h0C06;
  localparam logic [15:0] POP_INVALID  = 16'h0E07;
  localparam logic [15:0] POP_UPPER    = 16'h1305;
  localparam logic [15:0] POP_WRONGTAG = 16'h7E00;

  task automatic configure_shared();
    for (int s = 0; s < 4; s++) begin
      weight_write(s, 0, random_word());
      weight_write(s, 1, random_word());
      descriptor_write(s, 0, descriptor_word(0, 37 * s + 5, 12, 3, 2, 1'b0));
      descriptor_write(s, 1, descriptor_word(16, 200 + s, 40, 1, 3 + s / 2, 1'b1));
      descriptor_write(s, 2, descriptor_word(22, 900 + 11 * s, 8, 29, 1, 1'b0));
    end
    map_write(9'h000, map_word(1'b1, 7'h00, 4'b1111, 8'd0));
    map_write(9'h001, map_word(1'b1, 7'h01, 4'b0001, 8'd1));
    map_write(9'h002, map_word(1'b1, 7'h02, 4'b0010, 8'd1));
    map_write(9'h003, map_word(1'b1, 7'h03, 4'b0100, 8'd1));
    map_write(9'h004, map_word(1'b1, 7'h04, 4'b1000, 8'd1));
    map_write(9'h005, map_word(1'b1, 7'h05, 4'b0110, 8'd2));
    map_write(9'h006, map_word(1'b1, 7'h06, 4'b0000, 8'd0));
    map_write(9'h007, map_word(1'b0, 7'h07, 4'b1111, 8'd0));
    map_write(9'h105, map_word(1'b1, 7'h09, 4'b1001, 8'd2));
    gen_pops = '{POP_ALL, POP_SLICE0, POP_SLICE1, POP_SLICE2, POP_SLICE3, POP_MIDDLE,
                 POP_NOBODY, POP_INVALID, POP_UPPER, POP_WRONGTAG};
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Routing, credits, map, expansion and delivery (basic)
  // --------------------------------------------------------------------------

  task automatic directed_routes();
    int dx [6];
    int dy [6];
    dx = '{2, -3, 0, 0, 7, -1};
    dy = '{0, 0, 3, -2, -3, 1};
    for (int source = 0; source < 8; source++) begin
      for (int i = 0; i < 6; i++) begin
        flit_serial++;
        enqueue(source, flit_word(16'(flit_serial), i, dx[i], dy[i], 5'(source * 3 + i)));
      end
      enqueue(source, flit_word(16'(flit_serial), 3, -8, 0, 5'h1f));
      enqueue(source, flit_word(16'(flit_serial), 4, 1, -4, 5'h00));
    end
    wait_flits_out(4000);
  endtask

  // A flit of the given source (bits 15:12) that leaves on the given output
  function automatic logic [31:0] flit_toward(int direction, int source);
    int dx;
    int dy;
    dx = 0;
    dy = 0;
    case (direction)
      DIR_NORTH: dy = pick(1, 3);
      DIR_EAST:  begin dx = pick(1, 7); dy = pick(-3, 3); end
      DIR_SOUTH: dy = pick(-3, -1);
      default:   begin dx = pick(-7, -1); dy = pick(-3, 3); end
    endcase
    flit_serial++;
    return flit_word({4'(source), 12'(flit_serial)}, pick(0, 15), dx, dy, 5'(next_random()));
  endfunction

  // Seven inputs contend for one mesh output. Its credits are held until
  // every input has a queue, and from then on each input must leave once
  // in every seven flits for as long as all of them still have a flit.
  task automatic check_round_robin(input int direction);
    int sources [$];
    int left    [8];
    int first;
    int checked;
    int window;
    int fewest;
    wait_flits_out(4000);
    hold_credits[direction] = 1'b1;
    for (int source = 0; source < 8; source++) begin
      left[source] = 0;
      if (source != direction) begin
        sources.push_back(source);
        left[source] = 12;
        for (int i = 0; i < 12; i++) begin
          enqueue(source, flit_toward(direction, source));
        end
      end
    end
    order_sources.delete();
    order_output = direction;
    order_on     = 1'b1;
    wait_cycles(150);
    first = order_sources.size();
    hold_credits[direction] = 1'b0;
    wait_flits_out(4000);
    order_on = 1'b0;

    for (int i = 0; i < first; i++) begin
      left[order_sources[i]]--;
    end
    window  = sources.size();
    checked = 0;
    for (int i = first; i < order_sources.size(); i++) begin
      fewest = 12;
      foreach (sources[k]) begin
        if (left[sources[k]] < fewest) begin
          fewest = left[sources[k]];
        end
      end
      if (fewest == 0) begin
        break;
      end
      for (int j = i - window + 1; j < i; j++) begin
        if (j >= first && order_sources[j] == order_sources[i]) begin
          fail($sformatf("link %0d: input %0d granted twice within %0d flits (flits %0d and %0d after release)",
                         direction, order_sources[i], window, j - first, i - first));
        end
      end
      left[order_sources[i]]--;
      checked++;
    end
    if (checked < 4 * window) begin
      fail($sformatf("bench: link %0d round-robin order checked on %0d flits only", direction, checked));
    end
    $display("link %0d: round-robin order held over %0d flits from %0d inputs", direction, checked,
             window);
  endtask

  task automatic test_basic();
    logic [31:0] data [4];
    configure_shared();
    link_write(4'b1111);
    window_read(KIND_LINK, 0, 0, 1, data);
    if (data[0][3:0] != 4'b1111) begin
      fail($sformatf("link enable reads %h", data[0]));
    end
    start_ticks(400);

    // Every input to every output, with hop updates and drops
    credit_delay_max = 3;
    directed_routes();

    // Round-robin order at each mesh output
    credit_delay_max = 1;
    for (int direction = 0; direction < 4; direction++) begin
      check_round_robin(direction);
    end
    credit_delay_max = 3;

    // One spike of every population from every source, and one for each
    // tag bit that differs from entry 0 alone
    wait_advances(1);
    wait_cycles(20);
    for (int i = 0; i < gen_pops.size(); i++) begin
      enqueue(i % 8, spike_flit(gen_pops[i], 0));
    end
    for (int bit_index = 9; bit_index < 16; bit_index++) begin
      enqueue(bit_index % 8, spike_flit(16'h0001 << bit_index, 0));
    end
    wait_advances(2);

    // Mixed random traffic with slow credits and cores
    for (int c = 0; c < 4; c++) begin
      ready_low_pct[c] = 10;
    end
    credit_delay_max = 24;
    mesh_gap_pct     = 20;
    inj_gap_pct      = 30;
    gen_transit_pct  = 40;
    gen_spike_pct    = 6;
    gen_offmesh_pct  = 5;
    gen_late_pct     = 10;
    gen_margin       = 160;
    gen_on           = 1'b1;
    wait_advances(1);

    // Clearing counter reads in traffic, whose increments must not be lost
    counter_take(CNT_MAP_HIT);
    counter_take(CNT_OFFMESH);
    counter_take(slice_counter(CNT_LATE, pick(0, 3)));
    counter_take(CNT_MAP_MISS);
    counter_take(CNT_MAP_HIT);
    wait_advances(2);

    // Withheld credits on two links. Spikes then come only from inputs
    // that carry no transit flits, which could block them for long.
    wait_advances(1);
    gen_spike_sources = 8'b0011_1001;
    gen_sources       = 8'b1100_0110;
    wait_cycles(40);
    hold_credits[1] = 1'b1;
    hold_credits[2] = 1'b1;
    wait_cycles(300);
    hold_credits[1] = 1'b0;
    hold_credits[2] = 1'b0;
    wait_advances(2);
    gen_spike_sources = 8'hff;
    gen_sources       = 8'hff;
    wait_advances(1);
    gen_on = 1'b0;
    drain(6000);
    stop_ticks();
    show_counters();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Sustained traffic and the throughput figure (workload)
  // --------------------------------------------------------------------------

  task automatic test_workload();
    longint window_start;
    longint window_events;
    int     window_ticks;
    real    figure;

    for (int s = 0; s < 4; s++) begin
      weight_write(s, 0, random_word());
      descriptor_write(s, 20, descriptor_word(0, 16 * s, 64, 1 + s, 1, 1'b1));
      descriptor_write(s, 21, descriptor_word(0, 16 * s + 1, 64, 1 + s, 2, 1'b1));
      descriptor_write(s, 22, descriptor_word(0, 512 + s, 16, 5, 1, 1'b0));
      descriptor_write(s, 23, descriptor_word(0, 640 + s, 16, 5, 2, 1'b0));
    end
    map_write(9'h020, map_word(1'b1, 7'h00, 4'b1111, 8'd20));
    map_write(9'h021, map_word(1'b1, 7'h00, 4'b1111, 8'd21));
    map_write(9'h022, map_word(1'b1, 7'h00, 4'b1111, 8'd22));
    map_write(9'h023, map_word(1'b1, 7'h00, 4'b1111, 8'd23));
    link_write(4'b1111);
    work_pop_near = '{16'h0020, 16'h0022};
    work_pop_far  = '{16'h0023};

    // Cores ready most of the time, mesh traffic passing through
    for (int c = 0; c < 4; c++) begin
      ready_low_pct[c] = 1;
    end
    credit_delay_max = 6;
    gen_pops.delete();
    gen_transit_pct = 25;
    gen_sources     = 8'h0f;
    gen_on          = 1'b1;

    window_ticks = 10;
    risk_margin  = 8;
    start_ticks(144);
    wait_advances(1);
    work_rate = 3.8;
    void'($value$plusargs("work_rate=%f", work_rate));
    work_start = cycle;
    work_on    = 1'b1;
    wait_advances(3);
    window_start  = cycle;
    window_events = accepted_total;
    wait_advances(window_ticks);
    figure = real'(accepted_total - window_events) / real'(cycle - window_start);
    $display("FIGURE events_per_cycle %0.2f", figure);
    $display("ring rows in use at most: %0d %0d %0d %0d of %0d", ROWS - model.least_free[0],
             ROWS - model.least_free[1], ROWS - model.least_free[2], ROWS - model.least_free[3], ROWS);
    work_on = 1'b0;
    gen_on  = 1'b0;
    drain(6000);
    stop_ticks();
    show_counters();
    for (int i = 4; i < COUNTERS; i++) begin
      if (model.counter[i] != 0) begin
        fail($sformatf("workload: model expects %0d %s drops", model.counter[i], counter_name(i)));
      end
    end
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Large fan-outs into one slot and mixed slots, free list empty (dr1)
  // --------------------------------------------------------------------------

  task automatic inject_and_wait(input int core, input logic [15:0] population, input int age);
    enqueue(4 + core, spike_flit(population, age));
    while (!inputs_idle()) begin
      @(negedge clk);
    end
  endtask

  task automatic test_dr1();
    int one_slot [4];
    int first    [4];
    int second   [4];
    one_slot = '{700, 100, 400, 768};
    first    = '{300, 240, 120, 12};
    second   = '{228, 300, 648, 756};
    for (int s = 0; s < 4; s++) begin
      weight_write(s, 0, random_word());
      descriptor_write(s, 10, descriptor_word(4 * s, 3 * s, one_slot[s], 1 + s, 2, 1'b1));
      descriptor_write(s, 11, descriptor_word(8, 100 * s, first[s], 3, 3, 1'b1));
      descriptor_write(s, 12, descriptor_word(12, 7 * s, second[s], 1, 4, 1'b1));
      descriptor_write(s, 13, descriptor_word(0, 1000, 1000, 31, 5, 1'b1));
      descriptor_write(s, 14, descriptor_word(0, 11 * s, 16, 1, 6, 1'b0));
    end
    map_write(9'h030, map_word(1'b1, 7'h00, 4'b1111, 8'd10));
    map_write(9'h031, map_word(1'b1, 7'h00, 4'b1111, 8'd11));
    map_write(9'h032, map_word(1'b1, 7'h00, 4'b1111, 8'd12));
    map_write(9'h033, map_word(1'b1, 7'h00, 4'b1111, 8'd13));
    map_write(9'h034, map_word(1'b1, 7'h00, 4'b1111, 8'd14));
    for (int c = 0; c < 4; c++) begin
      ready_low_pct[c] = 5;
    end
    start_ticks(320);

    // One slot of 700, 100, 400 and 768 events
    wait_advances(1);
    wait_cycles(10);
    inject_and_wait(0, 16'h0030, 0);
    wait_advances(3);
    drain(4000);
    show_counters();

    // Mixed slots. The first two spikes fill the ring of slice 2 exactly,
    // and the third runs out of rows in every slice.
    wait_advances(1);
    wait_cycles(10);
    inject_and_wait(1, 16'h0031, 0);
    inject_and_wait(2, 16'h0032, 0);
    inject_and_wait(3, 16'h0031, 0);
    inject_and_wait(0, 16'h0034, 0);
    wait_advances(6);
    drain(6000);
    show_counters();

    // More than the whole ring into one slot
    wait_advances(1);
    wait_cycles(10);
    inject_and_wait(2, 16'h0033, 0);
    wait_advances(6);
    drain(6000);
    show_counters();

    // Steps that start anywhere in a row fill most of the ring, and then
    // slots end in a row that is partly full
    dr1_odd_steps();
    dr1_partial_rows();
    show_counters();
    check_counters();
  endtask

  task automatic dr1_odd_steps();
    int counts [8];
    counts = '{5, 7, 10, 13, 3, 1, 18, 11};
    for (int s = 0; s < 4; s++) begin
      for (int word = 1; word < 4; word++) begin
        weight_write(s, word, random_word());
      end
      for (int i = 0; i < 8; i++) begin
        descriptor_write(s, 15 + i, descriptor_word(4 * i, 97 * i + 13 * s, counts[i], 1 + i, 3, 1'b0));
      end
    end
    for (int i = 0; i < 8; i++) begin
      map_write(9'h035 + 9'(i), map_word(1'b1, 7'h00, 4'b1111, 8'(15 + i)));
    end
    // One injection port keeps the spikes in order, so the model knows the
    // position, and so the lane, of every event
    stop_ticks();
    model.order_known = 1'b1;
    for (int round = 0; round < 10; round++) begin
      for (int i = 0; i < 8; i++) begin
        inject_and_wait(0, 16'h0035 + 16'((3 * round + i) % 8), 0);
      end
    end
    settle_spikes();
    model.order_known = 1'b0;
    start_ticks(320);
    wait_advances(5);
    drain(6000);
  endtask

  task automatic dr1_partial_rows();
    int counts [7];
    counts = '{4, 8, 16, 20, 28, 32, 44};
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 7; i++) begin
        descriptor_write(s, 23 + i, descriptor_word(4 * (i % 3), 50 * i + 7 * s, counts[i], 2, 1 + i % 4, 1'b0));
      end
    end
    for (int i = 0; i < 7; i++) begin
      map_write(9'h03d + 9'(i), map_word(1'b1, 7'h00, 4'b1111, 8'(23 + i)));
    end
    for (int round = 0; round < 3; round++) begin
      stop_ticks();
      for (int i = 0; i < 7; i++) begin
        inject_and_wait(i % 4, 16'h003d + 16'(i), 0);
      end
      settle_spikes();
      start_ticks(320);
      wait_advances(5);
    end
    drain(6000);
    stop_ticks();
  endtask

  // --------------------------------------------------------------------------
  // One-hot, multicast and missing entries, a slow slice, bursts (dr2)
  // --------------------------------------------------------------------------

  task automatic test_dr2();
    configure_shared();
    descriptor_write(0, 3, descriptor_word(0, 50, 32, 2, 1, 1'b1));
    descriptor_write(1, 3, descriptor_word(0, 60, 32, 2, 1, 1'b1));
    descriptor_write(2, 3, descriptor_word(0, 70, 32, 2, 1, 1'b1));
    descriptor_write(3, 3, descriptor_word(0, 80, 32, 2, 1, 1'b1));
    // A count of 0, and weights that wrap past the last word from a base
    // whose two low bits are ignored
    for (int s = 0; s < 4; s++) begin
      descriptor_write(s, 4, descriptor_word(0, 0, 0, 1, 1, 1'b0));
      weight_write(s, 255, random_word());
      descriptor_write(s, 5, descriptor_word(4095, 1000 + s, 8, 0, 2, 1'b0));
    end
    map_write(9'h043, map_word(1'b1, 7'h00, 4'b1111, 8'd5));
    gen_pops.push_back(16'h0043);
    map_write(9'h040, map_word(1'b1, 7'h00, 4'b1111, 8'd3));
    map_write(9'h041, map_word(1'b1, 7'h00, 4'b0010, 8'd3));
    map_write(9'h042, map_word(1'b1, 7'h00, 4'b1111, 8'd4));
    link_write(4'b1111);
    start_ticks(400);

    // Every kind of entry, cores always ready. The ring holds about four
    // ticks of events at these delays, so the load stays low.
    gen_transit_pct = 10;
    gen_spike_pct   = 4;
    gen_margin      = 160;
    gen_on          = 1'b1;
    wait_advances(3);

    // Core 2 holds ready low for long stretches
    for (int round = 0; round < 10; round++) begin
      ready_hold_low[2] = 1'b1;
      wait_cycles(160);
      ready_hold_low[2] = 1'b0;
      wait_cycles(90);
    end
    gen_on = 1'b0;
    drain(6000);

    // After idle, bursts that need every spike credit of each slice
    for (int burst = 0; burst < 3; burst++) begin
      wait_advances(1);
      wait_cycles(20);
      for (int i = 0; i < 12; i++) begin
        enqueue(i % 8, spike_flit(16'h0040, 0));
      end
      enqueue(4, spike_flit(POP_INVALID, 0));
      enqueue(5, spike_flit(POP_WRONGTAG, 0));
      for (int i = 0; i < 10; i++) begin
        enqueue(4 + i % 4, spike_flit(16'h0041, 0));
      end
      enqueue(6, spike_flit(POP_NOBODY, 0));
      for (int i = 0; i < 10; i++) begin
        enqueue(i % 8, spike_flit(16'h0042, 0));
      end
      enqueue(7, spike_flit(16'h0040, 0));
      wait_advances(2);
      drain(6000);
    end
    stop_ticks();
    show_counters();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Tail updates in the last cycles before T advances (dr3)
  // --------------------------------------------------------------------------

  task automatic test_dr3();
    int     offsets [8];
    longint tick_edge;
    longint capture;
    int     source;
    int     age;
    logic [15:0] population;
    offsets = '{-13, -11, -10, -9, -8, -7, -6, -12};
    for (int s = 0; s < 4; s++) begin
      weight_write(s, 0, random_word());
      descriptor_write(s, 30, descriptor_word(0, 64 * s, 16, 1, 1, 1'b0));
      descriptor_write(s, 31, descriptor_word(0, 512 + 64 * s, 16, 2, 2, 1'b0));
    end
    map_write(9'h050, map_word(1'b1, 7'h00, 4'b1111, 8'd30));
    map_write(9'h051, map_word(1'b1, 7'h00, 4'b1111, 8'd31));
    link_write(4'b1000);

    // Each case is one spike captured at a set distance from the tick
    // edge, with the design otherwise idle
    for (int source_kind = 0; source_kind < 2; source_kind++) begin
      for (int variant = 0; variant < 2; variant++) begin
        for (int i = 0; i < 8; i++) begin
          wait_cycles(40);
          tick_edge  = cycle + 40;
          capture    = tick_edge + offsets[i];
          population = variant == 0 ? 16'h0050 : 16'h0051;
          age        = variant;
          schedule_tick(tick_edge);
          if (source_kind == 0) begin
            send_exact_mesh(3, spike_flit(population, age), capture);
          end else begin
            send_exact_injection(i % 4, spike_flit(population, age), capture);
          end
          wait_cycles(45);
          drain(2000);
        end
      end
    end
    show_counters();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // A stalled core, busy and late drops, a discarded slot (dr4)
  // --------------------------------------------------------------------------

  task automatic wait_for_tick(input int value);
    while (model.tick_now != value) begin
      @(negedge clk);
    end
  endtask

  task automatic dr4_spike(input logic [15:0] population, input int age);
    wait_cycles(4);
    inject_and_wait(1, population, age);
  endtask

  task automatic test_dr4();
    int planned;
    for (int s = 0; s < 2; s++) begin
      weight_write(s, 0, random_word());
      descriptor_write(s, 40, descriptor_word(0, 10 + s, 60, 1, 1, 1'b1));
      descriptor_write(s, 41, descriptor_word(0, 300 + s, 8, 3, 14, 1'b0));
      descriptor_write(s, 42, descriptor_word(4, 400 + s, 8, 3, 15, 1'b0));
      descriptor_write(s, 43, descriptor_word(8, 500 + s, 8, 7, 2, 1'b0));
      descriptor_write(s, 44, descriptor_word(0, 600 + s, 8, 9, 3, 1'b0));
      descriptor_write(s, 45, descriptor_word(0, 700 + s, 4, 1, 0, 1'b0));
    end
    for (int i = 0; i < 6; i++) begin
      map_write(9'h060 + i, map_word(1'b1, 7'h00, 4'b0011, 8'(40 + i)));
    end

    // Slice 1 sees the same spikes with its core always ready
    risk_margin = 8;
    start_ticks(112);

    // Slot 3 gets 60 events and slot 4 eight, then core 0 stops taking
    wait_for_tick(2);
    wait_cycles(8);
    dr4_spike(16'h0060, 0);
    dr4_spike(16'h0063, 0);
    wait_cycles(40);
    ready_hold_low[0] = 1'b1;

    // Slot 3 drains slowly, and a delay-15 spike at T = 4 aims at it
    wait_for_tick(4);
    wait_cycles(8);
    dr4_spike(16'h0062, 0);

    // At T = 6 slot 4 waits full and unopened, so delays 14 and 15 are
    // busy. Late spikes and a delay of 0 follow.
    wait_for_tick(6);
    wait_cycles(8);
    dr4_spike(16'h0061, 0);
    dr4_spike(16'h0062, 0);
    dr4_spike(16'h0063, 0);
    dr4_spike(16'h0060, 1);
    dr4_spike(16'h0064, 3);
    dr4_spike(16'h0063, 4);
    dr4_spike(16'h0065, 0);
    wait_for_tick(7);
    wait_cycles(30);
    ready_hold_low[0] = 1'b0;
    wait_advances(2);
    show_counters();

    // Core 0 stalls for a whole lap, and slot 10 is discarded when T returns
    wait_for_tick(9);
    wait_cycles(8);
    dr4_spike(16'h0060, 0);
    dr4_spike(16'h0063, 3);
    wait_cycles(40);
    ready_hold_low[0] = 1'b1;
    wait_for_tick(12);
    wait_cycles(8);
    dr4_spike(16'h0063, 0);
    wait_for_tick(10);
    planned = int'(model.counter[slice_counter(CNT_DISCARD, 0)]);
    if (planned != 1) begin
      fail($sformatf("dr4: model expects %0d discards in slice 0, one planned", planned));
    end

    // Every waiting slot drains before T moves on
    stop_ticks();
    wait_cycles(30);
    ready_hold_low[0] = 1'b0;
    wait_cycles(500);
    if (model.discarded_delivered[0] != IN_FLIGHT) begin
      fail($sformatf("dr4: %0d events of the discarded slot reached core 0, %0d expected",
                     model.discarded_delivered[0], IN_FLIGHT));
    end
    start_ticks(112);
    wait_advances(18);
    drain(4000);
    stop_ticks();
    show_counters();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Register file, command handshake and resets (dr5)
  // --------------------------------------------------------------------------

  task automatic check_register_map();
    logic [31:0] data;
    bit          error;
    expect_reg(REG_ID, 32'hffff_ffff, 32'h5158_0100, "ID");
    expect_reg(REG_STATUS, 32'h7, 32'h0, "STATUS");
    expect_reg(REG_COMMAND, 32'hffff_ffff, 32'h0, "COMMAND");

    // Byte strobes
    apb_transfer(1'b1, REG_DATA0, 32'haabb_ccdd, 4'hf, data, error);
    apb_transfer(1'b1, REG_DATA0, 32'h1122_3344, 4'b0101, data, error);
    expect_reg(REG_DATA0, 32'hffff_ffff, 32'haa22_cc44, "DATA0 after strobes");
    apb_transfer(1'b1, REG_CONTROL, 32'h1, 4'b0000, data, error);
    expect_reg(REG_CONTROL, 32'h1, 32'h0, "CONTROL after an empty strobe");
    reg_write(REG_CONTROL, 32'h1);
    expect_reg(REG_CONTROL, 32'h1, 32'h1, "CONTROL");
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_TARGET, 32'h35);
    expect_reg(REG_TARGET, 32'h37, 32'h35, "TARGET");
    reg_write(REG_INDEX, 32'h1ff);
    expect_reg(REG_INDEX, 32'h1ff, 32'h1ff, "INDEX");
    for (int i = 1; i < 4; i++) begin
      reg_write(REG_DATA0 + 12'(4 * i), 32'h1111_1111 * i);
    end

    // ID and STATUS ignore writes without an error
    apb_transfer(1'b1, REG_ID, 32'h0, 4'hf, data, error);
    if (error) begin
      fail("APB: write to ID refused");
    end
    apb_transfer(1'b1, REG_STATUS, 32'h7, 4'hf, data, error);
    if (error) begin
      fail("APB: write to STATUS refused");
    end
    expect_reg(REG_ID, 32'hffff_ffff, 32'h5158_0100, "ID after a write");
    expect_reg(REG_STATUS, 32'h7, 32'h0, "STATUS after a write");

    // Unmapped addresses
    check_unmapped(12'h00c);
    check_unmapped(12'h01c);
    check_unmapped(12'h030);
    check_unmapped(12'h400);
    check_unmapped(12'hffc);

    // Kinds 5 to 7 are refused and leave everything as it was
    for (int kind = 5; kind < 8; kind++) begin
      reg_write(REG_TARGET, 32'(kind));
      apb_transfer(1'b1, REG_COMMAND, 32'h1, 4'hf, data, error);
      if (!error) begin
        fail($sformatf("APB: command of kind %0d not refused", kind));
      end
      expect_reg(REG_STATUS, 32'h1, 32'h0, "STATUS.BUSY after a refused command");
    end
    expect_reg(REG_DATA0, 32'hffff_ffff, 32'haa22_cc44, "DATA0 after refused commands");
    expect_reg(REG_DATA0 + 12'h4, 32'hffff_ffff, 32'h1111_1111, "DATA1");
    expect_reg(REG_DATA0 + 12'h8, 32'hffff_ffff, 32'h2222_2222, "DATA2");
    expect_reg(REG_DATA0 + 12'hc, 32'hffff_ffff, 32'h3333_3333, "DATA3");
    expect_reg(REG_INDEX, 32'h1ff, 32'h1ff, "INDEX after refused commands");
    shadow_valid = 1'b0;
  endtask

  task automatic check_unmapped(input logic [11:0] address);
    logic [31:0] data;
    bit          error;
    apb_transfer(1'b1, address, 32'hffff_ffff, 4'hf, data, error);
    if (!error) begin
      fail($sformatf("APB: write to unmapped %h not refused", address));
    end
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error);
    if (!error || data != 32'h0) begin
      fail($sformatf("APB: read of unmapped %h gives %h, error %0d", address, data, error));
    end
  endtask

  task automatic check_window_readback();
    logic [31:0]  data [4];
    logic [31:0]  value;
    logic [63:0]  word;
    logic [127:0] weights;
    map_write(9'h1a0, 32'hdead_b123);
    map_write(9'h0a0, 32'h1234_5fff);
    window_read(KIND_MAP, 0, 9'h1a0, 1, data);
    if (data[0] != 32'hdead_b123) begin
      fail($sformatf("map entry 1a0 reads %h", data[0]));
    end
    window_read(KIND_MAP, 0, 9'h0a0, 1, data);
    if (data[0] != 32'h1234_5fff) begin
      fail($sformatf("map entry 0a0 reads %h", data[0]));
    end
    for (int s = 0; s < 4; s++) begin
      word    = {next_random(), next_random()};
      weights = random_word();
      descriptor_write(s, 200 + s, word);
      weight_write(s, 250 - s, weights);
    end
    for (int s = 0; s < 4; s++) begin
      window_read(KIND_DESCRIPTOR, s, 200 + s, 2, data);
      if ({data[1], data[0]} != model.descriptor[s][200 + s]) begin
        fail($sformatf("slice %0d descriptor reads %h", s, {data[1], data[0]}));
      end
      window_read(KIND_WEIGHTS, s, 250 - s, 4, data);
      if ({data[3], data[2], data[1], data[0]} != model.weight_word[s][250 - s]) begin
        fail($sformatf("slice %0d weights read %h", s, {data[3], data[2], data[1], data[0]}));
      end
    end
    // Index bits that a kind does not use are ignored
    word = {next_random(), next_random()};
    window_write(KIND_DESCRIPTOR, 1, 9'h1c8, 2, {64'h0, word});
    model.write_descriptor(1, 8'hc8, word);
    window_read(KIND_DESCRIPTOR, 1, 9'h0c8, 2, data);
    if ({data[1], data[0]} != word) begin
      fail($sformatf("descriptor c8 reads %h after a write at index 1c8", {data[1], data[0]}));
    end
    window_write(KIND_LINK, 0, 9'h17f, 1, 128'h5);
    model.link_enable = 4'b0101;
    window_read(KIND_LINK, 0, 0, 1, data);
    if (data[0][3:0] != 4'b0101) begin
      fail($sformatf("link enable reads %h", data[0]));
    end
    link_write(4'b0000);

    // The window is frozen while a command runs
    window_frozen();

    // Counter indices past the last read 0 and ignore writes
    window_write(KIND_COUNTER, 0, 20, 1, 128'h1234);
    for (int i = 20; i < 32; i += 11) begin
      counter_read(i, value);
      if (value != 32'h0) begin
        fail($sformatf("counter %0d reads %h", i, value));
      end
    end

    // Counter write, read and clear on read
    counter_write(5, 32'hffff_fffe);
    counter_read(5, value);
    if (value != 32'hffff_fffe) begin
      fail($sformatf("counter 5 reads %h after a write", value));
    end
    reg_write(REG_CONTROL, 32'h1);
    counter_read(5, value);
    counter_read(5, value);
    if (value != 32'h0) begin
      fail($sformatf("counter 5 reads %h after a clearing read", value));
    end
    model.counter[5] = 0;
    reg_write(REG_CONTROL, 32'h0);
    counter_window_all();
  endtask

  // Every counter written and read back, then emptied by clearing reads,
  // with the design quiet
  task automatic counter_window_all();
    logic [31:0] written [COUNTERS];
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      written[i] = (next_random() | 32'h0000_0100) ^ 32'(i);
      counter_write(i, written[i]);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      counter_read(i, value);
      if (value != written[i]) begin
        fail($sformatf("counter %0d (%s) reads %h after a write of %h", i, counter_name(i), value,
                       written[i]));
      end
    end
    reg_write(REG_CONTROL, 32'h1);
    for (int i = 0; i < COUNTERS; i++) begin
      counter_read(i, value);
      if (value != written[i]) begin
        fail($sformatf("counter %0d (%s): clearing read returns %h, %h written", i, counter_name(i),
                       value, written[i]));
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      counter_read(i, value);
      if (value != 32'h0) begin
        fail($sformatf("counter %0d (%s) reads %h after a clearing read", i, counter_name(i), value));
      end
      model.counter[i] = '0;
    end
    reg_write(REG_CONTROL, 32'h0);
  endtask

  // A write of DATA0 right behind a weight write is refused, because the
  // acknowledge can't cross back in time, and the command writes the words
  // it started with
  task automatic window_frozen();
    apb_request_t request;
    logic [127:0] weights;
    logic [31:0]  data [4];
    logic [31:0]  status;
    int           tickets [2];
    weights = random_word();
    window_setup(KIND_WEIGHTS, 2, 77, 4, weights);
    request         = request_of(OP_TRANSFER);
    request.write   = 1'b1;
    request.address = REG_COMMAND;
    request.data    = 128'h1;
    apb_post(request, tickets[0]);
    request.address = REG_DATA0;
    request.data    = 128'hdead_beef;
    apb_post(request, tickets[1]);
    apb_wait(tickets[1]);
    wait_not_busy(status);
    if (apb_error_log[tickets[0]]) begin
      fail("APB: weight write command refused");
    end else begin
      commands_since_apb_reset++;
    end
    if (!apb_error_log[tickets[1]]) begin
      fail("APB: DATA0 written while STATUS.BUSY is set");
    end
    expect_reg(REG_DATA0, 32'hffff_ffff, weights[31:0], "DATA0 after a refused write");
    model.write_weights(2, 77, weights);
    window_read(KIND_WEIGHTS, 2, 77, 4, data);
    if ({data[3], data[2], data[1], data[0]} != weights) begin
      fail($sformatf("weights read %h after a frozen window, %h written",
                     {data[3], data[2], data[1], data[0]}, weights));
    end
  endtask

  // A write command of map entry 0x40, with a core reset some cycles into
  // the access phase of its COMMAND transfer
  task automatic core_reset_during_command(input int delay, input logic [31:0] value);
    apb_request_t request;
    logic [31:0]  data [4];
    logic [31:0]  status;
    logic [31:0]  unused;
    logic [31:0]  previous;
    bit           error;
    bit           refused;
    bit           aborted;
    int           ticket;
    previous = model.map_entry[9'h040];
    window_setup(KIND_MAP, 0, 9'h040, 1, {96'h0, value});
    request         = request_of(OP_TRANSFER);
    request.write   = 1'b1;
    request.address = REG_COMMAND;
    request.data    = 128'h1;
    apb_post(request, ticket);
    while (!(apb_psel && apb_penable && apb_paddr == REG_COMMAND)) begin
      @(negedge clk);
    end
    wait_cycles(delay);
    #0.1;
    rst_n = 1'b0;
    apb_wait(ticket);
    error = apb_error;
    if (!error) begin
      commands_since_apb_reset++;
    end

    // The core reset is seen on the APB side, and commands are refused
    repeat (6) @(posedge pclk);
    #1;
    reg_read(REG_STATUS, status);
    if (!status[2]) begin
      fail($sformatf("STATUS.CORE_RESET clear during a core reset (delay %0d)", delay));
    end
    if (status[1] && !status[0]) begin
      fail($sformatf("STATUS.BUSY clear before the core left reset after an abort (delay %0d)",
                     delay));
    end
    aborted = status[1] || error;
    if (error && status[1]) begin
      fail($sformatf("STATUS.ERROR set by a refused command (delay %0d)", delay));
    end

    // BUSY holds the window while the aborted command waits for the core
    if (status[0]) begin
      apb_transfer(1'b1, REG_DATA0, 32'hdead_beef, 4'hf, unused, refused);
      reg_read(REG_STATUS, status);
      if (!refused && status[0]) begin
        fail($sformatf("APB: DATA0 written while STATUS.BUSY is set in a core reset (delay %0d)",
                       delay));
      end
      expect_reg(REG_DATA0, 32'hffff_ffff, refused ? value : 32'hdead_beef, "DATA0 after the write");
      if (!refused) begin
        reg_write(REG_DATA0, value);
      end
    end
    apb_transfer(1'b1, REG_COMMAND, 32'h1, 4'hf, unused, refused);
    if (!refused) begin
      fail($sformatf("APB: command accepted during a core reset (delay %0d)", delay));
    end
    rst_n = 1'b1;

    // Out of reset, the command has run in full or not at all
    wait_not_busy(status);
    if (status[2]) begin
      fail("STATUS.CORE_RESET still set after the reset");
    end
    window_setup(KIND_MAP, 0, 9'h040, 0, '0);
    run_command(1'b0, refused);
    if (refused) begin
      fail("APB: read command refused after a core reset");
    end
    read_result(1, data);
    if (!aborted && data[0] != value) begin
      fail($sformatf("map entry 40 reads %h after a command that completed (delay %0d)",
                     data[0], delay));
    end
    if (aborted && data[0] != value && data[0] != previous) begin
      fail($sformatf("map entry 40 reads %h after an aborted command (delay %0d)", data[0], delay));
    end
    if (error && data[0] != previous) begin
      fail($sformatf("map entry 40 reads %h after a refused command (delay %0d)", data[0], delay));
    end
    $display("core reset %0d cycles into a command: refused %0d, aborted %0d, entry %h", delay,
             error, aborted && !error, data[0]);
    model.write_map(9'h040, data[0]);
    expect_reg(REG_STATUS, 32'h3, 32'h0, "STATUS after the next command");
  endtask

  // APB reset alone, with or without a command in flight, after an odd or
  // an even number of commands since the last APB reset
  task automatic apb_reset_case(input bit in_flight, input bit odd, input logic [31:0] value);
    logic [31:0] data [4];
    logic [31:0] status;
    logic [31:0] unused;
    logic [31:0] previous;
    bit          error;
    bit          refused;
    previous = model.map_entry[9'h040];
    if ((commands_since_apb_reset % 2) != (odd ^ in_flight)) begin
      window_setup(KIND_MAP, 0, 9'h041, 0, '0);
      command(1'b0);
    end
    window_setup(KIND_MAP, 0, 9'h040, 2, {64'h0, 32'h5a5a_0001, value});
    if (in_flight) begin
      apb_transfer(1'b1, REG_COMMAND, 32'h1, 4'hf, unused, error);
      if (error) begin
        fail("APB: command refused before an APB reset");
      end
      commands_since_apb_reset++;
      #2;
    end
    if ((commands_since_apb_reset % 2) != odd) begin
      fail("bench: wrong command parity before an APB reset");
    end
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    shadow_valid = 1'b0;
    commands_since_apb_reset = 0;

    // The first access starts in the first cycle after the release
    apb_check_waits = 1'b0;
    reg_read(REG_ID, status);
    if (status != 32'h5158_0100) begin
      fail($sformatf("ID reads %h in the first access after an APB reset", status));
    end
    reg_read(REG_STATUS, status);
    if (status[0]) begin
      apb_transfer(1'b1, REG_COMMAND, 32'h0, 4'hf, unused, error);
      if (!error) begin
        fail("APB: command accepted while STATUS.BUSY is set after an APB reset");
      end
    end
    wait_not_busy(status);
    apb_check_waits = 1'b1;
    expect_reg(REG_TARGET, 32'hffff_ffff, 32'h0, "TARGET after an APB reset");
    expect_reg(REG_INDEX, 32'hffff_ffff, 32'h0, "INDEX after an APB reset");
    expect_reg(REG_CONTROL, 32'hffff_ffff, 32'h0, "CONTROL after an APB reset");
    for (int i = 0; i < 4; i++) begin
      expect_reg(REG_DATA0 + 12'(4 * i), 32'hffff_ffff, 32'h0, "DATA after an APB reset");
    end

    // No command was built from the reset window, so entry 0 is untouched
    window_read(KIND_MAP, 0, 9'h000, 1, data);
    if (data[0] != model.map_entry[0]) begin
      fail($sformatf("map entry 0 reads %h after an APB reset, expected %h", data[0],
                     model.map_entry[0]));
    end
    window_read(KIND_MAP, 0, 9'h040, 1, data);
    if (data[0] != value && data[0] != previous) begin
      fail($sformatf("map entry 40 reads %h after an APB reset", data[0]));
    end
    if (!in_flight && data[0] != previous) begin
      fail("map entry 40 written without a command");
    end
    $display("APB reset, command in flight %0d, odd %0d: entry %h", in_flight, odd, data[0]);
    model.write_map(9'h040, data[0]);
    run_command(1'b0, refused);
    if (refused) begin
      fail("APB: command refused after an APB reset");
    end
  endtask

  // Descriptor reads while every slice expands a queue of spikes. Each read
  // takes the descriptor memory for a cycle and leaves its word on the
  // memory output, which the descriptor of the next spike, already fetched,
  // must not pick up.
  task automatic window_reads_in_traffic();
    logic [31:0] data [4];
    int          slice;
    for (int s = 0; s < 4; s++) begin
      for (int word = 0; word < 3; word++) begin
        weight_write(s, word, random_word());
      end
      descriptor_write(s, 70, descriptor_word(0, 80 * s, 40, 3, 1, 1'b0));
      descriptor_write(s, 71, descriptor_word(4, 600 + 40 * s, 8, 7, 2, 1'b0));
    end
    map_write(9'h07e, map_word(1'b1, 7'h00, 4'b1111, 8'd70));
    start_ticks(400);
    for (int round = 0; round < 8; round++) begin
      slice = round % 4;
      window_setup(KIND_DESCRIPTOR, slice, 71, 0, '0);
      wait_advances(1);
      wait_cycles(20);
      for (int i = 0; i < 8; i++) begin
        enqueue(4 + i % 4, spike_flit(16'h007e, 0));
      end

      // The window is set up ahead, so that the command reaches the slice
      // while it still expands the burst
      command(1'b0);
      read_result(2, data);
      if ({data[1], data[0]} != model.descriptor[slice][71]) begin
        fail($sformatf("slice %0d descriptor 71 reads %h in traffic", slice, {data[1], data[0]}));
      end
    end
    wait_advances(2);
    drain(3000);
    stop_ticks();
    check_counters();
  endtask

  task automatic test_dr5();
    logic [31:0] data [4];
    logic [31:0] status;
    bit          refused;
    bit          error;
    logic [31:0] unused;
    check_register_map();
    check_window_readback();
    window_reads_in_traffic();

    // Traffic used around the resets
    weight_write(0, 0, random_word());
    descriptor_write(0, 0, descriptor_word(0, 77, 12, 3, 2, 1'b0));
    map_write(9'h000, map_word(1'b1, 7'h00, 4'b0001, 8'd0));
    map_write(9'h040, map_word(1'b0, 7'h00, 4'b0001, 8'd0));

    // Core reset alone during a command
    for (int i = 0; i < 8; i++) begin
      core_reset_during_command(i * 5, map_word(1'b0, 7'(i + 1), 4'(i), 8'(i)));
    end

    // Core reset alone in mid-traffic, with an injection and a write
    // command in the first cycle after it ends. A command reported done must
    // have taken effect.
    map_write(9'h044, map_word(1'b0, 7'h44, 4'h0, 8'h00));
    window_setup(KIND_MAP, 0, 9'h044, 1, {96'h0, map_word(1'b0, 7'h45, 4'h5, 8'h55)});
    start_ticks(200);
    wait_advances(1);
    for (int i = 0; i < 6; i++) begin
      enqueue(4 + i % 4, spike_flit(POP_ALL, 0));
    end
    wait_cycles(12);
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    #60;
    inj_tx[2].push_back(flit_word(POP_ALL, 0, 0, 0, 5'h15));
    @(posedge pclk);
    #2;
    rst_n = 1'b1;
    apb_transfer(1'b1, REG_COMMAND, 32'h1, 4'hf, unused, error);
    if (!error) begin
      commands_since_apb_reset++;
      wait_not_busy(status);
      model.write_map(9'h044, map_word(1'b0, 7'h45, 4'h5, 8'h55));
    end
    window_read(KIND_MAP, 0, 9'h044, 1, data);
    if (data[0] != model.map_entry[9'h044]) begin
      fail($sformatf("map entry 44 reads %h after a command in the first cycle after a core reset, %0s",
                     data[0], error ? "refused" : "reported done"));
    end
    $display("command in the first cycle after a core reset: refused %0d", error);
    start_ticks(200);
    wait_advances(4);
    drain(3000);
    stop_ticks();
    check_counters();

    // APB reset alone, idle and during a command, at both parities
    map_write(9'h041, map_word(1'b0, 7'h41, 4'h0, 8'h00));
    apb_reset_case(1'b0, 1'b0, map_word(1'b1, 7'h11, 4'h0, 8'h00));
    apb_reset_case(1'b0, 1'b1, map_word(1'b1, 7'h12, 4'h0, 8'h00));
    apb_reset_case(1'b1, 1'b0, map_word(1'b0, 7'h13, 4'h0, 8'h00));
    apb_reset_case(1'b1, 1'b1, map_word(1'b0, 7'h14, 4'h0, 8'h00));
    apb_reset_case(1'b1, 1'b0, map_word(1'b0, 7'h15, 4'h0, 8'h00));
    apb_reset_case(1'b1, 1'b1, map_word(1'b0, 7'h16, 4'h0, 8'h00));

    // Routing goes on while presetn is asserted
    start_ticks(200);
    wait_advances(1);
    for (int i = 0; i < 4; i++) begin
      enqueue(4 + i, spike_flit(POP_ALL, 0));
    end
    presetn = 1'b0;
    wait_cycles(60);
    presetn = 1'b1;
    inj_tx[1].push_back(flit_word(POP_ALL, (model.tick_now) & 15, 0, 0, 5'h0a));
    apb_check_waits = 1'b0;
    reg_read(REG_STATUS, status);
    apb_check_waits = 1'b1;
    shadow_valid = 1'b0;
    wait_advances(4);
    drain(3000);
    stop_ticks();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // An edge tile with absent links (dr6)
  // --------------------------------------------------------------------------

  task automatic test_dr6();
    int previous;
    configure_shared();
    link_write(4'b0110);
    start_ticks(400);
    stray_credits[0] = 1'b1;
    stray_credits[3] = 1'b1;

    // Traffic in every direction, the absent ones dropped
    gen_transit_pct = 50;
    gen_spike_pct   = 5;
    gen_offmesh_pct = 5;
    gen_sources     = 8'b1111_0110;
    gen_on          = 1'b1;
    for (int i = 0; i < 40; i++) begin
      flit_serial++;
      absent_tx[0].push_back(flit_word(16'(flit_serial), 1, 3, 0, 5'h0));
      absent_tx[3].push_back(flit_word(POP_ALL, 1, 0, 0, 5'h0));
    end
    for (int i = 0; i < 30; i++) begin
      flit_serial++;
      inj_tx[i % 4].push_back(flit_word(16'(flit_serial), 2, -5, 0, 5'h3));
    end
    wait_advances(4);

    // North becomes present in mid-traffic, with its credits at 8. Its
    // flits then wait in the injection ports, so spikes come from the mesh.
    gen_avoid         = 4'b0001;
    gen_spike_sources = 8'b0000_0110;
    wait_cycles(200);
    stray_credits[0] = 1'b0;
    link_write(4'b0111);
    hold_credits[0] = 1'b1;
    previous = received[0];
    for (int i = 0; i < 12; i++) begin
      flit_serial++;
      inj_tx[i % 4].push_back(flit_word(16'(flit_serial), 5, 0, 2, 5'h7));
    end
    wait_cycles(300);
    if (received[0] - previous != LINK_CREDITS) begin
      fail($sformatf("north link sent %0d flits on its first %0d credits", received[0] - previous,
                     LINK_CREDITS));
    end
    hold_credits[0] = 1'b0;
    wait_cycles(100);
    gen_avoid         = 4'b0000;
    gen_sources       = 8'b1111_0111;
    gen_spike_sources = 8'hff;
    wait_advances(3);
    gen_on = 1'b0;
    drain(6000);
    stop_ticks();
    show_counters();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Each reset alone in mid-traffic (resets)
  // --------------------------------------------------------------------------

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    configure_shared();
    link_write(4'b1111);
    start_ticks(400);
    gen_transit_pct = 40;
    gen_spike_pct   = 6;
    gen_margin      = 160;
    gen_on          = 1'b1;
    for (int c = 0; c < 4; c++) begin
      ready_low_pct[c] = 10;
    end
    wait_advances(2);
    wait_cycles(pick(50, 150));

    // Core reset alone, with every port quiet and commands refused. Every
    // core offers a flit as rst_n falls.
    @(negedge clk);
    gen_on = 1'b0;
    for (int c = 0; c < 4; c++) begin
      inj_tx[c].push_back(spike_flit(POP_SLICE1, 0));
    end
    @(negedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (5) @(posedge pclk);
    #1;
    reg_read(REG_STATUS, status);
    if (!status[2]) begin
      fail("STATUS.CORE_RESET clear in a core reset");
    end
    apb_transfer(1'b1, REG_COMMAND, 32'h0, 4'hf, unused, error);
    if (!error) begin
      fail("APB: command accepted in a core reset");
    end
    expect_reg(REG_ID, 32'hffff_ffff, 32'h5158_0100, "ID in a core reset");
    inj_tx[0].push_back(flit_word(POP_SLICE0, 0, 0, 0, 5'h1));
    inj_tx[3].push_back(flit_word(16'h00aa, 0, 3, 0, 5'h2));
    #27.3;
    rst_n = 1'b1;

    // Access in the first APB cycle after the release
    apb_transfer(1'b0, REG_STATUS, 32'h0, 4'h0, status, error);
    wait_not_busy(status);
    link_write(4'b1111);
    start_ticks(400);
    for (int i = 0; i < 4; i++) begin
      counter_read(i, value);
      if (value != model.counter[i]) begin
        fail($sformatf("counter %0d reads %0d after a core reset, model %0d", i, value,
                       model.counter[i]));
      end
    end
    gen_on = 1'b1;
    wait_advances(2);

    // APB reset alone, while routing and delivery go on
    wait_cycles(pick(20, 100));
    presetn = 1'b0;
    wait_cycles(50);
    #0.37;
    presetn = 1'b1;
    shadow_valid = 1'b0;
    apb_check_waits = 1'b0;
    reg_read(REG_ID, value);
    if (value != 32'h5158_0100) begin
      fail($sformatf("ID reads %h in the first access after an APB reset", value));
    end
    apb_check_waits = 1'b1;
    wait_not_busy(status);
    expect_reg(REG_CONTROL, 32'hffff_ffff, 32'h0, "CONTROL after an APB reset");
    wait_advances(2);
    gen_on = 1'b0;
    drain(6000);
    stop_ticks();
    show_counters();
    check_counters();

    // Core reset during a read command, at every phase of the sweep
    test_so1();

    // APB reset inside the response cycle of a transfer
    test_apb_reset();
  endtask

  // ==========================================================================
  // Core reset during a read command (so1)
  // ==========================================================================

  // A weights read is long enough to be in flight across a rising edge of
  // pclk. Before each read, a write command to another row leaves its data in
  // the core side's result words, so a read that completes without running
  // returns that word instead of the row.
  localparam int SO1_ROWS = 12;

  task automatic so1_case(input int row, input real delay_ns, output int outcome);
    apb_request_t request;
    logic [127:0] entry;
    logic [127:0] marker;
    logic [127:0] words;
    logic [31:0]  data [4];
    logic [31:0]  status;
    int           ticket;
    bit           refused;
    bit           error;

    entry  = random_word();
    marker = ~entry;
    weight_write(0, row, entry);
    weight_write(0, row + SO1_ROWS, marker);
    window_setup(KIND_WEIGHTS, 0, row, 0, '0);

    // rst_n falls delay_ns after the edge of pclk that issues the request
    request         = request_of(OP_TRANSFER);
    request.write   = 1'b1;
    request.address = REG_COMMAND;
    request.data    = 128'h0;
    apb_post(request, ticket);
    while (!(apb_psel && apb_penable && apb_paddr == REG_COMMAND)) begin
      @(negedge clk);
    end
    @(posedge pclk);
    #(delay_ns);
    rst_n = 1'b0;
    apb_wait(ticket);
    refused = apb_error;
    if (!refused) begin
      commands_since_apb_reset++;
    end

    // Held for four cycles of pclk, past the three that both domains need
    #40.0;
    rst_n = 1'b1;
    wait_not_busy(status);
    error = status[1];
    for (int polls = 0; polls < 20 && status[2]; polls++) begin
      reg_read(REG_STATUS, status);
    end
    if (status[2]) begin
      fail($sformatf("STATUS.CORE_RESET still set 20 reads after the reset (delay %0.2f ns)",
                     delay_ns));
    end

    // Aborted with ERROR, or completed with the row's own words
    read_result(4, data);
    words   = {data[3], data[2], data[1], data[0]};
    outcome = refused ? 0 : (error ? 1 : 2);
    if (outcome == 2 && words != entry) begin
      fail($sformatf("weights row %0d read through a core reset %0.2f ns after the request completed without ERROR: %h, row %h",
                     row, delay_ns, words, entry));
      if (words == marker) begin
        fail("the words are those of the previous command");
      end
    end
  endtask

  task automatic test_so1();
    int outcome;
    int count [3];
    real delay_ns;
    count = '{0, 0, 0};

    // Coarse steps across the command, then fine steps before the next
    // two edges of pclk
    for (int step = 0; step < 36; step++) begin
      if (step < 12) begin
        delay_ns = 0.4 + 4.4 * step;
      end else if (step < 24) begin
        delay_ns = 9.0 + 0.08 * (step - 12);
      end else begin
        delay_ns = 19.0 + 0.08 * (step - 24);
      end
      so1_case(step % SO1_ROWS, delay_ns, outcome);
      count[outcome]++;
    end
    $display("core reset during a weights read: %0d refused, %0d aborted, %0d completed",
             count[0], count[1], count[2]);
    if (count[1] == 0 || count[2] == 0) begin
      fail("the sweep reached only one outcome of a command in flight");
    end
  endtask

  // ==========================================================================
  // Counterexamples of the delay ring model (mc_ring)
  // ==========================================================================

  // Populations of the cases, with their count and delay. POP_TWO_ROWS,
  // POP_FILL, POP_FIVE and POP_LEAD go to every slice, the others to slice 0.
  localparam logic [15:0] POP_ONE       = 16'h0070;   // 1, delay 1
  localparam logic [15:0] POP_ROWS      = 16'h0072;   // 48, delay 1
  localparam logic [15:0] POP_DELAY14   = 16'h0073;   // 4, delay 14
  localparam logic [15:0] POP_DELAY15   = 16'h0074;   // 4, delay 15
  localparam logic [15:0] POP_THREE     = 16'h0075;   // 3, delay 15
  localparam logic [15:0] POP_SINGLE    = 16'h0076;   // 1, delay 15
  localparam logic [15:0] POP_TWO_ROWS  = 16'h0077;   // 24, delay 2
  localparam logic [15:0] POP_RING      = 16'h0078;   // 768, delay 15
  localparam logic [15:0] POP_FILL      = 16'h007c;   // 30, delay 1
  localparam logic [15:0] POP_FIVE      = 16'h007d;   // 5, delay 1

  // One to four events with delay 1, so the last one is on lane 0 to 3
  localparam logic [15:0] POP_LEAD [4]  = '{16'h0071, 16'h0079, 16'h007a, 16'h007b};

  // Cycles between tick pulses
  localparam int CASE_TICK_GAP = 40;

  // One tick pulse at least gap cycles after the last, and the wait for the
  // advance that it causes
  task automatic step_tick(input int gap);
    longint sample_edge;
    int     target;
    sample_edge = cycle + 2;
    if (last_advance_edge != 0 && sample_edge < last_advance_edge - 2 + gap) begin
      sample_edge = last_advance_edge - 2 + gap;
    end
    target = advances + 1;
    schedule_tick(sample_edge);
    while (advances < target) begin
      @(negedge clk);
    end
  endtask

  task automatic reach_tick(input int value);
    while (model.tick_now != value) begin
      step_tick(CASE_TICK_GAP);
    end
  endtask

  // Wait until every spike sent so far has left the tail-update stage
  task automatic settle_spikes();
    longint last;
    while (!inputs_idle()) begin
      @(negedge clk);
    end
    last = 0;
    for (int s = 0; s < 4; s++) begin
      if (busy_until[s] > last) begin
        last = busy_until[s];
      end
    end
    while (cycle < last + risk_margin) begin
      @(negedge clk);
    end
  endtask

  function automatic int taken_in_tick(int core, int label);
    int total;
    total = 0;
    for (int l = 0; l < 4; l++) begin
      total += taken_by_lane[core][l][label];
    end
    return total;
  endfunction

  // The model's change of a counter against the change that a case plans
  function automatic void expect_change(string name, int index, logic [31:0] start, int planned);
    if (model.counter[index] - start != planned) begin
      fail($sformatf("%s: model expects %0d %s drops, %0d planned", name, model.counter[index] - start,
                     counter_name(index), planned));
    end
  endfunction

  // The map counters and those of slice 0 against the model
  task automatic check_slice0_counters();
    logic [31:0] value;
    for (int i = CNT_MAP_MISS; i <= CNT_DISCARD; i++) begin
      counter_read(i, value);
      if (value != model.counter[i] - counter_taken[i]) begin
        fail($sformatf("counter %0d (%s) reads %0d, model %0d", i, counter_name(i), value,
                       model.counter[i] - counter_taken[i]));
      end
    end
  endtask

  task automatic configure_ring_cases();
    for (int s = 0; s < 4; s++) begin
      for (int word = 0; word < 4; word++) begin
        weight_write(s, word, random_word());
      end
      descriptor_write(s, 50, descriptor_word(0, 100 + s, 1, 1, 1, 1'b0));
      descriptor_write(s, 56, descriptor_word(20, 700 + 8 * s, 24, 1, 2, 1'b0));
      for (int count = 2; count <= 4; count++) begin
        descriptor_write(s, 56 + count, descriptor_word(4 * count, 110 + 10 * count + s, count, 1, 1, 1'b0));
      end
    end
    descriptor_write(0, 51, descriptor_word(0, 200, 48, 1, 1, 1'b0));
    descriptor_write(0, 52, descriptor_word(4, 300, 4, 3, 14, 1'b0));
    descriptor_write(0, 53, descriptor_word(8, 400, 4, 5, 15, 1'b0));
    descriptor_write(0, 54, descriptor_word(12, 500, 3, 7, 15, 1'b0));
    descriptor_write(0, 55, descriptor_word(16, 600, 1, 1, 15, 1'b0));
    descriptor_write(0, 57, descriptor_word(32, 0, 768, 1, 15, 1'b1));
    for (int s = 0; s < 4; s++) begin
      descriptor_write(s, 61, descriptor_word(16, 300 + 40 * s, 30, 1, 1, 1'b0));
      descriptor_write(s, 62, descriptor_word(52, 900 + 20 * s, 5, 3, 1, 1'b0));
    end
    map_write(9'h070, map_word(1'b1, 7'h00, 4'b0001, 8'd50));
    map_write(9'h071, map_word(1'b1, 7'h00, 4'b1111, 8'd50));
    map_write(9'h072, map_word(1'b1, 7'h00, 4'b0001, 8'd51));
    map_write(9'h073, map_word(1'b1, 7'h00, 4'b0001, 8'd52));
    map_write(9'h074, map_word(1'b1, 7'h00, 4'b0001, 8'd53));
    map_write(9'h075, map_word(1'b1, 7'h00, 4'b0001, 8'd54));
    map_write(9'h076, map_word(1'b1, 7'h00, 4'b0001, 8'd55));
    map_write(9'h077, map_word(1'b1, 7'h00, 4'b1111, 8'd56));
    map_write(9'h078, map_word(1'b1, 7'h00, 4'b0001, 8'd57));
    for (int count = 2; count <= 4; count++) begin
      map_write(9'h077 + 9'(count), map_word(1'b1, 7'h00, 4'b1111, 8'(56 + count)));
    end
    map_write(9'h07c, map_word(1'b1, 7'h00, 4'b1111, 8'd61));
    map_write(9'h07d, map_word(1'b1, 7'h00, 4'b1111, 8'd62));
  endtask

  // MC-1: a count-1, delay-1 spike captured at edge 1 with the tick pulse
  // sampled at the given edge. At edge 8 the step sees the new T and is
  // late; at 9 and 10 the event is delivered with the next tick.
  task automatic mc1_case(input int pulse_edge);
    longint      capture;
    int          label;
    bit          late;
    logic [31:0] late_before;
    wait_cycles(40);
    capture     = cycle + 40;
    late        = pulse_edge < 9;
    label       = (model.tick_now + 1) & 15;
    late_before = model.counter[slice_counter(CNT_LATE, 0)];
    clear_taken_by_lane();
    schedule_tick(capture + pulse_edge - 1);
    send_exact_mesh(3, spike_flit(POP_ONE, 0), capture);
    wait_cycles(60);
    drain(2000);
    expect_change($sformatf("MC-1, pulse at edge %0d", pulse_edge), slice_counter(CNT_LATE, 0),
                  late_before, late ? 1 : 0);
    if (taken_by_lane[0][0][label] != (late ? 0 : 1) || taken_in_tick(0, label) != (late ? 0 : 1)) begin
      fail($sformatf("MC-1, pulse at edge %0d: core 0 took %0d events of tick %0d, %0d on lane 0",
                     pulse_edge, taken_in_tick(0, label), label, taken_by_lane[0][0][label]));
    end
    check_slice0_counters();
  endtask

  // MC-2: steps into slots that wait unopened behind a stalled drain
  task automatic mc2_waiting_slots();
    logic [31:0] busy_before;

    // Slot 3 takes 48 events, and core 0 takes none of them until T = 6
    reach_tick(2);
    wait_cycles(6);
    inject_and_wait(0, POP_ROWS, 0);
    settle_spikes();
    ready_hold_low[0] = 1'b1;
    clear_taken_by_lane();
    reach_tick(6);

    // Slot 4 from delay 14, and slot 5 from steps of three lanes and one
    wait_cycles(6);
    busy_before = model.counter[slice_counter(CNT_BUSY, 0)];
    inject_and_wait(0, POP_DELAY14, 0);
    inject_and_wait(1, POP_THREE, 0);
    inject_and_wait(2, POP_SINGLE, 0);
    settle_spikes();
    expect_change("MC-2, slot waiting behind the drain", slice_counter(CNT_BUSY, 0), busy_before, 8);
    ready_hold_low[0] = 1'b0;
    wait_cycles(100);
    if (taken_in_tick(0, 3) != 48) begin
      fail($sformatf("MC-2: core 0 took %0d events of tick 3, 48 expected", taken_in_tick(0, 3)));
    end
    drain(3000);
    check_slice0_counters();

    // Slot 2 waits to open at T = 3 while slot 1 is still in its drain
    reach_tick(0);
    wait_cycles(6);
    inject_and_wait(0, POP_ROWS, 0);
    settle_spikes();
    ready_hold_low[0] = 1'b1;
    clear_taken_by_lane();
    reach_tick(3);
    wait_cycles(6);
    busy_before = model.counter[slice_counter(CNT_BUSY, 0)];
    inject_and_wait(3, POP_DELAY15, 0);
    settle_spikes();
    expect_change("MC-2, slot not yet opened", slice_counter(CNT_BUSY, 0), busy_before, 4);
    ready_hold_low[0] = 1'b0;
    wait_cycles(100);
    if (taken_in_tick(0, 1) != 48) begin
      fail($sformatf("MC-2: core 0 took %0d events of tick 1, 48 expected", taken_in_tick(0, 1)));
    end
    drain(3000);
    check_slice0_counters();
  endtask

  // MC-3: the first group of a two-row slot waits on a stalled lane, which
  // still holds the last event of the tick before. Every core runs the
  // case, and the counterexample itself is the one of lane 0 from T = 0.
  task automatic mc3_stalled_group(input int lane);
    int first;
    first = (model.tick_now + 1) & 15;
    wait_cycles(6);
    inject_and_wait(0, POP_LEAD[lane], 0);
    inject_and_wait(1, POP_TWO_ROWS, 0);
    settle_spikes();
    for (int c = 0; c < 4; c++) begin
      lane_hold_low[c][lane] = 1'b1;
    end
    clear_taken_by_lane();
    step_tick(CASE_TICK_GAP);
    step_tick(CASE_TICK_GAP);
    wait_cycles(40);
    for (int c = 0; c < 4; c++) begin
      if (taken_in_tick(c, (first + 1) & 15) != 0) begin
        fail($sformatf("MC-3: core %0d took %0d events of tick %0d while lane %0d held tick %0d", c,
                       taken_in_tick(c, (first + 1) & 15), (first + 1) & 15, lane, first));
      end
      lane_hold_low[c][lane] = 1'b0;
    end
    wait_cycles(100);
    for (int c = 0; c < 4; c++) begin
      if (taken_in_tick(c, first) != lane + 1 || taken_by_lane[c][lane][first] != 1) begin
        fail($sformatf("MC-3: core %0d took %0d events of tick %0d, %0d of them on lane %0d", c,
                       taken_in_tick(c, first), first, taken_by_lane[c][lane][first], lane));
      end
      for (int l = 0; l < 4; l++) begin
        if (taken_by_lane[c][l][(first + 1) & 15] != 6) begin
          fail($sformatf("MC-3: core %0d lane %0d took %0d events of tick %0d, six expected", c, l,
                         taken_by_lane[c][l][(first + 1) & 15], (first + 1) & 15));
        end
      end
    end
    drain(3000);
    check_slice0_counters();
  endtask

  // MC-4: a slot discarded after its drain has read three of its four
  // rows, and then the whole ring in one slot
  task automatic mc4_partly_read();
    logic [31:0] discard_before;
    logic [31:0] full_before;
    reach_tick(0);
    wait_cycles(6);
    inject_and_wait(0, POP_ROWS, 0);
    settle_spikes();
    ready_hold_low[0] = 1'b1;
    clear_taken_by_lane();
    discard_before = model.counter[slice_counter(CNT_DISCARD, 0)];
    repeat (17) begin
      step_tick(CASE_TICK_GAP);
    end
    expect_change("MC-4", slice_counter(CNT_DISCARD, 0), discard_before, 1);

    // The six events of each lane buffer still reach the core, with their
    // tick, once ready returns at T = 18
    step_tick(CASE_TICK_GAP);
    ready_hold_low[0] = 1'b0;
    wait_cycles(200);
    if (model.discarded_delivered[0] != IN_FLIGHT) begin
      fail($sformatf("MC-4: %0d events of the discarded slot reached core 0, %0d expected",
                     model.discarded_delivered[0], IN_FLIGHT));
    end
    for (int l = 0; l < 4; l++) begin
      if (taken_by_lane[0][l][1] != IN_FLIGHT / 4) begin
        fail($sformatf("MC-4: core 0 lane %0d took %0d events of the discarded slot, %0d expected", l,
                       taken_by_lane[0][l][1], IN_FLIGHT / 4));
      end
    end
    $display("MC-4: %0d events of the discarded slot taken with tick 1 at T = %0d", taken_in_tick(0, 1),
             model.tick_now);

    // 768 events of one spike need 64 distinct free rows
    clear_taken_by_lane();
    full_before = model.counter[slice_counter(CNT_FULL, 0)];
    inject_and_wait(0, POP_RING, 0);
    settle_spikes();
    wait_cycles(40);
    expect_change("MC-4, whole ring", slice_counter(CNT_FULL, 0), full_before, 0);
    reach_tick(1);
    wait_cycles(400);
    for (int l = 0; l < 4; l++) begin
      if (taken_by_lane[0][l][1] != 192) begin
        fail($sformatf("MC-4: core 0 lane %0d took %0d events of the whole-ring spike, 192 expected",
                       l, taken_by_lane[0][l][1]));
      end
    end
    drain(3000);
    check_slice0_counters();
  endtask

  // MC-5: lane 0 holds a tick 1 event for 15 ticks, which the interface
  // allows, or for 16, one past it. In both the event stays presented and
  // is taken once with its own tick.
  task automatic mc5_held_event(input int stall_ticks);
    logic [31:0] late_before;
    reach_tick(0);
    wait_cycles(6);
    inject_and_wait(0, POP_ONE, 0);
    settle_spikes();
    lane_hold_low[0][0] = 1'b1;
    clear_taken_by_lane();
    late_before = model.counter[slice_counter(CNT_LATE, 0)];
    repeat (stall_ticks + 1) begin
      step_tick(CASE_TICK_GAP);
    end
    wait_cycles(10);
    lane_hold_low[0][0] = 1'b0;
    $display("MC-5: lane 0 of core 0 released at cycle %0d, T = %0d, %0d ticks after tick 1", cycle,
             model.tick_now, stall_ticks);
    wait_cycles(40);
    if (taken_by_lane[0][0][1] != 1 || taken_in_tick(0, 1) != 1) begin
      fail($sformatf("MC-5, %0d ticks: core 0 took %0d events of tick 1, %0d on lane 0", stall_ticks,
                     taken_in_tick(0, 1), taken_by_lane[0][0][1]));
    end
    expect_change("MC-5", slice_counter(CNT_LATE, 0), late_before, 0);
    drain(2000);
    check_slice0_counters();
  endtask

  // Every slot of every slice is discarded while it holds rows, and is then
  // filled again, first after its discard and a lap later after a drain that
  // ended mid-row. Each round of a slot must start from an empty slot,
  // whatever the round before it left behind.
  task automatic ring_every_slot();
    logic [31:0] discard_before [4];
    logic [31:0] drops_before   [4][3];
    int          expected;

    // One spike into each slot while the cores take nothing
    reach_tick(0);
    for (int c = 0; c < 4; c++) begin
      ready_hold_low[c] = 1'b1;
      discard_before[c] = model.counter[slice_counter(CNT_DISCARD, c)];
    end
    clear_taken_by_lane();
    for (int spike = 0; spike < 16; spike++) begin
      wait_cycles(6);
      inject_and_wait(spike % 4, POP_FILL, 0);
      settle_spikes();
      step_tick(CASE_TICK_GAP);
    end

    // On the next lap each slot is discarded as T reaches it, slot 0 last
    repeat (16) begin
      step_tick(CASE_TICK_GAP);
    end
    for (int c = 0; c < 4; c++) begin
      expect_change($sformatf("every slot discarded, slice %0d", c), slice_counter(CNT_DISCARD, c),
                    discard_before[c], 16);
    end

    // Only the events that slot 1 sent before the stall arrive, six a lane
    wait_cycles(60);
    for (int c = 0; c < 4; c++) begin
      ready_hold_low[c] = 1'b0;
    end
    wait_cycles(150);
    for (int c = 0; c < 4; c++) begin
      for (int label = 0; label < 16; label++) begin
        expected = (label == 1) ? IN_FLIGHT / 4 : 0;
        for (int l = 0; l < 4; l++) begin
          if (taken_by_lane[c][l][label] != expected) begin
            fail($sformatf("every slot discarded: core %0d lane %0d took %0d events of tick %0d, %0d expected",
                           c, l, taken_by_lane[c][l][label], label, expected));
          end
        end
      end
    end
    check_slice0_counters();

    // Two laps of five events into every slot
    clear_taken_by_lane();
    for (int c = 0; c < 4; c++) begin
      for (int kind = 0; kind < 3; kind++) begin
        drops_before[c][kind] = model.counter[slice_counter(CNT_LATE + kind, c)];
      end
    end
    for (int spike = 0; spike < 32; spike++) begin
      wait_cycles(6);
      inject_and_wait(spike % 4, POP_FIVE, 0);
      settle_spikes();
      step_tick(CASE_TICK_GAP);
    end
    wait_cycles(100);
    for (int c = 0; c < 4; c++) begin
      for (int kind = 0; kind < 3; kind++) begin
        expect_change($sformatf("slots refilled, slice %0d", c), slice_counter(CNT_LATE + kind, c),
                      drops_before[c][kind], 0);
      end
      for (int label = 0; label < 16; label++) begin
        if (taken_in_tick(c, label) != 10) begin
          fail($sformatf("slots refilled: core %0d took %0d events of tick %0d, 10 expected", c,
                         taken_in_tick(c, label), label));
        end
      end
    end
    drain(3000);
    check_slice0_counters();
  endtask

  task automatic test_mc_ring();
    configure_ring_cases();
    link_write(4'b1000);

    // T is 0 after reset
    mc1_case(9);
    mc1_case(10);
    mc1_case(8);
    mc2_waiting_slots();
    reach_tick(0);
    for (int lane = 0; lane < 4; lane++) begin
      mc3_stalled_group(lane);
    end
    mc4_partly_read();
    mc5_held_event(15);
    mc5_held_event(16);
    ring_every_slot();
    show_counters();
    check_counters();

    // Last group at the tick edge that discards its slot
    test_drain_discard();
  endtask

  // ==========================================================================
  // Counterexamples of the mesh link model (mc_link)
  // ==========================================================================

  // Wait until the APB side sees the core out of reset and idle
  task automatic wait_core_ready();
    logic [31:0] status;
    do begin
      reg_read(REG_STATUS, status);
    end while (status[2]);
    wait_not_busy(status);
  endtask

  // Core reset of this tile and of the bench's neighbors, held for more
  // than three pclk cycles
  task automatic core_reset_pulse();
    @(negedge clk);
    #0.3;
    rst_n = 1'b0;
    wait_cycles(40);
    #0.2;
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // With the link idle, the design must hold exactly 8 credits for it
  task automatic check_link_credits(input int direction);
    int start;
    wait_flits_out(4000);
    while (credit_due[direction].size() > 0) begin
      @(negedge clk);
    end
    hold_credits[direction] = 1'b1;
    start = received[direction];
    for (int i = 0; i < LINK_CREDITS + 2; i++) begin
      enqueue(4 + i % 4, flit_toward(direction, 4 + i % 4));
    end
    wait_cycles(200);
    if (received[direction] - start != LINK_CREDITS) begin
      fail($sformatf("link %0d sent %0d flits on the credits it held when idle, %0d expected",
                     direction, received[direction] - start, LINK_CREDITS));
    end
    hold_credits[direction] = 1'b0;
    wait_flits_out(4000);
  endtask

  // Every credit the bench spent as a sender has come back
  task automatic check_sender_credits(input string name);
    wait_flits_out(4000);
    wait_cycles(12);
    for (int d = 0; d < 4; d++) begin
      if (sender_credits[d] != LINK_CREDITS) begin
        fail($sformatf("%s: the bench holds %0d credits for link %0d when idle, %0d expected", name,
                       sender_credits[d], d, LINK_CREDITS));
      end
    end
  endtask

  // Flits of every kind, which an absent link must ignore
  function automatic logic [31:0] ignored_flit(int index);
    case (index % 4)
      0:       return spike_flit(POP_ALL, 0);
      1:       return flit_toward(DIR_NORTH, index % 8);
      2:       return flit_toward(DIR_EAST, index % 8);
      default: return flit_toward(index % 8 < 4 ? DIR_SOUTH : DIR_WEST, index % 8);
    endcase
  endfunction

  task automatic test_mc_link();
    configure_shared();
    gen_pops.delete();
    link_write(4'b1111);

    // MC-6: the east neighbor holds three flits when the design is reset,
    // and is reset with it
    hold_credits[DIR_EAST] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      enqueue(4 + i, flit_toward(DIR_EAST, 4 + i));
    end
    wait_flits_out(2000);
    core_reset_pulse();
    link_write(4'b1111);
    for (int i = 0; i < 12; i++) begin
      enqueue(4 + i % 4, flit_toward(DIR_EAST, 4 + i % 4));
    end
    wait_cycles(200);
    if (received[DIR_EAST] != LINK_CREDITS) begin
      fail($sformatf("MC-6: link 1 sent %0d flits after the reset with no credit returned, %0d expected",
                     received[DIR_EAST], LINK_CREDITS));
    end
    hold_credits[DIR_EAST] = 1'b0;
    wait_flits_out(4000);
    check_link_credits(DIR_EAST);

    // MC-7: every neighbor sends eight flits while the design alone is in
    // reset, and eight more before its links are enabled again
    @(negedge clk);
    #0.3;
    rst_n = 1'b0;
    wait_cycles(2);
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < 8; i++) begin
        absent_tx[d].push_back(ignored_flit(i + d));
      end
    end
    wait_cycles(38);
    #0.2;
    rst_n = 1'b1;
    wait_cycles(4);
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < 8; i++) begin
        absent_tx[d].push_back(ignored_flit(i + 2 * d));
      end
    end
    wait_cycles(60);
    wait_core_ready();
    check_counters();
    link_write(4'b1111);

    // The link then works from both ends, with 8 credits each way
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < 16; i++) begin
        enqueue(d, flit_toward((d + 1 + i % 3) % 4, d));
      end
    end
    check_sender_credits("MC-7");
    for (int d = 0; d < 4; d++) begin
      check_link_credits(d);
    end

    // MC-8: links enabled at both ends before traffic, and every credit
    // back whenever a link is idle
    gen_transit_pct  = 50;
    gen_offmesh_pct  = 5;
    credit_delay_max = 12;
    for (int round = 0; round < 3; round++) begin
      gen_on = 1'b1;
      wait_cycles(600);
      if (round == 1) begin
        hold_credits[DIR_NORTH] = 1'b1;
        hold_credits[DIR_WEST]  = 1'b1;
        wait_cycles(200);
        hold_credits[DIR_NORTH] = 1'b0;
        hold_credits[DIR_WEST]  = 1'b0;
      end
      gen_on = 1'b0;
      check_sender_credits("MC-8");
      for (int d = 0; d < 4; d++) begin
        check_link_credits(d);
      end
    end
    show_counters();
    check_counters();
  endtask

  // ==========================================================================
  // APB response while presetn is asserted (apb_reset)
  // ==========================================================================

  // Qinling-SXR Interface, section 1.6: apb_pready is low while presetn is
  // asserted. presetn falls in the cycle in which pready answers a transfer,
  // and the response must drop with it rather than at the next edge of pclk.
  localparam int APB_RESET_TRIALS = 8;

  function automatic bit apb_quiet();
    return apb_pready === 1'b0 && apb_pslverr === 1'b0;
  endfunction

  // presetn falls fall_ns into the response cycle of a read of ID or a
  // write of DATA0, and stays low for four cycles of pclk
  task automatic apb_reset_in_response(input bit write, input real fall_ns);
    realtime     fall_time;
    logic [31:0] value;
    string       transfer;
    string       first_high;
    int          samples;
    int          high;
    transfer = write ? "write of DATA0" : "read of ID";

    // Setup and access phases
    apb_align();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = write ? REG_DATA0 : REG_ID;
    apb_pwdata  = next_random();
    apb_pstrb   = write ? 4'hf : 4'h0;
    apb_pprot   = 3'(next_random());
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    #1;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("bench: no pready in the second cycle of the access phase of a %0s", transfer));
    end

    // Master reset with the slave
    #(fall_ns - 1.0);
    presetn     = 1'b0;
    fall_time   = $realtime;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;

    // Samples until the release
    samples = 0;
    high    = 0;
    #0.1;
    forever begin
      samples++;
      if (!apb_quiet()) begin
        if (high == 0) begin
          first_high = $sformatf("pready %b, pslverr %b at %0.1f ns", apb_pready, apb_pslverr,
                                 $realtime - fall_time);
        end
        high++;
      end
      if ($realtime >= fall_time + 39.5) begin
        break;
      end
      #0.5;
    end
    if (high != 0) begin
      fail($sformatf("APB: response high while presetn is asserted, %0d of %0d samples after a fall %0.1f ns into the response cycle of a %0s, first %0s",
                     high, samples, fall_ns, transfer, first_high));
    end
    presetn = 1'b1;
    shadow_valid = 1'b0;
    commands_since_apb_reset = 0;

    // First access after the release
    repeat (2) @(posedge pclk);
    apb_check_waits = 1'b0;
    reg_read(REG_ID, value);
    apb_check_waits = 1'b1;
    if (value != 32'h5158_0100) begin
      fail($sformatf("ID reads %h after an APB reset in a response cycle", value));
    end
    wait_not_busy(value);
    expect_reg(REG_DATA0, 32'hffff_ffff, 32'h0, "DATA0 after an APB reset in a response cycle");
  endtask

  task automatic test_apb_reset();
    logic [31:0] data [4];
    real         fall_ns;
    for (int trial = 0; trial < APB_RESET_TRIALS; trial++) begin
      fall_ns = 2.5 + 5.0 * real'(trial) / real'(APB_RESET_TRIALS - 1);
      apb_reset_in_response(trial[0], fall_ns);
    end

    // Window commands after the trials
    map_write(9'h0c1, map_word(1'b1, 7'h21, 4'b0011, 8'd7));
    window_read(KIND_MAP, 0, 9'h0c1, 1, data);
    if (data[0] != model.map_entry[9'h0c1]) begin
      fail($sformatf("map entry c1 reads %h after the trials, %h written", data[0],
                     model.map_entry[9'h0c1]));
    end
    expect_reg(REG_STATUS, 32'h3, 32'h0, "STATUS after the trials");
  endtask

  // ==========================================================================
  // Last group at the tick edge that discards its slot (drain_discard)
  // ==========================================================================

  // Qinling-SXR Specification, section 4.6: a slot whose pending bit is still
  // set at the tick edge is discarded even if its last group is sent in that
  // cycle, and at that edge the drain neither sends nor reads. Slice 2 holds
  // one spike of 28 events, of which 24 fill the port's buffers while core 2
  // stalls. Core 2 takes events again a few edges before the pulse that
  // brings T round to the slot, so the credits for the last group return
  // near that edge. Either the group leaves before it and the slot ends
  // undiscarded with 28 events, or the slot is discarded and the core gets
  // only the 24 that had left.
  localparam logic [15:0] POP_STALLED    = 16'h0090;
  localparam int          STALLED_DESC   = 90;
  localparam int          STALLED_NEURON = 300;
  localparam int          STALLED_COUNT  = 28;

  // Which outcome a case takes depends on the cycle in which the credits
  // return, which the model can't tell. The model is therefore given the
  // entry with an empty mask, so that it counts the map hit and expects no
  // events, and the cases score core 2 and the slice 2 discard counter.
  task automatic configure_stalled_slot();
    weight_write(2, 0, random_word());
    weight_write(2, 1, random_word());
    descriptor_write(2, STALLED_DESC, descriptor_word(0, STALLED_NEURON, STALLED_COUNT, 1, 1, 1'b0));
    window_write(KIND_MAP, 0, int'(POP_STALLED[8:0]), 1,
                 {96'h0, map_word(1'b1, 7'h00, 4'b0100, 8'(STALLED_DESC))});
    model.write_map(int'(POP_STALLED[8:0]), map_word(1'b1, 7'h00, 4'b0000, 8'(STALLED_DESC)));
    unscored_core[2] = 1'b1;
  endtask

  // Core 2 takes events again at the given offset from edge X, at which the
  // tick pin is sampled sixteen ticks after T reached the slot, so that T
  // comes round to it at X + 2
  task automatic discard_edge_case(input int offset, output bit discarded);
    logic [31:0]  discard_before;
    logic [31:0]  discard_after;
    longint       pulse_edge;
    longint       last_group_edge;
    int           label;
    int           synapse;
    int           taken;
    int           change;
    int           counter;
    bit           seen [STALLED_COUNT];
    taken_event_t taken_event;
    string        name;

    name    = (offset < 0) ? $sformatf("drain_discard, ready at X%0d", offset)
                           : $sformatf("drain_discard, ready at X+%0d", offset);
    counter = slice_counter(CNT_DISCARD, 2);
    counter_read(counter, discard_before);
    unscored_taken.delete();

    // Slot T + 1 filled, core 2 stalled
    wait_cycles(6);
    ready_hold_low[2] = 1'b1;
    label = (model.tick_now + 1) & 15;
    inject_and_wait(0, POP_STALLED, 0);
    wait_cycles(30);
    repeat (16) begin
      step_tick(CASE_TICK_GAP);
    end

    // The bench drives ready at the falling edge before the edge that
    // samples it, so the hold is lifted between the two
    pulse_edge = last_advance_edge - 2 + CASE_TICK_GAP;
    schedule_tick(pulse_edge);
    while (cycle < pulse_edge + offset - 2) begin
      @(negedge clk);
    end
    @(posedge clk);
    ready_hold_low[2] = 1'b0;
    wait_for_tick(label);
    wait_cycles(200);
    counter_read(counter, discard_after);
    change = int'(discard_after - discard_before);

    // Each event once, on its own lane
    taken           = 0;
    last_group_edge = 0;
    foreach (seen[i]) begin
      seen[i] = 1'b0;
    end
    foreach (unscored_taken[i]) begin
      taken_event = unscored_taken[i];
      synapse     = int'(taken_event.neuron - 10'(STALLED_NEURON));
      if (taken_event.label != label || synapse >= STALLED_COUNT) begin
        fail($sformatf("%s: core 2 took neuron %0d with tick %0d, not an event of tick %0d", name,
                       taken_event.neuron, taken_event.label, label));
        continue;
      end
      if (seen[synapse]) begin
        fail($sformatf("%s: core 2 took event %0d twice", name, synapse));
      end
      if (taken_event.lane != synapse % 4
          || event_key(taken_event.neuron, taken_event.weight) != model.synapse_key(2, STALLED_DESC, synapse)) begin
        fail($sformatf("%s: event %0d taken on lane %0d with weight %h", name, synapse,
                       taken_event.lane, taken_event.weight));
      end
      seen[synapse] = 1'b1;
      taken++;
      if (synapse >= IN_FLIGHT && taken_event.taken_edge > last_group_edge) begin
        last_group_edge = taken_event.taken_edge;
      end
    end
    for (int i = 0; i < IN_FLIGHT; i++) begin
      if (!seen[i]) begin
        fail($sformatf("%s: event %0d, sent before the stall, never reached core 2", name, i));
      end
    end

    // Discard count against delivery
    if (change == 0 && taken != STALLED_COUNT) begin
      fail($sformatf("%s: slot %0d not discarded, yet core 2 took %0d of its %0d events", name,
                     label, taken, STALLED_COUNT));
    end else if (change == 1 && (taken != IN_FLIGHT || last_group_edge != 0)) begin
      fail($sformatf("%s: slot %0d discarded at edge %0d, yet core 2 took %0d events, the last group at edge %0d with tick %0d",
                     name, label, pulse_edge + 2, taken, last_group_edge, label));
    end else if (change != 0 && change != 1) begin
      fail($sformatf("%s: slice 2 discard counter moved by %0d", name, change));
    end
    $display("%s: discards %0d, %0d events taken", name, change, taken);
    model.counter[counter] += change;
    discarded = change != 0;
  endtask

  task automatic test_drain_discard();
    int count [2];
    bit discarded;
    configure_stalled_slot();
    count = '{0, 0};
    for (int offset = -6; offset <= 1; offset++) begin
      discard_edge_case(offset, discarded);
      count[discarded]++;
    end
    $display("drain_discard: %0d cases ended undiscarded, %0d discarded", count[0], count[1]);
    if (count[0] == 0 || count[1] == 0) begin
      fail("drain_discard: the sweep reached only one outcome");
    end
    show_counters();
    check_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic void finish_run();
    if (model.errors == 0) begin
      $display("run %s: %0d cycles, %0d events delivered", test_name, cycle, accepted_total);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    model      = new();
    rst_n      = 1'b1;
    presetn    = 1'b1;
    tick       = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    for (int i = 0; i < 4; i++) begin
      mesh_in_valid[i]   = 1'b0;
      mesh_in_flit[i]    = '0;
      mesh_out_credit[i] = 1'b0;
      inj_valid[i]       = 1'b0;
      inj_flit[i]        = '0;
      evt_ready[i]       = 4'b0000;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    if (!(test_name inside {"basic", "workload", "dr1", "dr2", "dr3", "dr4", "dr5", "dr6",
                            "resets", "mc_ring", "mc_link", "so1", "apb_reset",
                            "drain_discard"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    reset_all();
    bench_ready = 1'b1;
  end

  // Each run is its own process, which keeps the compiled bench small
  task automatic wait_ready();
    while (!bench_ready) begin
      @(negedge clk);
    end
  endtask

  function automatic void end_run();
    model.report_outstanding();
    finish_run();
  endfunction

  initial begin
    wait_ready();
    if (test_name == "basic") begin
      test_basic();
      end_run();
    end
  end

  initial begin
    wait_ready();
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait_ready();
    if (test_name == "dr1") begin
      test_dr1();
      end_run();
    end
  end

  initial begin
    wait_ready();
    if (test_name == "dr2") begin
      test_dr2();
      end_run();
    end
  end

  initial begin
    wait_ready();
    if (test_name == "dr3") begin
      test_dr3();
      end_run();
    end
  end

  initial begin
    wait_ready();
    if (test_name == "dr4") begin
      test_dr4();
      end_run();
    end
  end

  initial begin
    wait_ready();
    if (test_name == "dr5") begin
      test_dr5();
      end_run();
    end
  end

  initial begin
    wait_ready();
    if (test_name == "dr6") begin
      test_dr6();
      end_run();
    end
  end

  initial begin
    wait_ready();
    if (test_name == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    wait_ready();
    if (test_name == "mc_ring") begin
      test_mc_ring();
      end_run();
    end
  end

  initial begin
    wait_ready();
    if (test_name == "mc_link") begin
      test_mc_link();
      end_run();
    end
  end

  initial begin
    wait_ready();
    if (test_name == "so1") begin
      test_so1();
      end_run();
    end
  end

  // The response is checked from power-up, before the first edge of pclk
  initial begin
    #(power_up_ns + 0.5);
    if (test_name inside {"resets", "apb_reset"} && !apb_quiet()) begin
      fail($sformatf("APB: pready %b, pslverr %b at power-up while presetn is asserted",
                     apb_pready, apb_pslverr));
    end
  end

  initial begin
    wait_ready();
    if (test_name == "apb_reset") begin
      test_apb_reset();
      end_run();
    end
  end

  initial begin
    wait_ready();
    if (test_name == "drain_discard") begin
      test_drain_discard();
      end_run();
    end
  end

endmodule

// ============================================================================
// qinling_sxr.sv   Qinling-SXR tile router and expansion top
// ============================================================================

module qinling_sxr (
  input  logic [31:0] mesh_n_in_flit,
  input  logic        mesh_n_in_valid,
  output logic        mesh_n_in_credit,
  output logic [31:0] mesh_n_out_flit,
  output logic        mesh_n_out_valid,
  input  logic        mesh_n_out_credit,
  input  logic [31:0] mesh_e_in_flit,
  input  logic        mesh_e_in_valid,
  output logic        mesh_e_in_credit,
  output logic [31:0] mesh_e_out_flit,
  output logic        mesh_e_out_valid,
  input  logic        mesh_e_out_credit,
  input  logic [31:0] mesh_s_in_flit,
  input  logic        mesh_s_in_valid,
  output logic        mesh_s_in_credit,
  output logic [31:0] mesh_s_out_flit,
  output logic        mesh_s_out_valid,
  input  logic        mesh_s_out_credit,
  input  logic [31:0] mesh_w_in_flit,
  input  logic        mesh_w_in_valid,
  output logic        mesh_w_in_credit,
  output logic [31:0] mesh_w_out_flit,
  output logic        mesh_w_out_valid,
  input  logic        mesh_w_out_credit,
  input  logic [31:0] core0_inj_flit,
  input  logic        core0_inj_valid,
  output logic        core0_inj_ready,
  output logic [3:0]  core0_evt_valid,
  input  logic [3:0]  core0_evt_ready,
  output logic [39:0] core0_evt_neuron,
  output logic [31:0] core0_evt_weight,
  output logic [3:0]  core0_evt_tick,
  input  logic [31:0] core1_inj_flit,
  input  logic        core1_inj_valid,
  output logic        core1_inj_ready,
  output logic [3:0]  core1_evt_valid,
  input  logic [3:0]  core1_evt_ready,
  output logic [39:0] core1_evt_neuron,
  output logic [31:0] core1_evt_weight,
  output logic [3:0]  core1_evt_tick,
  input  logic [31:0] core2_inj_flit,
  input  logic        core2_inj_valid,
  output logic        core2_inj_ready,
  output logic [3:0]  core2_evt_valid,
  input  logic [3:0]  core2_evt_ready,
  output logic [39:0] core2_evt_neuron,
  output logic [31:0] core2_evt_weight,
  output logic [3:0]  core2_evt_tick,
  input  logic [31:0] core3_inj_flit,
  input  logic        core3_inj_valid,
  output logic        core3_inj_ready,
  output logic [3:0]  core3_evt_valid,
  input  logic [3:0]  core3_evt_ready,
  output logic [39:0] core3_evt_neuron,
  output logic [31:0] core3_evt_weight,
  output logic [3:0]  core3_evt_tick,
  input  logic        tick,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  // The flow stitches the top's own chains to bits 11:8 after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0] scan_out
);

  logic         core_rst_n;
  logic         core_rst_level_n;
  logic         apb_rst_n;
  logic         apb_rst_level_n;
  logic         tick_q;
  logic [3:0]   link_enable;
  logic [7:0]   head_valid;
  logic [31:0]  head_flit [8];
  logic [4:0]   head_route [8];
  logic [7:0]   head_offmesh;
  logic [7:0]   head_pop;
  logic [31:0]  out_flit [4];
  logic [3:0]   out_valid;
  logic         local_valid;
  logic [19:0]  local_spike;
  logic         local_take;
  logic [3:0]   inc_offmesh;
  logic [3:0]   inc_absent;
  logic         map_cmd_valid;
  logic         map_cmd_write;
  logic [8:0]   map_cmd_index;
  logic [31:0]  map_cmd_wdata;
  logic         map_cmd_done;
  logic [31:0]  map_cmd_rdata;
  logic         inc_map_miss;
  logic         inc_map_hit;
  logic [3:0]   spk_valid;
  logic [7:0]   spk_desc;
  logic [3:0]   spk_tick;
  logic [3:0]   spk_credit;
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic         cfg_target;
  logic [7:0]   cfg_index;
  logic [1:0]   cfg_word;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_rvalid;
  logic [127:0] cfg_rdata;
  logic [3:0]   slice_evt_valid [4];
  logic [39:0]  slice_evt_neuron [4];
  logic [31:0]  slice_evt_weight [4];
  logic [3:0]   slice_evt_tick [4];
  logic [3:0]   slice_evt_credit [4];
  logic [11:0]  inc_slice_late;
  logic [11:0]  inc_slice_busy;
  logic [11:0]  inc_slice_full;
  logic [3:0]   inc_slice_discard;

  // ==========================================================================
  // Resets
  // ==========================================================================

  sxr_reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (core_rst_n),
    .level_out_n (core_rst_level_n)
  );

  sxr_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_in_n    (presetn),
    .test_mode   (test_mode),
    .rst_out_n   (apb_rst_n),
    .level_out_n (apb_rst_level_n)
  );

  // ==========================================================================
  // Tick
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= tick;
    end
  end

  // ==========================================================================
  // Mesh inputs
  // ==========================================================================

  sxr_mesh_input u_mesh_n (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .link_enable  (link_enable[0]),
    .in_flit      (mesh_n_in_flit),
    .in_valid     (mesh_n_in_valid),
    .in_credit    (mesh_n_in_credit),
    .head_valid   (head_valid[0]),
    .head_flit    (head_flit[0]),
    .head_route   (head_route[0]),
    .head_offmesh (head_offmesh[0]),
    .head_pop     (head_pop[0])
  );

  sxr_mesh_input u_mesh_e (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .link_enable  (link_enable[1]),
    .in_flit      (mesh_e_in_flit),
    .in_valid     (mesh_e_in_valid),
    .in_credit    (mesh_e_in_credit),
    .head_valid   (head_valid[1]),
    .head_flit    (head_flit[1]),
    .head_route   (head_route[1]),
    .head_offmesh (head_offmesh[1]),
    .head_pop     (head_pop[1])
  );

  sxr_mesh_input u_mesh_s (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .link_enable  (link_enable[2]),
    .in_flit      (mesh_s_in_flit),
    .in_valid     (mesh_s_in_valid),
    .in_credit    (mesh_s_in_credit),
    .head_valid   (head_valid[2]),
    .head_flit    (head_flit[2]),
    .head_route   (head_route[2]),
    .head_offmesh (head_offmesh[2]),
    .head_pop     (head_pop[2])
  );

  sxr_mesh_input u_mesh_w (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .link_enable  (link_enable[3]),
    .in_flit      (mesh_w_in_flit),
    .in_valid     (mesh_w_in_valid),
    .in_credit    (mesh_w_in_credit),
    .head_valid   (head_valid[3]),
    .head_flit    (head_flit[3]),
    .head_route   (head_route[3]),
    .head_offmesh (head_offmesh[3]),
    .head_pop     (head_pop[3])
  );

  // ==========================================================================
  // Injection inputs
  // ==========================================================================

  sxr_inject_input u_inject0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .inj_flit     (core0_inj_flit),
    .inj_valid    (core0_inj_valid),
    .inj_ready    (core0_inj_ready),
    .head_valid   (head_valid[4]),
    .head_flit    (head_flit[4]),
    .head_route   (head_route[4]),
    .head_offmesh (head_offmesh[4]),
    .head_pop     (head_pop[4])
  );

  sxr_inject_input u_inject1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .inj_flit     (core1_inj_flit),
    .inj_valid    (core1_inj_valid),
    .inj_ready    (core1_inj_ready),
    .head_valid   (head_valid[5]),
    .head_flit    (head_flit[5]),
    .head_route   (head_route[5]),
    .head_offmesh (head_offmesh[5]),
    .head_pop     (head_pop[5])
  );

  sxr_inject_input u_inject2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .inj_flit     (core2_inj_flit),
    .inj_valid    (core2_inj_valid),
    .inj_ready    (core2_inj_ready),
    .head_valid   (head_valid[6]),
    .head_flit    (head_flit[6]),
    .head_route   (head_route[6]),
    .head_offmesh (head_offmesh[6]),
    .head_pop     (head_pop[6])
  );

  sxr_inject_input u_inject3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .inj_flit     (core3_inj_flit),
    .inj_valid    (core3_inj_valid),
    .inj_ready    (core3_inj_ready),
    .head_valid   (head_valid[7]),
    .head_flit    (head_flit[7]),
    .head_route   (head_route[7]),
    .head_offmesh (head_offmesh[7]),
    .head_pop     (head_pop[7])
  );

  // ==========================================================================
  // Switch
  // ==========================================================================

  sxr_switch u_switch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .link_enable  (link_enable),
    .head_valid   (head_valid),
    .head_flit    (head_flit),
    .head_route   (head_route),
    .head_offmesh (head_offmesh),
    .head_pop     (head_pop),
    .out_flit     (out_flit),
    .out_valid    (out_valid),
    .out_credit   ({mesh_w_out_credit, mesh_s_out_credit, mesh_e_out_credit, mesh_n_out_credit}),
    .local_valid  (local_valid),
    .local_spike  (local_spike),
    .local_take   (local_take),
    .inc_offmesh  (inc_offmesh),
    .inc_absent   (inc_absent)
  );

  assign mesh_n_out_flit  = out_flit[0];
  assign mesh_e_out_flit  = out_flit[1];
  assign mesh_s_out_flit  = out_flit[2];
  assign mesh_w_out_flit  = out_flit[3];

  assign mesh_n_out_valid = out_valid[0];
  assign mesh_e_out_valid = out_valid[1];
  assign mesh_s_out_valid = out_valid[2];
  assign mesh_w_out_valid = out_valid[3];

  // ==========================================================================
  // Population map
  // ==========================================================================

  sxr_map u_map (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .local_valid   (local_valid),
    .local_spike   (local_spike),
    .local_take    (local_take),
    .map_cmd_valid (map_cmd_valid),
    .map_cmd_write (map_cmd_write),
    .map_cmd_index (map_cmd_index),
    .map_cmd_wdata (map_cmd_wdata),
    .map_cmd_done  (map_cmd_done),
    .map_cmd_rdata (map_cmd_rdata),
    .spk_valid     (spk_valid),
    .spk_desc      (spk_desc),
    .spk_tick      (spk_tick),
    .spk_credit    (spk_credit),
    .inc_map_miss  (inc_map_miss),
    .inc_map_hit   (inc_map_hit)
  );

  // ==========================================================================
  // Event buffers
  // ==========================================================================

  sxr_event_buffer u_events0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .evt_valid       (slice_evt_valid[0]),
    .evt_neuron      (slice_evt_neuron[0]),
    .evt_weight      (slice_evt_weight[0]),
    .evt_tick        (slice_evt_tick[0]),
    .evt_credit      (slice_evt_credit[0]),
    .core_evt_valid  (core0_evt_valid),
    .core_evt_ready  (core0_evt_ready),
    .core_evt_neuron (core0_evt_neuron),
    .core_evt_weight (core0_evt_weight),
    .core_evt_tick   (core0_evt_tick)
  );

  sxr_event_buffer u_events1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .evt_valid       (slice_evt_valid[1]),
    .evt_neuron      (slice_evt_neuron[1]),
    .evt_weight      (slice_evt_weight[1]),
    .evt_tick        (slice_evt_tick[1]),
    .evt_credit      (slice_evt_credit[1]),
    .core_evt_valid  (core1_evt_valid),
    .core_evt_ready  (core1_evt_ready),
    .core_evt_neuron (core1_evt_neuron),
    .core_evt_weight (core1_evt_weight),
    .core_evt_tick   (core1_evt_tick)
  );

  sxr_event_buffer u_events2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .evt_valid       (slice_evt_valid[2]),
    .evt_neuron      (slice_evt_neuron[2]),
    .evt_weight      (slice_evt_weight[2]),
    .evt_tick        (slice_evt_tick[2]),
    .evt_credit      (slice_evt_credit[2]),
    .core_evt_valid  (core2_evt_valid),
    .core_evt_ready  (core2_evt_ready),
    .core_evt_neuron (core2_evt_neuron),
    .core_evt_weight (core2_evt_weight),
    .core_evt_tick   (core2_evt_tick)
  );

  sxr_event_buffer u_events3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .evt_valid       (slice_evt_valid[3]),
    .evt_neuron      (slice_evt_neuron[3]),
    .evt_weight      (slice_evt_weight[3]),
    .evt_tick        (slice_evt_tick[3]),
    .evt_credit      (slice_evt_credit[3]),
    .core_evt_valid  (core3_evt_valid),
    .core_evt_ready  (core3_evt_ready),
    .core_evt_neuron (core3_evt_neuron),
    .core_evt_weight (core3_evt_weight),
    .core_evt_tick   (core3_evt_tick)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  sxr_config u_config (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .core_rst_level_n  (core_rst_level_n),
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_rst_level_n   (apb_rst_level_n),
    .scan_en           (scan_en),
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
    .map_cmd_valid     (map_cmd_valid),
    .map_cmd_write     (map_cmd_write),
    .map_cmd_index     (map_cmd_index),
    .map_cmd_wdata     (map_cmd_wdata),
    .map_cmd_done      (map_cmd_done),
    .map_cmd_rdata     (map_cmd_rdata),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_target        (cfg_target),
    .cfg_index         (cfg_index),
    .cfg_word          (cfg_word),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .link_enable       (link_enable),
    .inc_offmesh       (inc_offmesh),
    .inc_absent        (inc_absent),
    .inc_map_miss      (inc_map_miss),
    .inc_map_hit       (inc_map_hit),
    .inc_slice_late    (inc_slice_late),
    .inc_slice_busy    (inc_slice_busy),
    .inc_slice_full    (inc_slice_full),
    .inc_slice_discard (inc_slice_discard)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  sxr_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tick        (tick_q),
    .spk_valid   (spk_valid[0]),
    .spk_desc    (spk_desc),
    .spk_tick    (spk_tick),
    .spk_credit  (spk_credit[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_target  (cfg_target),
    .cfg_index   (cfg_index),
    .cfg_word    (cfg_word),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[31:0]),
    .evt_valid   (slice_evt_valid[0]),
    .evt_neuron  (slice_evt_neuron[0]),
    .evt_weight  (slice_evt_weight[0]),
    .evt_tick    (slice_evt_tick[0]),
    .evt_credit  (slice_evt_credit[0]),
    .cnt_late    (inc_slice_late[2:0]),
    .cnt_busy    (inc_slice_busy[2:0]),
    .cnt_full    (inc_slice_full[2:0]),
    .cnt_discard (inc_slice_discard[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  sxr_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tick        (tick_q),
    .spk_valid   (spk_valid[1]),
    .spk_desc    (spk_desc),
    .spk_tick    (spk_tick),
    .spk_credit  (spk_credit[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_target  (cfg_target),
    .cfg_index   (cfg_index),
    .cfg_word    (cfg_word),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[63:32]),
    .evt_valid   (slice_evt_valid[1]),
    .evt_neuron  (slice_evt_neuron[1]),
    .evt_weight  (slice_evt_weight[1]),
    .evt_tick    (slice_evt_tick[1]),
    .evt_credit  (slice_evt_credit[1]),
    .cnt_late    (inc_slice_late[5:3]),
    .cnt_busy    (inc_slice_busy[5:3]),
    .cnt_full    (inc_slice_full[5:3]),
    .cnt_discard (inc_slice_discard[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  sxr_slice u_slice2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tick        (tick_q),
    .spk_valid   (spk_valid[2]),
    .spk_desc    (spk_desc),
    .spk_tick    (spk_tick),
    .spk_credit  (spk_credit[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_target  (cfg_target),
    .cfg_index   (cfg_index),
    .cfg_word    (cfg_word),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[95:64]),
    .evt_valid   (slice_evt_valid[2]),
    .evt_neuron  (slice_evt_neuron[2]),
    .evt_weight  (slice_evt_weight[2]),
    .evt_tick    (slice_evt_tick[2]),
    .evt_credit  (slice_evt_credit[2]),
    .cnt_late    (inc_slice_late[8:6]),
    .cnt_busy    (inc_slice_busy[8:6]),
    .cnt_full    (inc_slice_full[8:6]),
    .cnt_discard (inc_slice_discard[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  sxr_slice u_slice3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tick        (tick_q),
    .spk_valid   (spk_valid[3]),
    .spk_desc    (spk_desc),
    .spk_tick    (spk_tick),
    .spk_credit  (spk_credit[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_target  (cfg_target),
    .cfg_index   (cfg_index),
    .cfg_word    (cfg_word),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[127:96]),
    .evt_valid   (slice_evt_valid[3]),
    .evt_neuron  (slice_evt_neuron[3]),
    .evt_weight  (slice_evt_weight[3]),
    .evt_tick    (slice_evt_tick[3]),
    .evt_credit  (slice_evt_credit[3]),
    .cnt_late    (inc_slice_late[11:9]),
    .cnt_busy    (inc_slice_busy[11:9]),
    .cnt_full    (inc_slice_full[11:9]),
    .cnt_discard (inc_slice_discard[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // Tied low until the flow stitches the top's chains
  assign scan_out[11:8] = 4'd0;

endmodule

// ============================================================================
// sxr_config.sv   Configuration side of the top level
// ============================================================================

module sxr_config (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         core_rst_level_n,
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         apb_rst_level_n,
  input  logic         scan_en,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         map_cmd_valid,
  output logic         map_cmd_write,
  output logic [8:0]   map_cmd_index,
  output logic [31:0]  map_cmd_wdata,
  input  logic         map_cmd_done,
  input  logic [31:0]  map_cmd_rdata,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic         cfg_target,
  output logic [7:0]   cfg_index,
  output logic [1:0]   cfg_word,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata,
  output logic [3:0]   link_enable,
  input  logic [3:0]   inc_offmesh,
  input  logic [3:0]   inc_absent,
  input  logic         inc_map_miss,
  input  logic         inc_map_hit,
  input  logic [11:0]  inc_slice_late,
  input  logic [11:0]  inc_slice_busy,
  input  logic [11:0]  inc_slice_full,
  input  logic [3:0]   inc_slice_discard
);

  // ==========================================================================
  // Clock-domain crossings
  // ==========================================================================

  // pclk to clk
  logic request;
  logic request_sync;
  logic apb_rst_n_sync;

  sxr_sync2 u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Each domain's reset level comes gated with its pin, so that the
  // assertion is a data path that the constraints bound to one core cycle.
  // Through the reset synchronizer alone it would pass a clear arc, which
  // static timing does not trace. The release still waits for the reset
  // synchronizer.
  sxr_sync2 u_apb_reset_sync (
    .clk      (clk),
    .async_in (apb_rst_level_n),
    .sync_out (apb_rst_n_sync)
  );

  // clk to pclk
  logic acknowledge;
  logic acknowledge_stage2;
  logic acknowledge_sync;
  logic core_rst_n_sync;

  sxr_sync2 u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_stage2)
  );

  // A core reset loads the acknowledge at a clk edge after it asserts, and
  // the two bounded crossings or a metastable sample can put the level one
  // pclk edge behind the acknowledge. The third stage keeps the level at or
  // ahead of the acknowledge, so the command is aborted.
  always_ff @(posedge pclk) begin
    acknowledge_sync <= acknowledge_stage2;
  end

  sxr_sync2 u_core_reset_sync (
    .clk      (pclk),
    .async_in (core_rst_level_n),
    .sync_out (core_rst_n_sync)
  );

  // Window and result words, held while the toggles are in flight
  logic [2:0]   window_kind;
  logic [1:0]   window_slice;
  logic [8:0]   window_index;
  logic         window_write;
  logic         clear_on_read;
  logic [127:0] window_data;
  logic [127:0] result_data;

  // ==========================================================================
  // APB register file
  // ==========================================================================

  sxr_apb_regs u_apb_regs (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .scan_en       (scan_en),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_reset    (~core_rst_n_sync),
    .acknowledge   (acknowledge_sync),
    .request       (request),
    .window_kind   (window_kind),
    .window_slice  (window_slice),
    .window_index  (window_index),
    .window_write  (window_write),
    .clear_on_read (clear_on_read),
    .window_data   (window_data),
    .result_data   (result_data)
  );

  // ==========================================================================
  // Core-side engine
  // ==========================================================================

  logic        counter_access;
  logic        counter_write;
  logic        counter_clear;
  logic [4:0]  counter_index;
  logic [31:0] counter_wdata;
  logic [31:0] counter_rdata;

  sxr_cfg_engine u_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request        (request_sync),
    .apb_reset      (~apb_rst_n_sync),
    .acknowledge    (acknowledge),
    .window_kind    (window_kind),
    .window_slice   (window_slice),
    .window_index   (window_index),
    .window_write   (window_write),
    .clear_on_read  (clear_on_read),
    .window_data    (window_data),
    .result_data    (result_data),
    .map_cmd_valid  (map_cmd_valid),
    .map_cmd_write  (map_cmd_write),
    .map_cmd_index  (map_cmd_index),
    .map_cmd_wdata  (map_cmd_wdata),
    .map_cmd_done   (map_cmd_done),
    .map_cmd_rdata  (map_cmd_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_target     (cfg_target),
    .cfg_index      (cfg_index),
    .cfg_word       (cfg_word),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .link_enable    (link_enable),
    .counter_access (counter_access),
    .counter_write  (counter_write),
    .counter_clear  (counter_clear),
    .counter_index  (counter_index),
    .counter_wdata  (counter_wdata),
    .counter_rdata  (counter_rdata)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  sxr_counters u_counters (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .inc_offmesh       (inc_offmesh),
    .inc_absent        (inc_absent),
    .inc_map_miss      (inc_map_miss),
    .inc_map_hit       (inc_map_hit),
    .inc_slice_late    (inc_slice_late),
    .inc_slice_busy    (inc_slice_busy),
    .inc_slice_full    (inc_slice_full),
    .inc_slice_discard (inc_slice_discard),
    .access            (counter_access),
    .write             (counter_write),
    .clear             (counter_clear),
    .index             (counter_index),
    .wdata             (counter_wdata),
    .rdata             (counter_rdata)
  );

endmodule

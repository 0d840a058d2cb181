// ============================================================================
// sxr_slice.sv   Slice partition top
// ============================================================================

module sxr_slice #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  tick,

  // Spikes
  input  logic                  spk_valid,
  input  logic [7:0]            spk_desc,
  input  logic [3:0]            spk_tick,
  output logic                  spk_credit,

  // Configuration
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic                  cfg_target,
  input  logic [7:0]            cfg_index,
  input  logic [1:0]            cfg_word,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [31:0]           cfg_rdata,

  // Events
  output logic [LANES-1:0]      evt_valid,
  output logic [10*LANES-1:0]   evt_neuron,
  output logic [8*LANES-1:0]    evt_weight,
  output logic [3:0]            evt_tick,
  input  logic [LANES-1:0]      evt_credit,

  // Drop counts
  output logic [2:0]            cnt_late,
  output logic [2:0]            cnt_busy,
  output logic [2:0]            cnt_full,
  output logic                  cnt_discard,

  // Test
  // The slice has no reset synchronizer of its own, and its chains are
  // stitched after placement, so test_mode and scan_in have no load here.
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  test_mode,
  input  logic [1:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]            scan_out
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // The reset is registered at the pin like every other input, so the slice
  // enters and leaves reset one edge after the top.
  logic                   reset_n;
  logic                   tick_q;
  logic                   spk_valid_q;
  logic [7:0]             spk_desc_q;
  logic [3:0]             spk_tick_q;
  logic                   cfg_valid_q;
  logic                   cfg_write_q;
  logic                   cfg_target_q;
  logic [7:0]             cfg_index_q;
  logic [1:0]             cfg_word_q;
  logic [31:0]            cfg_wdata_q;
  logic [LANES-1:0]       evt_credit_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_q       <= 1'b0;
      spk_valid_q  <= 1'b0;
      spk_desc_q   <= 8'd0;
      spk_tick_q   <= 4'd0;
      cfg_valid_q  <= 1'b0;
      cfg_write_q  <= 1'b0;
      cfg_target_q <= 1'b0;
      cfg_index_q  <= 8'd0;
      cfg_word_q   <= 2'd0;
      cfg_wdata_q  <= 32'd0;
      evt_credit_q <= '0;
    end else begin
      tick_q       <= tick;
      spk_valid_q  <= spk_valid;
      spk_desc_q   <= spk_desc;
      spk_tick_q   <= spk_tick;
      cfg_valid_q  <= cfg_valid;
      cfg_write_q  <= cfg_write;
      cfg_target_q <= cfg_target;
      cfg_index_q  <= cfg_index;
      cfg_word_q   <= cfg_word;
      cfg_wdata_q  <= cfg_wdata;
      evt_credit_q <= evt_credit;
    end
  end

  // ==========================================================================
  // Spike queue
  // ==========================================================================

  logic                   head_valid;
  logic [7:0]             head_desc;
  logic [3:0]             head_tick;
  logic                   head_take;

  sxr_spike_queue u_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (spk_valid_q),
    .in_desc    (spk_desc_q),
    .in_tick    (spk_tick_q),
    .head_valid (head_valid),
    .head_desc  (head_desc),
    .head_tick  (head_tick),
    .head_take  (head_take),
    .credit     (spk_credit)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic                   hold;
  logic                   desc_read;
  logic [7:0]             desc_addr;
  logic                   weight_read;
  logic [7:0]             weight_addr;

  logic                   desc_enable;
  logic                   desc_write;
  logic [7:0]             desc_address;
  logic [63:0]            desc_wdata;
  logic [63:0]            desc_rdata;

  logic                   weight_enable;
  logic                   weight_write;
  logic [7:0]             weight_address;
  logic [127:0]           weight_wdata;
  logic [127:0]           weight_rdata;

  sxr_cfg_port u_cfg (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .access_valid   (cfg_valid_q),
    .access_write   (cfg_write_q),
    .access_target  (cfg_target_q),
    .access_index   (cfg_index_q),
    .access_word    (cfg_word_q),
    .access_wdata   (cfg_wdata_q),
    .answer_valid   (cfg_rvalid),
    .answer_rdata   (cfg_rdata),
    .hold           (hold),
    .desc_read      (desc_read),
    .desc_addr      (desc_addr),
    .weight_read    (weight_read),
    .weight_addr    (weight_addr),
    .desc_enable    (desc_enable),
    .desc_write     (desc_write),
    .desc_address   (desc_address),
    .desc_wdata     (desc_wdata),
    .desc_rdata     (desc_rdata),
    .weight_enable  (weight_enable),
    .weight_write   (weight_write),
    .weight_address (weight_address),
    .weight_wdata   (weight_wdata),
    .weight_rdata   (weight_rdata)
  );

  // ==========================================================================
  // Descriptor and weight memories
  // ==========================================================================

  sxr_sram_sp #(
    .WIDTH (64)
  ) u_desc_ram (
    .clk    (clk),
    .enable (desc_enable),
    .write  (desc_write),
    .addr   (desc_address),
    .wdata  (desc_wdata),
    .rdata  (desc_rdata)
  );

  sxr_sram_sp #(
    .WIDTH (128)
  ) u_weight_ram (
    .clk    (clk),
    .enable (weight_enable),
    .write  (weight_write),
    .addr   (weight_address),
    .wdata  (weight_wdata),
    .rdata  (weight_rdata)
  );

  // ==========================================================================
  // Expansion
  // ==========================================================================

  logic [3:0]             current_tick;
  logic                   tick_recent;
  logic [3:0]             issue_slot;
  logic                   step_valid;
  logic [3:0]             step_slot;
  logic                   step_late;
  logic [2:0]             step_lanes;
  logic [LANES-1:0][17:0] lane_event;

  sxr_expand #(
    .LANES (LANES)
  ) u_expand (
    .clk          (clk),
    .rst_n        (reset_n),
    .spike_valid  (head_valid),
    .spike_desc   (head_desc),
    .spike_tick   (head_tick),
    .spike_take   (head_take),
    .hold         (hold),
    .desc_read    (desc_read),
    .desc_addr    (desc_addr),
    .desc_rdata   (desc_rdata[41:0]),
    .weight_read  (weight_read),
    .weight_addr  (weight_addr),
    .weight_rdata (weight_rdata),
    .current_tick (current_tick),
    .tick         (tick_q),
    .issue_slot   (issue_slot),
    .step_valid   (step_valid),
    .step_slot    (step_slot),
    .step_late    (step_late),
    .step_lanes   (step_lanes),
    .lane_event   (lane_event)
  );

  // ==========================================================================
  // Delay ring
  // ==========================================================================

  logic [3:0]             bank_write;
  logic [3:0][5:0]        bank_waddr;
  logic [3:0][2:0]        bank_field;
  logic [3:0][17:0]       bank_event;
  logic [3:0][63:0]       bank_rdata;

  logic [3:0]             drain_slot;
  logic [3:0]             view_slot;
  logic                   drain_pending;
  logic                   drain_empty;
  logic [5:0]             drain_head;
  logic [5:0]             drain_tail;
  logic [3:0]             drain_used;
  logic                   drain_read;
  logic [5:0]             drain_row;
  logic [5:0]             drain_row_next;
  logic                   drain_close;
  logic                   rest_valid;
  logic [5:0]             rest_first;
  logic [5:0]             rest_last;
  logic                   discard;

  sxr_ring_ctrl #(
    .LANES (LANES)
  ) u_ring_ctrl (
    .clk            (clk),
    .rst_n          (reset_n),
    .tick           (tick_q),
    .current_tick   (current_tick),
    .tick_recent    (tick_recent),
    .issue_slot     (issue_slot),
    .step_valid     (step_valid),
    .step_slot      (step_slot),
    .step_late      (step_late),
    .step_lanes     (step_lanes),
    .lane_event     (lane_event),
    .bank_write     (bank_write),
    .bank_waddr     (bank_waddr),
    .bank_field     (bank_field),
    .bank_event     (bank_event),
    .drain_slot     (drain_slot),
    .view_slot      (view_slot),
    .drain_pending  (drain_pending),
    .drain_empty    (drain_empty),
    .drain_head     (drain_head),
    .drain_tail     (drain_tail),
    .drain_used     (drain_used),
    .drain_read     (drain_read),
    .drain_row      (drain_row),
    .drain_row_next (drain_row_next),
    .drain_close    (drain_close),
    .rest_valid     (rest_valid),
    .rest_first     (rest_first),
    .rest_last      (rest_last),
    .discard        (discard),
    .count_late     (cnt_late),
    .count_busy     (cnt_busy),
    .count_full     (cnt_full),
    .count_discard  (cnt_discard)
  );

  // Each event field is 21 bits, with its top three bits written as zero
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [63:0] write_mask;
    logic [20:0] write_field;

    assign write_field = {3'd0, bank_event[bank]};
    assign write_mask  = {1'b0,
                          {21{bank_field[bank][2]}},
                          {21{bank_field[bank][1]}},
                          {21{bank_field[bank][0]}}};

    sxr_ring_bank u_bank (
      .clk   (clk),
      .write (bank_write[bank]),
      .waddr (bank_waddr[bank]),
      .wmask (write_mask),
      .wdata ({1'b0, write_field, write_field, write_field}),
      .read  (drain_read),
      .raddr (drain_row),
      .rdata (bank_rdata[bank])
    );

    read_write_apart: assert property (
      @(posedge clk) disable iff (!reset_n)
      !(bank_write[bank] && drain_read && bank_waddr[bank] == drain_row));
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic [LANES-1:0][9:0]  event_neuron;
  logic [LANES-1:0][7:0]  event_weight;

  sxr_ring_drain #(
    .LANES (LANES)
  ) u_ring_drain (
    .clk           (clk),
    .rst_n         (reset_n),
    .current_tick  (current_tick),
    .tick_recent   (tick_recent),
    .discard       (discard),
    .drain_slot    (drain_slot),
    .view_slot     (view_slot),
    .slot_pending  (drain_pending),
    .slot_empty    (drain_empty),
    .slot_head     (drain_head),
    .slot_tail     (drain_tail),
    .slot_used     (drain_used),
    .read          (drain_read),
    .read_row      (drain_row),
    .read_row_next (drain_row_next),
    .bank_rdata    (bank_rdata),
    .close         (drain_close),
    .rest_valid    (rest_valid),
    .rest_first    (rest_first),
    .rest_last     (rest_last),
    .event_credit  (evt_credit_q),
    .event_valid   (evt_valid),
    .event_neuron  (event_neuron),
    .event_weight  (event_weight),
    .event_tick    (evt_tick)
  );

  assign evt_neuron = event_neuron;
  assign evt_weight = event_weight;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched by the flow after placement
  assign scan_out = 2'b00;

endmodule

// ============================================================================
// sxr_map.sv   Population map lookup and spike send
// ============================================================================

module sxr_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        local_valid,
  input  logic [19:0] local_spike,
  output logic        local_take,
  input  logic        map_cmd_valid,
  input  logic        map_cmd_write,
  input  logic [8:0]  map_cmd_index,
  input  logic [31:0] map_cmd_wdata,
  output logic        map_cmd_done,
  output logic [31:0] map_cmd_rdata,
  output logic [3:0]  spk_valid,
  output logic [7:0]  spk_desc,
  output logic [3:0]  spk_tick,
  input  logic [3:0]  spk_credit,
  output logic        inc_map_miss,
  output logic        inc_map_hit
);

  localparam int CREDITS = 8;

  logic            command;
  logic            command_bank;
  logic [1:0]      bank_enable;
  logic            bank_write;
  logic [7:0]      bank_address;
  logic [31:0]     bank_rdata [2];
  logic            lookup_valid;
  logic            lookup_fresh;
  logic [6:0]      lookup_tag;
  logic [3:0]      lookup_tick;
  logic            lookup_bank;
  logic            lookup_ready;
  logic            lookup_advance;
  logic [31:12]    entry;
  logic            fresh_hit;
  logic            held_hit;
  logic [3:0]      held_mask;
  logic [7:0]      held_desc;
  logic            hit;
  logic [3:0]      mask;
  logic [7:0]      desc;
  logic [3:0]      result_mask;
  logic [3:0][3:0] credit;
  logic [3:0]      has_credit;
  logic            send;
  logic            result_free;

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  // A command takes the SRAM for one cycle. Done is high in the next cycle,
  // together with the read data, and blocks a second start while the
  // engine still holds its request.
  assign command = map_cmd_valid && !map_cmd_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_cmd_done <= 1'b0;
    end else begin
      map_cmd_done <= command;
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      command_bank <= map_cmd_index[8];
    end
  end

  assign map_cmd_rdata = bank_rdata[command_bank];

  // ==========================================================================
  // Map SRAMs
  // ==========================================================================

  assign local_take   = local_valid && !command && lookup_ready;
  assign bank_write   = command && map_cmd_write;
  assign bank_address = command ? map_cmd_index[7:0] : local_spike[7:0];

  assign bank_enable[0] = (command && !map_cmd_index[8]) || (local_take && !local_spike[8]);
  assign bank_enable[1] = (command && map_cmd_index[8]) || (local_take && local_spike[8]);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sxr_sram_sp #(
      .WIDTH (32)
    ) u_sram (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (bank_write),
      .addr   (bank_address),
      .wdata  (map_cmd_wdata),
      .rdata  (bank_rdata[b])
    );
  end

  // ==========================================================================
  // Lookup stage
  // ==========================================================================

  // The stage moves on whenever the result register is free or sends, so
  // the SRAM enable never waits for the read data.
  assign lookup_ready   = !lookup_valid || result_free;
  assign lookup_advance = lookup_valid && result_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_fresh <= 1'b0;
    end else begin
      if (lookup_ready) begin
        lookup_valid <= local_take;
      end
      lookup_fresh <= local_take;
    end
  end

  always_ff @(posedge clk) begin
    if (local_take) begin
      lookup_tag  <= local_spike[15:9];
      lookup_tick <= local_spike[19:16];
      lookup_bank <= local_spike[8];
    end
  end

  // Tag compare
  assign entry     = bank_rdata[lookup_bank][31:12];
  assign fresh_hit = entry[31] && (entry[30:24] == lookup_tag);

  // Read data is only valid in the cycle after the read, so a stalled
  // lookup keeps its compare result here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_hit <= 1'b0;
    end else if (lookup_fresh) begin
      held_hit <= fresh_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_fresh) begin
      held_mask <= entry[23:20];
      held_desc <= entry[19:12];
    end
  end

  assign hit  = lookup_fresh ? fresh_hit : held_hit;
  assign mask = lookup_fresh ? entry[23:20] : held_mask;
  assign desc = lookup_fresh ? entry[19:12] : held_desc;

  // ==========================================================================
  // Result and send
  // ==========================================================================

  // The result waits until every slice of its mask has a credit
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      has_credit[s] = (credit[s] != 4'd0);
    end
  end

  assign send        = ((result_mask & ~has_credit) == 4'd0);
  assign result_free = (result_mask == 4'd0) || send;
  assign spk_valid   = result_mask & {4{send}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_mask <= 4'd0;
    end else if (result_free) begin
      result_mask <= (lookup_advance && hit) ? mask : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      spk_desc <= desc;
      spk_tick <= lookup_tick;
    end
  end

  // A hit with an empty mask is counted and sends nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_map_hit  <= 1'b0;
      inc_map_miss <= 1'b0;
    end else begin
      inc_map_hit  <= lookup_advance && hit;
      inc_map_miss <= lookup_advance && !hit;
    end
  end

  // Spike credits
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        credit[s] <= 4'(CREDITS);
      end else begin
        credit[s] <= credit[s] + {3'd0, spk_credit[s]} - {3'd0, spk_valid[s]};
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!rst_n) credit[s] <= 4'(CREDITS));
    assert property (@(posedge clk) disable iff (!rst_n) !spk_valid[s] || has_credit[s]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(command && local_take));
  assert property (@(posedge clk) disable iff (!rst_n) !local_take || lookup_ready);

endmodule

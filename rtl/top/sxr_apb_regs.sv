// ============================================================================
// sxr_apb_regs.sv   APB register file and command request
// ============================================================================

module sxr_apb_regs (
  input  logic          pclk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  input  logic [2:0]    apb_pprot,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          core_reset,
  input  logic          acknowledge,
  output logic          request,
  output logic [2:0]    window_kind,
  output logic [1:0]    window_slice,
  output logic [8:0]    window_index,
  output logic          window_write,
  output logic          clear_on_read,
  output logic [127:0]  window_data,
  input  logic [127:0]  result_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] IDENTITY = 32'h5158_0100;

  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS  = 10'h002;
  localparam logic [9:0] WORD_TARGET  = 10'h004;
  localparam logic [9:0] WORD_INDEX   = 10'h005;
  localparam logic [9:0] WORD_COMMAND = 10'h006;
  localparam logic [9:0] WORD_DATA    = 10'h008;

  localparam logic [2:0] KIND_LAST = 3'd4;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic [9:0]  address;
  logic        select;
  logic        enable;
  logic        write;
  logic [31:0] wdata;
  logic [3:0]  strobe;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      address <= '0;
      select  <= 1'b0;
      enable  <= 1'b0;
      write   <= 1'b0;
      wdata   <= '0;
      strobe  <= '0;
    end else begin
      address <= apb_paddr[11:2];
      select  <= apb_psel;
      enable  <= apb_penable;
      write   <= apb_pwrite;
      wdata   <= apb_pwdata;
      strobe  <= apb_pstrb;
    end
  end

  logic unused_pins;
  assign unused_pins = ^{apb_paddr[1:0], apb_pprot};

  // ==========================================================================
  // Transfer detection
  // ==========================================================================

  // A transfer is served when its setup phase reaches the pin registers, which
  // gives exactly one wait state. A transfer whose setup phase fell inside the
  // reset is served from its access phase instead, one cycle later, and the
  // cycle after a response is skipped because the pin registers still hold the
  // access phase that ended.
  logic ready_last;
  logic access;
  logic response_ready;
  logic response_error;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= response_ready;
    end
  end

  assign access = select & ~response_ready & (~enable | ~ready_last);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       hit_id;
  logic       hit_control;
  logic       hit_status;
  logic       hit_target;
  logic       hit_index;
  logic       hit_command;
  logic       hit_data;
  logic [1:0] data_word;

  assign hit_id      = (address == WORD_ID);
  assign hit_control = (address == WORD_CONTROL);
  assign hit_status  = (address == WORD_STATUS);
  assign hit_target  = (address == WORD_TARGET);
  assign hit_index   = (address == WORD_INDEX);
  assign hit_command = (address == WORD_COMMAND);
  assign hit_data    = (address[9:2] == WORD_DATA[9:2]);
  assign data_word   = address[1:0];

  // ==========================================================================
  // Command handshake state
  // ==========================================================================

  logic pending;
  logic hold;
  logic error;
  logic handshake_idle;
  logic busy;

  assign handshake_idle = (acknowledge == request);
  assign busy           = pending | hold | ~handshake_idle;

  // Refusals
  logic mapped;
  logic window_hit;
  logic refuse;
  logic kind_invalid;

  assign mapped       = hit_id | hit_control | hit_status | hit_target | hit_index | hit_command | hit_data;
  assign window_hit   = hit_control | hit_target | hit_index | hit_data;
  assign kind_invalid = (window_kind > KIND_LAST);

  assign refuse = ~mapped
                | (write & window_hit & busy)
                | (write & hit_command & (busy | core_reset | kind_invalid));

  logic accept_write;
  logic launch;
  logic complete;
  logic abort;
  logic load_result;

  assign accept_write = access & write & ~refuse;
  assign launch       = accept_write & hit_command;
  assign abort        = pending & core_reset;
  assign complete     = pending & ~core_reset & handshake_idle;
  assign load_result  = complete & ~window_write;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request      <= 1'b0;
      window_write <= 1'b0;
      pending      <= 1'b0;
      hold         <= 1'b0;
      error        <= 1'b0;
    end else begin
      if (launch) begin
        request      <= ~request;
        window_write <= wdata[0];
        pending      <= 1'b1;
        error        <= 1'b0;
      end else if (abort) begin
        pending <= 1'b0;
        error   <= 1'b1;
      end else if (complete) begin
        pending <= 1'b0;
      end

      // BUSY stays set after an abort until the core has left reset
      if (abort) begin
        hold <= 1'b1;
      end else if (~core_reset & handshake_idle) begin
        hold <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Window registers
  // ==========================================================================

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      clear_on_read <= 1'b0;
      window_kind   <= '0;
      window_slice  <= '0;
      window_index  <= '0;
    end else if (accept_write) begin
      if (hit_control & strobe[0]) begin
        clear_on_read <= wdata[0];
      end
      if (hit_target & strobe[0]) begin
        window_kind  <= wdata[2:0];
        window_slice <= wdata[5:4];
      end
      if (hit_index & strobe[0]) begin
        window_index[7:0] <= wdata[7:0];
      end
      if (hit_index & strobe[1]) begin
        window_index[8] <= wdata[8];
      end
    end
  end

  // Data words, loaded by byte writes and by read results
  for (genvar w = 0; w < 4; w++) begin : g_data
    logic        write_word;
    logic        load;
    logic        data_clk;
    logic [31:0] word;

    assign write_word = accept_write & hit_data & (data_word == w);
    assign load       = write_word | load_result | ~rst_n;

    sxr_clock_gate u_gate (
      .clk       (pclk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else if (load_result) begin
        word <= result_data[32*w +: 32];
      end else if (write_word) begin
        for (int b = 0; b < 4; b++) begin
          if (strobe[b]) begin
            word[8*b +: 8] <= wdata[8*b +: 8];
          end
        end
      end
    end

    assign window_data[32*w +: 32] = word;
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = IDENTITY;
    end
    if (hit_control) begin
      read_value[0] = clear_on_read;
    end
    if (hit_status) begin
      read_value[2:0] = {core_reset, error, busy};
    end
    if (hit_target) begin
      read_value[2:0] = window_kind;
      read_value[5:4] = window_slice;
    end
    if (hit_index) begin
      read_value[8:0] = window_index;
    end
    if (hit_data) begin
      read_value = window_data[32*data_word +: 32];
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      apb_prdata     <= '0;
    end else begin
      response_ready <= access;
      response_error <= access & refuse;
      apb_prdata     <= (access & ~write & ~refuse) ? read_value : '0;
    end
  end

  // The reset level is asserted asynchronously, so the response is low from
  // the assertion of presetn, not from the next pclk edge
  assign apb_pready  = response_ready & rst_n;
  assign apb_pslverr = response_error & rst_n;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [143:0] window;

  assign window = {window_kind, window_slice, window_index, window_write, clear_on_read, window_data};

  // Window held while a command is in flight
  assert property (@(posedge pclk) disable iff (!rst_n)
    !$past(pending) || !pending || window == $past(window));

  // One response cycle a transfer
  assert property (@(posedge pclk) disable iff (!rst_n)
    !$past(response_ready) || !response_ready);

  assert property (@(posedge pclk) disable iff (!rst_n)
    !response_error || response_ready);

  // Request toggles only from an idle handshake
  assert property (@(posedge pclk) disable iff (!rst_n)
    request == $past(request) || $past(~busy & ~core_reset));

endmodule

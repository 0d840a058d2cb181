// ============================================================================
// sxr_cfg_port.sv   Configuration access to descriptor and weight memories
// ============================================================================

module sxr_cfg_port (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Access from the pin registers
  input  logic          access_valid,
  input  logic          access_write,
  input  logic          access_target,
  input  logic [7:0]    access_index,
  input  logic [1:0]    access_word,
  input  logic [31:0]   access_wdata,
  output logic          answer_valid,
  output logic [31:0]   answer_rdata,
  output logic          hold,

  // Pipeline requests
  input  logic          desc_read,
  input  logic [7:0]    desc_addr,
  input  logic          weight_read,
  input  logic [7:0]    weight_addr,

  // Descriptor memory port
  output logic          desc_enable,
  output logic          desc_write,
  output logic [7:0]    desc_address,
  output logic [63:0]   desc_wdata,
  input  logic [63:0]   desc_rdata,

  // Weight memory port
  output logic          weight_enable,
  output logic          weight_write,
  output logic [7:0]    weight_address,
  output logic [127:0]  weight_wdata,
  input  logic [127:0]  weight_rdata
);

  // ==========================================================================
  // Access decode
  // ==========================================================================

  // A descriptor has two words, so bit 1 of its word number is ignored
  logic                   last_word;
  logic [1:0]             stage_word;
  logic                   stage_write;
  logic                   memory_write;
  logic                   memory_read;
  logic                   desc_access;
  logic                   weight_access;

  assign last_word     = access_target ? access_word == 2'd3 : access_word[0];
  assign stage_word    = access_target ? access_word : {1'b0, access_word[0]};
  assign stage_write   = access_valid && access_write && !last_word;
  assign memory_write  = access_valid && access_write && last_word;
  assign memory_read   = access_valid && !access_write;
  assign hold          = memory_write || memory_read;
  assign desc_access   = hold && !access_target;
  assign weight_access = hold && access_target;

  // ==========================================================================
  // Staging register
  // ==========================================================================

  logic [2:0][31:0]       staged;

  for (genvar word = 0; word < 3; word++) begin : g_stage
    logic stage_enable;
    logic stage_clk;

    assign stage_enable = !rst_n || (stage_write && stage_word == 2'(word));

    sxr_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        staged[word] <= 32'd0;
      end else begin
        staged[word] <= access_wdata;
      end
    end
  end

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  assign desc_enable    = desc_access || desc_read;
  assign desc_write     = desc_access && access_write;
  assign desc_address   = desc_access ? access_index : desc_addr;
  assign desc_wdata     = {access_wdata, staged[0]};

  assign weight_enable  = weight_access || weight_read;
  assign weight_write   = weight_access && access_write;
  assign weight_address = weight_access ? access_index : weight_addr;
  assign weight_wdata   = {access_wdata, staged[2], staged[1], staged[0]};

  // ==========================================================================
  // Answer
  // ==========================================================================

  logic                   read_return;
  logic                   read_target;
  logic [1:0]             read_word;
  logic [31:0]            read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_return  <= 1'b0;
      read_target  <= 1'b0;
      read_word    <= 2'd0;
      answer_valid <= 1'b0;
    end else begin
      read_return  <= memory_read;
      read_target  <= access_target;
      read_word    <= access_word;
      answer_valid <= stage_write || memory_write || read_return;
    end
  end

  // Read data is valid only in the cycle after the read
  assign read_select = read_target ? weight_rdata[read_word * 32 +: 32]
                                   : desc_rdata[read_word[0] * 32 +: 32];

  logic                   answer_enable;
  logic                   answer_clk;

  assign answer_enable = !rst_n || read_return;

  sxr_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (answer_enable),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      answer_rdata <= 32'd0;
    end else begin
      answer_rdata <= read_select;
    end
  end

  pipeline_yields: assert property (
    @(posedge clk) disable iff (!rst_n) !(hold && (desc_read || weight_read)));

endmodule

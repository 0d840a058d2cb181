// ============================================================================
// reset_x_tb.sv   Unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_HALF    = 0.4686;
  localparam realtime PCLK_HALF   = 5.0;
  localparam int      RESET_PCLKS = 5;
  localparam int      CYCLES      = 50;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic [31:0] idle_flit;
  logic [3:0]  all_ready;

  wire         mesh_n_in_credit;
  wire         mesh_n_out_valid;
  wire         mesh_e_in_credit;
  wire         mesh_e_out_valid;
  wire         mesh_s_in_credit;
  wire         mesh_s_out_valid;
  wire         mesh_w_in_credit;
  wire         mesh_w_out_valid;
  wire         core0_inj_ready;
  wire         core1_inj_ready;
  wire         core2_inj_ready;
  wire         core3_inj_ready;
  wire [3:0]   core0_evt_valid;
  wire [3:0]   core1_evt_valid;
  wire [3:0]   core2_evt_valid;
  wire [3:0]   core3_evt_valid;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [11:0]  scan_out;

  int          samples;
  int          unknown;
  logic [11:0] shown [19];

  // ==========================================================================
  // Device, every input idle
  // ==========================================================================

  assign idle_flit = '0;
  // An idle core is ready for events
  assign all_ready = '1;

  qinling_sxr dut (
    .mesh_n_in_flit    (idle_flit),
    .mesh_n_in_valid   (1'b0),
    .mesh_n_in_credit  (mesh_n_in_credit),
    .mesh_n_out_flit   (),
    .mesh_n_out_valid  (mesh_n_out_valid),
    .mesh_n_out_credit (1'b0),
    .mesh_e_in_flit    (idle_flit),
    .mesh_e_in_valid   (1'b0),
    .mesh_e_in_credit  (mesh_e_in_credit),
    .mesh_e_out_flit   (),
    .mesh_e_out_valid  (mesh_e_out_valid),
    .mesh_e_out_credit (1'b0),
    .mesh_s_in_flit    (idle_flit),
    .mesh_s_in_valid   (1'b0),
    .mesh_s_in_credit  (mesh_s_in_credit),
    .mesh_s_out_flit   (),
    .mesh_s_out_valid  (mesh_s_out_valid),
    .mesh_s_out_credit (1'b0),
    .mesh_w_in_flit    (idle_flit),
    .mesh_w_in_valid   (1'b0),
    .mesh_w_in_credit  (mesh_w_in_credit),
    .mesh_w_out_flit   (),
    .mesh_w_out_valid  (mesh_w_out_valid),
    .mesh_w_out_credit (1'b0),
    .core0_inj_flit    (idle_flit),
    .core0_inj_valid   (1'b0),
    .core0_inj_ready   (core0_inj_ready),
    .core0_evt_valid   (core0_evt_valid),
    .core0_evt_ready   (all_ready),
    .core0_evt_neuron  (),
    .core0_evt_weight  (),
    .core0_evt_tick    (),
    .core1_inj_flit    (idle_flit),
    .core1_inj_valid   (1'b0),
    .core1_inj_ready   (core1_inj_ready),
    .core1_evt_valid   (core1_evt_valid),
    .core1_evt_ready   (all_ready),
    .core1_evt_neuron  (),
    .core1_evt_weight  (),
    .core1_evt_tick    (),
    .core2_inj_flit    (idle_flit),
    .core2_inj_valid   (1'b0),
    .core2_inj_ready   (core2_inj_ready),
    .core2_evt_valid   (core2_evt_valid),
    .core2_evt_ready   (all_ready),
    .core2_evt_neuron  (),
    .core2_evt_weight  (),
    .core2_evt_tick    (),
    .core3_inj_flit    (idle_flit),
    .core3_inj_valid   (1'b0),
    .core3_inj_ready   (core3_inj_ready),
    .core3_evt_valid   (core3_evt_valid),
    .core3_evt_ready   (all_ready),
    .core3_evt_neuron  (),
    .core3_evt_weight  (),
    .core3_evt_tick    (),
    .tick              (1'b0),
    .apb_paddr         (12'd0),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_pwdata        (idle_flit),
    .apb_pstrb         (4'd0),
    .apb_pprot         (3'd0),
    .apb_prdata        (),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (12'd0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each unknown bit is shown once, with the time it was first seen
  task automatic check_port(int port, string name, logic [11:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        if (!shown[port][bit_index]) begin
          shown[port][bit_index] = 1'b1;
          $display("%s[%0d] is %b, first at %.3f ns", name, bit_index, value[bit_index], $realtime);
        end
      end
    end
  endtask

  task automatic check_controls();
    samples++;
    check_port(0,  "mesh_n_in_credit", mesh_n_in_credit, 1);
    check_port(1,  "mesh_n_out_valid", mesh_n_out_valid, 1);
    check_port(2,  "mesh_e_in_credit", mesh_e_in_credit, 1);
    check_port(3,  "mesh_e_out_valid", mesh_e_out_valid, 1);
    check_port(4,  "mesh_s_in_credit", mesh_s_in_credit, 1);
    check_port(5,  "mesh_s_out_valid", mesh_s_out_valid, 1);
    check_port(6,  "mesh_w_in_credit", mesh_w_in_credit, 1);
    check_port(7,  "mesh_w_out_valid", mesh_w_out_valid, 1);
    check_port(8,  "core0_inj_ready",  core0_inj_ready,  1);
    check_port(9,  "core1_inj_ready",  core1_inj_ready,  1);
    check_port(10, "core2_inj_ready",  core2_inj_ready,  1);
    check_port(11, "core3_inj_ready",  core3_inj_ready,  1);
    check_port(12, "core0_evt_valid",  core0_evt_valid,  4);
    check_port(13, "core1_evt_valid",  core1_evt_valid,  4);
    check_port(14, "core2_evt_valid",  core2_evt_valid,  4);
    check_port(15, "core3_evt_valid",  core3_evt_valid,  4);
    check_port(16, "apb_pready",       apb_pready,       1);
    check_port(17, "apb_pslverr",      apb_pslverr,      1);
    check_port(18, "scan_out",         scan_out,         12);
  endtask

  // ==========================================================================
  // Reset, then 50 cycles of each clock
  // ==========================================================================

  // Every flop and memory starts unknown. Both resets are released together,
  // away from either clock's edges, and the outputs are sampled on every
  // falling edge of both clocks until the slower one has run 50 cycles.
  initial begin
    samples = 0;
    unknown = 0;
    foreach (shown[port]) begin
      shown[port] = '0;
    end
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(2 * PCLK_HALF * RESET_PCLKS + 1.3);
    rst_n   = 1'b1;
    presetn = 1'b1;

    fork
      begin
        repeat (CYCLES) begin
          @(negedge pclk);
          check_controls();
        end
      end
      forever begin
        @(negedge clk);
        check_controls();
      end
    join_any
    disable fork;

    $display("RESET X %0d samples, %0d unknown", samples, unknown);
    $finish;
  end

endmodule

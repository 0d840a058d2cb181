// ============================================================================
// qinling_sxr_skew_tb.sv   Testbench with a late core reset level
// ============================================================================

`timescale 1ns/1ps

module qinling_sxr_skew_tb;

  qinling_sxr_tb bench ();

  // The core reset level reaches its pclk synchronizer skew_ns late, inside
  // the one-cycle bound of the functional constraints, while the
  // acknowledge arrives with no delay
  real  skew_ns;
  logic core_level_late;
  logic core_level_stage1;

  initial begin
    skew_ns = 0.9;
    void'($value$plusargs("skew_ns=%f", skew_ns));
    $display("core reset level %0.3f ns late at its pclk synchronizer", skew_ns);
    force bench.dut.u_config.u_core_reset_sync.stage1 = core_level_stage1;
  end

  always @(bench.dut.u_config.u_core_reset_sync.async_in) begin
    core_level_late <= #(skew_ns) bench.dut.u_config.u_core_reset_sync.async_in;
  end

  always @(posedge bench.pclk) begin
    core_level_stage1 <= core_level_late;
  end

  // Order of arrival on the APB side
  always @(bench.dut.u_config.acknowledge_sync) begin
    if (!bench.dut.u_config.core_rst_n_sync || !bench.rst_n) begin
      $display("%0.3f ns: acknowledge reaches the APB side, core reset seen there %b",
               $realtime, !bench.dut.u_config.core_rst_n_sync);
    end
  end

endmodule

// ============================================================================
// scan_shift_tb.sv   Scan shift harness for placed netlists
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Bits compared once a chain is full, and spare cycles in which a chain
  // longer than its report can still be measured
  localparam int WIDTH      = `SCAN_WIDTH;
  localparam int COMPARED   = 256;
  localparam int SPARE      = 64;
  localparam int MAX_CYCLES = 8192;

  logic             clock;
  logic [WIDTH-1:0] scan_in;
  wire  [WIDTH-1:0] scan_out;

  bit   listed   [WIDTH];
  int   length   [WIDTH];
  bit   inverted [WIDTH];
  bit   sent     [WIDTH][MAX_CYCLES];
  logic seen     [WIDTH][MAX_CYCLES];

  int   cycles;
  int   failures;

  // ==========================================================================
  // Netlist in shift mode
  // ==========================================================================

  // Functional inputs are left open. With scan_en high every scan flop
  // takes SI, so their values never reach a chain.
  `DUT dut (
`ifdef APB_CLOCK
    .pclk      (clock),
    .presetn   (1'b1),
`endif
    .clk       (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_inverted;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= WIDTH) begin
        $fatal(1, "scan_shift: chain %0d has no scan port", chain);
      end
      if (chain_length < 1) begin
        $fatal(1, "scan_shift: chain %0d has no flops", chain);
      end
      listed[chain]   = 1'b1;
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted[0];
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One 32-bit Galois LFSR for each chain, seeded apart
  task automatic make_pattern();
    logic [31:0] state;

    for (int chain = 0; chain < WIDTH; chain++) begin
      state = 32'hACE1_2468 ^ (32'h9E37_79B9 * (chain + 1));
      for (int t = 0; t < cycles; t++) begin
        sent[chain][t] = state[0];
        state = state[0] ? (state >> 1) ^ 32'hD000_0001 : state >> 1;
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // seen[t] is the scan output after t + 1 rising edges, which for a chain
  // of n flops is the bit sent n edges earlier
  function automatic bit aligned(int chain, int delay, bit invert);
    for (int k = delay; k < delay + COMPARED; k++) begin
      if (seen[chain][k - 1] !== (sent[chain][k - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int toggles(int chain);
    int count;
    count = 0;
    for (int t = 1; t < cycles; t++) begin
      if ((seen[chain][t] === 1'b1 && seen[chain][t - 1] === 1'b0)
          || (seen[chain][t] === 1'b0 && seen[chain][t - 1] === 1'b1)) begin
        count++;
      end
    end
    return count;
  endfunction

  // The values that a scan output took, such as 0/x where a second driver
  // holds it low
  function automatic string values_seen(int chain);
    string values;
    bit    zero;
    bit    one;
    bit    unknown;
    zero    = 1'b0;
    one     = 1'b0;
    unknown = 1'b0;
    for (int t = 0; t < cycles; t++) begin
      zero    |= seen[chain][t] === 1'b0;
      one     |= seen[chain][t] === 1'b1;
      unknown |= $isunknown(seen[chain][t]);
    end
    values = "";
    if (zero) begin
      values = "0/";
    end
    if (one) begin
      values = {values, "1/"};
    end
    if (unknown) begin
      values = {values, "x/"};
    end
    return values.substr(0, values.len() - 2);
  endfunction

  task automatic check_chain(int chain);
    string polarity;
    string measured;

    polarity = inverted[chain] ? "inverted" : "true";
    if (toggles(chain) == 0) begin
      $display("chain %-3d length %5d  %-8s  scan_out never toggles, only %s seen  FAIL",
               chain, length[chain], polarity, values_seen(chain));
      failures++;
      return;
    end
    if (aligned(chain, length[chain], inverted[chain])) begin
      $display("chain %-3d length %5d  %-8s  %0d bits  PASS", chain, length[chain], polarity, COMPARED);
      return;
    end

    // Find the length and polarity that the chain shows instead
    measured = "no length fits";
    for (int delay = cycles - COMPARED; delay > 0; delay--) begin
      if (aligned(chain, delay, 1'b0)) begin
        measured = $sformatf("%0d true measured", delay);
      end
      if (aligned(chain, delay, 1'b1)) begin
        measured = $sformatf("%0d inverted measured", delay);
      end
    end
    $display("chain %-3d length %5d  %-8s  %s  FAIL", chain, length[chain], polarity, measured);
    failures++;
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int longest;
    int chains;

    longest = 0;
    chains  = 0;
    read_chains();
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (listed[chain]) begin
        chains++;
        longest = length[chain] > longest ? length[chain] : longest;
      end
    end
    cycles = longest + COMPARED + SPARE;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: a chain of %0d flops is longer than the harness holds", longest);
    end
    make_pattern();

    // 10 ns shift clock, scan inputs changed while it is low
    clock   = 1'b0;
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < WIDTH; chain++) begin
        scan_in[chain] = sent[chain][t];
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (int chain = 0; chain < WIDTH; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
    end

    failures = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (listed[chain]) begin
        check_chain(chain);
      end
    end
    $display("SCAN SHIFT %0d chains, %0d failing, %0d cycles", chains, failures, cycles);
    $finish;
  end

endmodule

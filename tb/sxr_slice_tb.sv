// ============================================================================
// sxr_slice_tb.sv   Slice testbench driven at its own pins
// ============================================================================

`timescale 1ns/1ps

module sxr_slice_tb;

  // ==========================================================================
  // Clock and run options
  // ==========================================================================

  real         period_ns;
  int unsigned seed;

  logic clk;

  initial begin
    clk       = 1'b0;
    period_ns = 0.9372;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n;
  logic        tick;

  logic        spk_valid;
  logic [7:0]  spk_desc;
  logic [3:0]  spk_tick;
  logic        spk_credit;

  logic        cfg_valid;
  logic        cfg_write;
  logic        cfg_target;
  logic [7:0]  cfg_index;
  logic [1:0]  cfg_word;
  logic [31:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;

  logic [3:0]  evt_valid;
  logic [39:0] evt_neuron;
  logic [31:0] evt_weight;
  logic [3:0]  evt_tick;
  logic [3:0]  evt_credit;

  logic [2:0]  cnt_late;
  logic [2:0]  cnt_busy;
  logic [2:0]  cnt_full;
  logic        cnt_discard;

  logic        scan_en;
  logic        test_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  sxr_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tick        (tick),
    .spk_valid   (spk_valid),
    .spk_desc    (spk_desc),
    .spk_tick    (spk_tick),
    .spk_credit  (spk_credit),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_target  (cfg_target),
    .cfg_index   (cfg_index),
    .cfg_word    (cfg_word),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .evt_valid   (evt_valid),
    .evt_neuron  (evt_neuron),
    .evt_weight  (evt_weight),
    .evt_tick    (evt_tick),
    .evt_credit  (evt_credit),
    .cnt_late    (cnt_late),
    .cnt_busy    (cnt_busy),
    .cnt_full    (cnt_full),
    .cnt_discard (cnt_discard),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state and helpers
  // ==========================================================================

  int unsigned random_state;
  int          errors;
  int          accesses;
  int          answers;
  logic [31:0] last_read;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    $display("ERROR: %s", message);
    errors++;
  endfunction

  // Answers, counted at the falling edge
  always @(negedge clk) begin
    if (rst_n && cfg_rvalid === 1'b1) begin
      answers++;
    end
  end

  // ==========================================================================
  // Configuration access at the slice pins
  // ==========================================================================

  // One descriptor access, held for one cycle, and its answer, due at most
  // eight cycles after the pin samples it. A write's answer leaves cfg_rdata
  // at the last word read.
  task automatic slice_access(input bit write, input int index, input int word,
                              input logic [31:0] data, output logic [31:0] answer);
    string name;
    name = $sformatf("%0s of descriptor %0d word %0d", write ? "write" : "read", index, word);
    @(negedge clk);
    cfg_valid  = 1'b1;
    cfg_write  = write;
    cfg_target = 1'b0;
    cfg_index  = 8'(index);
    cfg_word   = 2'(word);
    cfg_wdata  = write ? data : next_random();
    accesses++;
    @(negedge clk);
    cfg_valid = 1'b0;
    for (int wait_cycle = 1; wait_cycle <= 8; wait_cycle++) begin
      @(negedge clk);
      if (cfg_rvalid === 1'b1) begin
        answer = cfg_rdata;
        if (write && answer !== last_read) begin
          fail($sformatf("cfg_rdata %h in the answer to a %0s, %h last read", answer, name,
                         last_read));
        end
        if (!write) begin
          last_read = answer;
        end
        return;
      end
    end
    answer = 'x;
    fail($sformatf("no cfg_rvalid within eight cycles of a %0s", name));
  endtask

  // ==========================================================================
  // Descriptor words 2 and 3
  // ==========================================================================

  // Qinling-SXR Interface, section 2: bit 1 of cfg_word is ignored for a
  // descriptor, so word 2 stages and reads as word 0, and word 3 as word 1.
  // Words 0 and 1 are written first, so that the staging register holds a
  // low word other than the one written through word 2.
  localparam int WORD2_INDEX = 40;

  task automatic word2_case(input int last_word);
    logic [31:0] first  [2];
    logic [31:0] second [2];
    logic [31:0] answer;
    logic [31:0] expected;
    for (int i = 0; i < 2; i++) begin
      first[i]  = next_random();
      second[i] = next_random();
    end
    if (first[0] == second[0]) begin
      first[0] = ~first[0];
    end

    // Old word, then the new one through words 2 and last_word
    slice_access(1'b1, WORD2_INDEX, 0, first[0], answer);
    slice_access(1'b1, WORD2_INDEX, 1, first[1], answer);
    slice_access(1'b1, WORD2_INDEX, 2, second[0], answer);
    slice_access(1'b1, WORD2_INDEX, last_word, second[1], answer);

    // Readback of all four word numbers
    for (int word = 0; word < 4; word++) begin
      slice_access(1'b0, WORD2_INDEX, word, 32'h0, answer);
      expected = second[word % 2];
      if (answer !== expected) begin
        fail($sformatf("descriptor %0d word %0d reads %h after writes of word 2 (%h) and word %0d (%h), %h expected%0s",
                       WORD2_INDEX, word, answer, second[0], last_word, second[1], expected,
                       answer === first[0] ? ": the low word written before through word 0" : ""));
      end
    end
    $display("descriptor %0d written through words 2 and %0d: %h", WORD2_INDEX, last_word,
             {second[1], second[0]});
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    rst_n      = 1'b0;
    tick       = 1'b0;
    spk_valid  = 1'b0;
    spk_desc   = '0;
    spk_tick   = '0;
    cfg_valid  = 1'b0;
    cfg_write  = 1'b0;
    cfg_target = 1'b0;
    cfg_index  = '0;
    cfg_word   = '0;
    cfg_wdata  = '0;
    evt_credit = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    errors     = 0;
    accesses   = 0;
    answers    = 0;
    last_read  = '0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("run slice, seed %0d, clk period %0.4f ns", seed, period_ns);

    // Reset for eight cycles
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    word2_case(3);
    word2_case(1);

    // One answer for every access
    repeat (10) @(negedge clk);
    if (answers != accesses) begin
      fail($sformatf("%0d cfg_rvalid pulses for %0d accesses", answers, accesses));
    end

    if (errors == 0) begin
      $display("run slice: %0d accesses", accesses);
      $display("BENCH PASS");
    end else begin
      $display("run slice: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    fail("run did not end in 100 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

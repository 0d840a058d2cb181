// ============================================================================
// sxr_spike_queue.sv   Eight-entry spike queue with credit return
// ============================================================================

module sxr_spike_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Spike from the pin register
  input  logic        in_valid,
  input  logic [7:0]  in_desc,
  input  logic [3:0]  in_tick,

  // Queue head
  output logic        head_valid,
  output logic [7:0]  head_desc,
  output logic [3:0]  head_tick,
  input  logic        head_take,

  output logic        credit
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][11:0] entry;
  logic [2:0]             read_pointer;
  logic [2:0]             write_pointer;
  logic [3:0]             count;
  logic                   bypass;
  logic                   push;
  logic                   pop;

  // An arriving spike passes straight to the descriptor read when the queue
  // is empty.
  logic [11:0]            head_entry;

  assign head_entry = entry[read_pointer];
  assign bypass     = count == 4'd0;
  assign head_valid = bypass ? in_valid : 1'b1;
  assign head_desc  = bypass ? in_desc : head_entry[11:4];
  assign head_tick  = bypass ? in_tick : head_entry[3:0];

  assign push = in_valid && !(bypass && head_take);
  assign pop  = head_take && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry         <= '0;
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      count         <= 4'd0;
      credit        <= 1'b0;
    end else begin
      if (push) begin
        entry[write_pointer] <= {in_desc, in_tick};
        write_pointer        <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count  <= count + {3'd0, push} - {3'd0, pop};
      credit <= head_take;
    end
  end

  queue_not_overrun: assert property (
    @(posedge clk) disable iff (!rst_n) !(push && !pop && count == 4'(DEPTH)));

endmodule

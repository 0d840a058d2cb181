// ============================================================================
// sxr_cfg_engine.sv   Core-side configuration command engine
// ============================================================================

module sxr_cfg_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          request,
  input  logic          apb_reset,
  output logic          acknowledge,
  input  logic [2:0]    window_kind,
  input  logic [1:0]    window_slice,
  input  logic [8:0]    window_index,
  input  logic          window_write,
  input  logic          clear_on_read,
  input  logic [127:0]  window_data,
  output logic [127:0]  result_data,

  output logic          map_cmd_valid,
  output logic          map_cmd_write,
  output logic [8:0]    map_cmd_index,
  output logic [31:0]   map_cmd_wdata,
  input  logic          map_cmd_done,
  input  logic [31:0]   map_cmd_rdata,

  output logic [3:0]    cfg_valid,
  output logic          cfg_write,
  output logic          cfg_target,
  output logic [7:0]    cfg_index,
  output logic [1:0]    cfg_word,
  output logic [31:0]   cfg_wdata,
  input  logic [3:0]    cfg_rvalid,
  input  logic [127:0]  cfg_rdata,

  output logic [3:0]    link_enable,

  output logic          counter_access,
  output logic          counter_write,
  output logic          counter_clear,
  output logic [4:0]    counter_index,
  output logic [31:0]   counter_wdata,
  input  logic [31:0]   counter_rdata
);

  localparam logic [2:0] KIND_MAP        = 3'd0;
  localparam logic [2:0] KIND_DESCRIPTOR = 3'd1;
  localparam logic [2:0] KIND_WEIGHTS    = 3'd2;
  localparam logic [2:0] KIND_LINK       = 3'd3;
  localparam logic [2:0] KIND_COUNTER    = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DISPATCH,
    MAP,
    SLICE,
    COUNTER
  } state_t;

  // ==========================================================================
  // Slice answer registers
  // ==========================================================================

  logic [3:0]  answer_valid;
  logic [31:0] answer_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= cfg_rvalid;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_answer
    logic        answer_clk;
    logic [31:0] answer;

    sxr_clock_gate u_gate (
      .clk       (clk),
      .enable    (cfg_rvalid[s] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      if (!rst_n) begin
        answer <= '0;
      end else if (cfg_rvalid[s]) begin
        answer <= cfg_rdata[32*s +: 32];
      end
    end

    assign answer_data[s] = answer;
  end

  // ==========================================================================
  // Command sequencing
  // ==========================================================================

  state_t      state;
  logic [1:0]  settle_count;
  logic        orphan;
  logic [2:0]  kind;
  logic [1:0]  slice;
  logic        write;
  logic [8:0]  index;
  logic [1:0]  beat;
  logic [1:0]  next_beat;
  logic [1:0]  last_beat;
  logic        slice_answer;
  logic        start;
  logic        complete;

  // The request is ignored while the APB side is in reset
  assign start        = rst_n & (state == IDLE) & ~apb_reset & (request != acknowledge);
  assign next_beat    = beat + 2'd1;
  assign last_beat    = (kind == KIND_WEIGHTS) ? 2'd3 : 2'd1;
  assign slice_answer = answer_valid[slice];

  always_comb begin
    complete = 1'b0;
    case (state)
      DISPATCH: complete = ~apb_reset & (kind == KIND_LINK || kind > KIND_COUNTER);
      MAP:      complete = map_cmd_done;
      SLICE:    complete = slice_answer & (beat == last_beat);
      COUNTER:  complete = 1'b1;
      default:  complete = 1'b0;
    endcase
  end

  // The window is captured at the start, and the command waits in SETTLE
  // until an APB reset that raced the capture would be visible here. Such a
  // command is dropped before it has any effect, so it never runs with a
  // window that was being cleared. An APB reset seen later leaves the command
  // to finish as an orphan, which does not toggle the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      settle_count   <= '0;
      orphan         <= 1'b0;
      kind           <= '0;
      slice          <= '0;
      beat           <= '0;
      map_cmd_valid  <= 1'b0;
      write          <= 1'b0;
      index          <= '0;
      cfg_valid      <= '0;
      cfg_word       <= '0;
      cfg_wdata      <= '0;
      counter_access <= 1'b0;
      counter_clear  <= 1'b0;
      link_enable    <= '0;
    end else begin
      cfg_valid      <= '0;
      counter_access <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state         <= SETTLE;
            settle_count  <= '0;
            orphan        <= 1'b0;
            kind          <= window_kind;
            slice         <= window_slice;
            write         <= window_write;
            index         <= window_index;
            counter_clear <= clear_on_read & ~window_write;
          end
        end

        SETTLE: begin
          if (apb_reset) begin
            state <= IDLE;
          end else if (settle_count == 2'd2) begin
            state <= DISPATCH;
          end else begin
            settle_count <= settle_count + 2'd1;
          end
        end

        DISPATCH: begin
          if (apb_reset) begin
            state <= IDLE;
          end else begin
            case (kind)
              KIND_MAP: begin
                map_cmd_valid <= 1'b1;
                state         <= MAP;
              end
              KIND_DESCRIPTOR, KIND_WEIGHTS: begin
                cfg_valid <= 4'b0001 << slice;
                cfg_word  <= 2'd0;
                cfg_wdata <= result_data[31:0];
                beat      <= 2'd0;
                state     <= SLICE;
              end
              KIND_COUNTER: begin
                counter_access <= 1'b1;
                state          <= COUNTER;
              end
              // Link enable, and the kinds that the APB side refuses
              default: begin
                if (write & (kind == KIND_LINK)) begin
                  link_enable <= result_data[3:0];
                end
                state <= IDLE;
              end
            endcase
          end
        end

        MAP: begin
          if (map_cmd_done) begin
            map_cmd_valid <= 1'b0;
            state         <= IDLE;
          end
        end

        // Next beat goes out only after the slice has answered the last one
        SLICE: begin
          if (slice_answer) begin
            if (beat == last_beat) begin
              state <= IDLE;
            end else begin
              cfg_valid <= 4'b0001 << slice;
              cfg_word  <= next_beat;
              cfg_wdata <= result_data[32*next_beat +: 32];
              beat      <= next_beat;
            end
          end
        end

        // COUNTER, and the unused state codes
        default: begin
          state <= IDLE;
        end
      endcase

      if (apb_reset & (state == MAP || state == SLICE || state == COUNTER)) begin
        orphan <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Acknowledge toggle
  // ==========================================================================

  // Loaded from the synchronized request in either reset, so that neither a
  // command issued before a core reset nor a request cleared by an APB reset
  // is ever taken as new
  always_ff @(posedge clk) begin
    if (!rst_n || apb_reset) begin
      acknowledge <= request;
    end else if (complete & ~orphan) begin
      acknowledge <= ~acknowledge;
    end
  end

  // ==========================================================================
  // Command words
  // ==========================================================================

  // The words hold the write data of a command and then its read results,
  // which must stay valid from the acknowledge until the next request even
  // across a core reset. They are therefore cleared only while both domains
  // are in reset.
  logic power_up;
  logic read_return;
  logic [31:0] return_word0;

  assign power_up    = ~rst_n & apb_reset;
  assign read_return = rst_n & ~write;

  always_comb begin
    return_word0 = answer_data[slice];
    case (state)
      MAP:      return_word0 = map_cmd_rdata;
      COUNTER:  return_word0 = counter_rdata;
      DISPATCH: return_word0 = {28'd0, link_enable};
      default:  return_word0 = answer_data[slice];
    endcase
  end

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic        load_return;
    logic        load;
    logic        word_clk;
    logic [31:0] return_value;
    logic [31:0] word;

    if (w == 0) begin : g_first
      assign load_return = read_return & (((state == MAP) & map_cmd_done)
                                        | ((state == SLICE) & slice_answer & (beat == 2'd0))
                                        | (state == COUNTER)
                                        | ((state == DISPATCH) & (kind == KIND_LINK) & ~apb_reset));
      assign return_value = return_word0;
    end else begin : g_other
      assign load_return  = read_return & (state == SLICE) & slice_answer & (beat == 2'(w));
      assign return_value = answer_data[slice];
    end

    assign load = start | load_return | power_up;

    sxr_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (power_up) begin
        word <= '0;
      end else if (start) begin
        word <= window_write ? window_data[32*w +: 32] : '0;
      end else if (load_return) begin
        word <= return_value;
      end
    end

    assign result_data[32*w +: 32] = word;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign map_cmd_write = write;
  assign map_cmd_index = index;
  assign map_cmd_wdata = result_data[31:0];
  assign cfg_write     = write;
  assign cfg_target    = kind[1];
  assign cfg_index     = index[7:0];
  assign counter_write = write;
  assign counter_index = index[4:0];
  assign counter_wdata = result_data[31:0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [41:0] map_command;
  logic [14:0] command_fields;

  assign map_command    = {map_cmd_write, map_cmd_index, map_cmd_wdata};
  assign command_fields = {kind, slice, write, index};

  // Map access held until done
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(map_cmd_valid & ~map_cmd_done) || map_cmd_valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(map_cmd_valid) || !map_cmd_valid || map_command == $past(map_command));

  // One slice, one beat, then wait
  assert property (@(posedge clk) disable iff (!rst_n)
    (cfg_valid & (cfg_valid - 4'd1)) == 4'd0);

  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(|cfg_valid) || !(|cfg_valid));

  // Command fields and write data fixed while a command runs
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(state) == IDLE || state == IDLE || command_fields == $past(command_fields));

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(state) == IDLE || state == IDLE || !write || result_data == $past(result_data));

endmodule

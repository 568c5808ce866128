// Pass control on core_clk. A start copies the configuration from the
// register block and starts the participating slices and the formatter. An
// abort stops them, waits until those slices are quiet and the formatter is
// idle, and then flushes every partition, after which the formatter ends the
// stream. The counters live here and are read over the synchronous path
// between the two clocks, while the end of a pass and read errors are held
// as events for the register block.
module readout_ctrl
  import readout_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Register block, on cfg_clk
  input  logic                                  cfg_start,
  input  logic                                  cfg_abort,
  input  logic                                  cfg_single,
  input  logic [1:0]                            cfg_channel,
  input  logic                                  cfg_strict_age,
  input  logic [CHANNELS-1:0][ADDR_W-1:8]       cfg_index_base,
  input  logic [CHANNELS-1:0][INDEX_COUNT_W-1:0] cfg_index_count,

  // Configuration of the running pass
  output logic                                  pass_single,
  output logic [1:0]                            pass_channel,
  output logic                                  pass_strict_age,
  output logic [CHANNELS-1:0][ADDR_W-1:8]       pass_index_base,
  output logic [CHANNELS-1:0][INDEX_COUNT_W-1:0] pass_index_count,

  // Slices, through the spine stages
  output logic [CHANNELS-1:0]                   slice_start,
  output logic [CHANNELS-1:0]                   slice_abort,
  output logic [CHANNELS-1:0]                   slice_flush,
  input  logic [CHANNELS-1:0]                   slice_quiet,
  input  logic [CHANNELS-1:0]                   slice_drop,
  input  logic [CHANNELS-1:0]                   slice_malformed,
  input  logic [CHANNELS-1:0]                   slice_read_error,
  input  logic [CHANNELS-1:0]                   slice_bypass,

  // Formatter, through its stage
  output logic                                  formatter_start,
  output logic                                  formatter_abort,
  output logic                                  formatter_flush,
  input  logic                                  formatter_idle,
  input  logic                                  last_launched,
  input  logic                                  seg_valid,
  input  logic [SEG_LEN_W-1:0]                  seg_len,
  input  logic                                  seg_error,

  // Output stage
  input  logic                                  last_accepted,

  // Status for the register block
  output logic                                  busy,
  output logic                                  done_hold,
  output logic                                  end_aborted,
  output logic                                  end_last_error,
  output logic                                  error_hold,
  output logic [CHANNELS-1:0][31:0]             drop_count,
  output logic [CHANNELS-1:0][31:0]             malformed_count,
  output logic [CHANNELS-1:0][31:0]             error_count,
  output logic [CHANNELS-1:0][31:0]             bypass_count,
  output logic [31:0]                           pass_segments,
  output logic [47:0]                           pass_bytes
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    ABORT,
    FINISH
  } state_t;

  // A quiet or idle flag seen soon after an abort can be older than the
  // abort, since both directions pass two flops between here and the
  // partition. We wait out that round trip before trusting the flags.
  localparam logic [2:0] ABORT_SETTLE = 3'd7;

  state_t              state;
  logic                start_seen;
  logic                abort_seen;
  logic                start_take;
  logic                abort_take;
  logic                abort_issue;
  logic                abort_taken;
  logic                pass_last_error;
  logic                flush_take;
  logic                pass_end;
  logic                last_sent;
  logic [2:0]          settle;
  logic                all_quiet;
  logic [CHANNELS-1:0] participants;
  logic [CHANNELS-1:0] next_participants;
  logic                error_event;
  logic                done_pulse;
  logic                error_pulse;
  logic                config_clk;
  logic [CHANNELS-1:0] drop_step;
  logic [CHANNELS-1:0] malformed_step;
  logic [CHANNELS-1:0] read_error_step;
  logic [CHANNELS-1:0] bypass_step;
  logic                segment_step;
  logic [SEG_LEN_W-1:0] byte_step;

  // Requests from cfg_clk
  // A cfg pulse spans two core cycles, so only its first cycle is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      abort_seen <= 1'b0;
    end else begin
      start_seen <= cfg_start;
      abort_seen <= cfg_abort;
    end
  end

  assign start_take = cfg_start & ~start_seen & (state == IDLE);
  assign abort_take = cfg_abort & ~abort_seen & (state != IDLE);
  assign abort_issue = abort_take & (state == RUN) & ~last_sent;
  assign all_quiet = &(slice_quiet | ~participants);
  assign flush_take = (state == ABORT) & (settle == '0) & all_quiet & formatter_idle & ~last_sent;
  assign pass_end = last_accepted & (state != IDLE);
  assign busy = (state != IDLE);
  assign next_participants = cfg_single ? CHANNELS'(1) << cfg_channel : '1;

  // Pass state
  // Once the formatter has sent the tlast beat the pass is over in all but
  // the handshake at the pins. An abort is then only recorded, and no flush
  // goes out after that beat, to avoid a second end of the stream.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      last_sent <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (start_take)
            state <= RUN;
        RUN:
          if (pass_end)
            state <= IDLE;
          else if (abort_issue)
            state <= ABORT;
        ABORT:
          if (pass_end)
            state <= IDLE;
          else if (flush_take || last_sent)
            state <= FINISH;
        FINISH:
          if (pass_end)
            state <= IDLE;
      endcase

      if (abort_issue)
        settle <= ABORT_SETTLE;
      else if (settle != '0)
        settle <= settle - 1'b1;

      if (start_take)
        last_sent <= 1'b0;
      else if (last_launched)
        last_sent <= 1'b1;
    end
  end

  // Configuration copy
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (~rst_n | start_take),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      pass_single <= 1'b0;
      pass_channel <= '0;
      pass_strict_age <= 1'b0;
      pass_index_base <= '0;
      pass_index_count <= '0;
      participants <= '0;
    end else begin
      pass_single <= cfg_single;
      pass_channel <= cfg_channel;
      pass_strict_age <= cfg_strict_age;
      pass_index_base <= cfg_index_base;
      pass_index_count <= cfg_index_count;
      participants <= next_participants;
    end
  end

  // Control pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_start <= '0;
      slice_abort <= '0;
      slice_flush <= '0;
      formatter_start <= 1'b0;
      formatter_abort <= 1'b0;
      formatter_flush <= 1'b0;
    end else begin
      slice_start <= start_take ? next_participants : '0;
      slice_abort <= abort_issue ? participants : '0;
      slice_flush <= {CHANNELS{flush_take}};
      formatter_start <= start_take;
      formatter_abort <= abort_issue;
      formatter_flush <= flush_take;
    end
  end

  // End-of-pass status
  // The flags of a finished pass stay in place until the next pass ends, so
  // they are stable whenever done_hold is sampled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_taken <= 1'b0;
      pass_last_error <= 1'b0;
      end_aborted <= 1'b0;
      end_last_error <= 1'b0;
    end else begin
      if (start_take) begin
        abort_taken <= 1'b0;
        pass_last_error <= 1'b0;
      end else begin
        if (abort_take)
          abort_taken <= 1'b1;
        if (seg_valid)
          pass_last_error <= seg_error;
      end
      if (pass_end) begin
        end_aborted <= abort_taken | abort_take;
        end_last_error <= seg_valid ? seg_error : pass_last_error;
      end
    end
  end

  // Events for the register block, held for two core cycles so that exactly
  // one cfg_clk edge samples each of them
  assign error_event = |slice_read_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pulse <= 1'b0;
      done_hold <= 1'b0;
      error_pulse <= 1'b0;
      error_hold <= 1'b0;
    end else begin
      done_pulse <= pass_end;
      done_hold <= pass_end | done_pulse;
      error_pulse <= error_event;
      error_hold <= error_event | error_pulse;
    end
  end

  // Counter steps
  // The events arrive from the spine stages and the formatter's stage, far
  // from here, so each is registered beside its counter before it reaches
  // the counter's gate and sum. A count then follows its event one cycle
  // later, still well before busy falls, because the last event of a pass
  // is several stages ahead of its tlast beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_step <= '0;
      malformed_step <= '0;
      read_error_step <= '0;
      bypass_step <= '0;
      segment_step <= 1'b0;
      byte_step <= '0;
    end else begin
      drop_step <= slice_drop;
      malformed_step <= slice_malformed;
      read_error_step <= slice_read_error;
      bypass_step <= slice_bypass;
      segment_step <= seg_valid;
      byte_step <= seg_valid ? seg_len : '0;
    end
  end

  // Channel counters
  for (genvar n = 0; n < CHANNELS; n++) begin : g_channel
    event_counter u_drop (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (start_take),
      .step    (drop_step[n]),
      .count   (drop_count[n])
    );

    event_counter u_malformed (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (start_take),
      .step    (malformed_step[n]),
      .count   (malformed_count[n])
    );

    event_counter u_error (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (start_take),
      .step    (read_error_step[n]),
      .count   (error_count[n])
    );

    event_counter u_bypass (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (start_take),
      .step    (bypass_step[n]),
      .count   (bypass_count[n])
    );
  end

  // Pass counters
  event_counter u_segments (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (start_take),
    .step    (segment_step),
    .count   (pass_segments)
  );

  // The low half is as narrow as a segment's length allows, which keeps
  // its sum well inside the cycle.
  byte_counter #(
    .WIDTH  (48),
    .LOW_W  (SEG_LEN_W),
    .STEP_W (SEG_LEN_W)
  ) u_bytes (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (start_take),
    .step    (byte_step),
    .count   (pass_bytes)
  );

endmodule

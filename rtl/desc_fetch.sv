// Descriptor fetch. We read the channel's index in 256 B bursts on ID 16,
// one burst at a time, reserving room in the descriptor FIFO for the whole
// burst before it is requested. Returning beats are checked and only
// well-formed descriptors are written into the FIFO SRAM, whose writes take
// priority over the sort window's reads.
module desc_fetch
  import readout_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,

  // Pass control
  input  logic                     pass_start,
  input  logic                     pass_clear,
  input  logic                     aborting,
  input  logic [ADDR_W-9:0]        index_block,
  input  logic [INDEX_COUNT_W-1:0] index_count,
  input  logic [1:0]               channel,

  // Read data from the port flops
  input  logic                     r_valid,
  input  logic [MEM_DATA_W-1:0]    r_data,
  input  logic [ID_W-1:0]          r_id,
  input  logic                     r_error,

  // Burst request towards the read address port
  output logic                     req_valid,
  output logic [ADDR_W-1:0]        req_addr,
  output logic [4:0]               req_len,
  input  logic                     req_taken,

  // Descriptors towards the sort window
  input  logic                     desc_ready,
  output logic                     desc_valid,
  output logic [TS_W-1:0]          desc_ts,
  output logic [ADDR_W-6:0]        desc_line,
  output logic [SEG_LEN_W-4:0]     desc_len8,

  // Status
  output logic                     index_done,
  output logic                     fetch_idle,
  output logic                     sts_malformed
);

  localparam int FIFO_PTR_W = $clog2(DESC_FIFO_DEPTH);
  localparam int FIFO_CNT_W = FIFO_PTR_W + 1;
  localparam int BURST_W    = $clog2(DESC_BURST_BEATS);
  localparam int BLOCK_W    = ADDR_W - 8;

  // Index left to request: whole bursts, then a short one
  logic [INDEX_COUNT_W-BURST_W-1:0] bursts_q;
  logic [BURST_W-1:0]               tail_q;
  logic [BLOCK_W-1:0]               next_block_q;

  logic [FIFO_CNT_W-1:0] claimed_q;
  logic [FIFO_CNT_W-1:0] inflight_q;
  logic [FIFO_CNT_W-1:0] fifo_count_q;
  logic [FIFO_PTR_W-1:0] wr_ptr_q;
  logic [FIFO_PTR_W-1:0] rd_ptr_q;
  logic                  rd_pending_q;
  logic                  room_q;
  logic                  req_valid_q;
  logic [BLOCK_W-1:0]    req_block_q;
  logic [BURST_W-1:0]    req_len_q;
  logic                  beat_seen_q;
  logic                  beat_kept_q;
  logic                  malformed_q;

  // Beat checks
  logic                 desc_beat;
  logic [SEG_LEN_W-1:0] beat_len;
  logic                 len_ok;
  logic                 addr_ok;
  logic                 channel_ok;
  logic                 beat_good;
  logic                 fifo_write;

  assign desc_beat  = r_valid && (r_id == DESC_ID);
  assign beat_len   = r_data[DESC_LEN_LSB +: SEG_LEN_W];
  assign len_ok     = (beat_len[SEG_LEN_W-1:6] != '0)
                   && (!beat_len[SEG_LEN_W-1] || (beat_len[SEG_LEN_W-2:0] == '0))
                   && (beat_len[2:0] == 3'd0);
  assign addr_ok    = (r_data[DESC_ADDR_LSB +: 5] == 5'd0);
  assign channel_ok = (r_data[DESC_CHANNEL_LSB +: 2] == channel);
  assign beat_good  = !r_error && len_ok && addr_ok && channel_ok;
  assign fifo_write = desc_beat && beat_good;

  // Next burst, once the last one has returned. Room is registered: the
  // claims only grow by our own requests, and the next request waits for
  // the beats of this one, so the flag is fresh by then.
  logic             whole_burst;
  logic [BURST_W:0] burst_beats;
  logic             req_new;

  assign whole_burst = (bursts_q != '0);
  assign burst_beats = whole_burst ? (BURST_W + 1)'(DESC_BURST_BEATS) : {1'b0, tail_q};
  assign req_new     = !req_valid_q && (inflight_q == '0) && !aborting && room_q
                    && (whole_burst || (tail_q != '0));

  // The write pointer moves a cycle after a kept beat, so the check stays
  // off the pointer and address paths
  logic [FIFO_PTR_W-1:0] wr_addr;

  assign wr_addr = wr_ptr_q + FIFO_PTR_W'(beat_kept_q);

  // FIFO read for the window, never beside a descriptor beat
  logic fifo_read;

  assign fifo_read = desc_ready && (fifo_count_q != '0) && !desc_beat && !rd_pending_q;

  // Counters and requests. The beat flags are registered, so the FIFO
  // count and the beats in flight move on the same edge.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bursts_q     <= '0;
      tail_q       <= '0;
      claimed_q    <= '0;
      inflight_q   <= '0;
      fifo_count_q <= '0;
      wr_ptr_q     <= '0;
      rd_ptr_q     <= '0;
      rd_pending_q <= 1'b0;
      room_q       <= 1'b0;
      req_valid_q  <= 1'b0;
      beat_seen_q  <= 1'b0;
      beat_kept_q  <= 1'b0;
      malformed_q  <= 1'b0;
    end else begin
      beat_seen_q  <= desc_beat;
      beat_kept_q  <= fifo_write;
      malformed_q  <= desc_beat && !beat_good;
      rd_pending_q <= fifo_read && !pass_clear;
      room_q       <= (claimed_q + FIFO_CNT_W'(burst_beats)) <= FIFO_CNT_W'(DESC_FIFO_DEPTH);

      if (pass_clear) begin
        bursts_q     <= pass_start ? index_count[INDEX_COUNT_W-1:BURST_W] : '0;
        tail_q       <= pass_start ? index_count[BURST_W-1:0] : '0;
        claimed_q    <= '0;
        inflight_q   <= '0;
        fifo_count_q <= '0;
        wr_ptr_q     <= '0;
        rd_ptr_q     <= '0;
        req_valid_q  <= 1'b0;
      end else begin
        claimed_q    <= claimed_q + (req_new ? FIFO_CNT_W'(burst_beats) : '0)
                      - FIFO_CNT_W'(malformed_q) - FIFO_CNT_W'(fifo_read);
        inflight_q   <= inflight_q + (req_taken ? FIFO_CNT_W'(req_len_q) + 1'b1 : '0)
                      - FIFO_CNT_W'(beat_seen_q);
        fifo_count_q <= fifo_count_q + FIFO_CNT_W'(beat_kept_q) - FIFO_CNT_W'(fifo_read);

        wr_ptr_q <= wr_addr;
        if (fifo_read)
          rd_ptr_q <= rd_ptr_q + 1'b1;

        // A request that abort finds still waiting for the port is dropped
        if (req_new) begin
          req_valid_q <= 1'b1;
          if (whole_burst)
            bursts_q <= bursts_q - 1'b1;
          else
            tail_q <= '0;
        end else if (req_taken || aborting) begin
          req_valid_q <= 1'b0;
        end
      end
    end
  end

  // Request payload
  always_ff @(posedge core_clk) begin
    if (pass_start)
      next_block_q <= index_block;
    else if (req_new)
      next_block_q <= next_block_q + 1'b1;

    if (req_new) begin
      req_block_q <= next_block_q;
      req_len_q   <= BURST_W'(burst_beats - 1'b1);
    end
  end

  assign req_valid = req_valid_q && !aborting;
  assign req_addr  = {req_block_q, 8'd0};
  assign req_len   = 5'(req_len_q);

  // Descriptor FIFO; the ignored fields are never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MEM_DATA_W-1:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_256x128 u_desc_ram (
    .clk   (core_clk),
    .ce    (fifo_write || fifo_read),
    .we    (fifo_write),
    .addr  (desc_beat ? wr_addr : rd_ptr_q),
    .wdata (r_data),
    .rdata (ram_rdata)
  );

  assign desc_valid = rd_pending_q;
  assign desc_ts    = ram_rdata[DESC_TS_LSB +: TS_W];
  assign desc_line  = ram_rdata[DESC_ADDR_LSB + 5 +: ADDR_W - 5];
  assign desc_len8  = ram_rdata[DESC_LEN_LSB + 3 +: SEG_LEN_W - 3];

  // Status
  assign index_done    = !whole_burst && (tail_q == '0) && !req_valid_q && (inflight_q == '0)
                      && (fifo_count_q == '0) && !rd_pending_q && !beat_seen_q;
  assign fetch_idle    = !req_valid_q && (inflight_q == '0);
  assign sts_malformed = malformed_q;

endmodule

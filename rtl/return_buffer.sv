// Return buffer. Data beats are paired in a four-entry skid, so that both
// halves of a line are written into the two SRAMs in one cycle at the line
// that the read's ID and beat count give. A line is announced once it and
// every line before it in the ring are written, and it drains on a credit
// the cycle after the credit is captured, ahead of any write.
module return_buffer
  import readout_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     pass_clear,

  // Read data from the port flops
  input  logic                     r_valid,
  input  logic [MEM_DATA_W-1:0]    r_data,
  input  logic [ID_W-1:0]          r_id,
  input  logic                     r_error,
  input  logic                     r_last,
  output logic                     mem_rready,

  // Reads opened by the planner
  input  logic                     open_valid,
  input  logic [3:0]               open_id,
  input  logic [RB_LINE_IDX_W-1:0] open_line,
  output logic [READ_SLOTS-1:0]    id_busy,

  // Lines
  input  logic                     drain,
  output logic                     line_freed,
  output logic                     line_ready,
  output logic                     drained_valid,
  output logic [LINE_W-1:0]        drained_data,
  output logic                     drained_error,

  output logic                     buffer_idle
);

  localparam int SKID_PAIRS = R_SKID_DEPTH / 2;
  localparam int SKID_PTR_W = $clog2(SKID_PAIRS);
  localparam int SKID_CNT_W = $clog2(R_SKID_DEPTH + 1);
  localparam int HALF_W     = MEM_DATA_W;

  // ID table
  logic [READ_SLOTS-1:0]    id_busy_q;
  logic [RB_LINE_IDX_W-1:0] id_line_q [READ_SLOTS];

  // Pairing state
  logic                     first_beat_q;
  logic                     odd_beat_q;
  logic [RB_LINE_IDX_W-1:0] wr_line_q;

  // Skid entries
  logic [HALF_W-1:0]        skid_lo_q   [SKID_PAIRS];
  logic [HALF_W-1:0]        skid_hi_q   [SKID_PAIRS];
  logic [RB_LINE_IDX_W-1:0] skid_line_q [SKID_PAIRS];
  logic                     skid_err_q  [SKID_PAIRS];
  logic                     skid_last_q [SKID_PAIRS];
  logic [3:0]               skid_id_q   [SKID_PAIRS];
  logic [SKID_PTR_W-1:0]    tail_q;
  logic [SKID_PTR_W-1:0]    head_q;
  logic [SKID_PTR_W:0]      pairs_q;
  logic [SKID_CNT_W-1:0]    beats_q;
  logic                     rready_q;

  // Ring state
  logic [RB_LINES-1:0]      written_q;
  logic [RB_LINES-1:0]      line_error_q;
  logic [RB_LINE_IDX_W-1:0] ready_ptr_q;
  logic [RB_LINE_IDX_W-1:0] drain_ptr_q;
  logic                     drained_q;
  logic                     drained_error_q;
  logic                     line_ready_q;

  // Incoming data beat
  logic                     data_beat;
  logic                     even_beat;
  logic                     odd_beat;
  logic [RB_LINE_IDX_W-1:0] even_line;

  assign data_beat = r_valid && (r_id != DESC_ID);
  assign even_beat = data_beat && !odd_beat_q;
  assign odd_beat  = data_beat && odd_beat_q;
  assign even_line = first_beat_q ? id_line_q[r_id[3:0]] : wr_line_q;

  // Write of the head pair, blocked by a drain
  logic                     write;
  logic [RB_LINE_IDX_W-1:0] write_line;

  assign write      = (pairs_q != '0) && !drain;
  assign write_line = skid_line_q[head_q];

  logic [SKID_CNT_W-1:0] beats_next;

  assign beats_next = beats_q + SKID_CNT_W'(data_beat) - (write ? SKID_CNT_W'(2) : '0);

  // Pairing and skid pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_beat_q <= 1'b1;
      odd_beat_q   <= 1'b0;
      tail_q       <= '0;
      head_q       <= '0;
      pairs_q      <= '0;
      beats_q      <= '0;
      rready_q     <= 1'b0;
    end else if (pass_clear) begin
      first_beat_q <= 1'b1;
      odd_beat_q   <= 1'b0;
      tail_q       <= '0;
      head_q       <= '0;
      pairs_q      <= '0;
      beats_q      <= '0;
      rready_q     <= 1'b1;
    end else begin
      // Ready falls once four beats are held. The round trip from this
      // flop through the top's pin flop and back to our input flop still
      // delivers four beats, so the skid never holds more than seven.
      rready_q <= (beats_next < SKID_CNT_W'(R_SKID_DEPTH - R_SKID_RESERVE));
      beats_q  <= beats_next;
      pairs_q  <= pairs_q + (SKID_PTR_W + 1)'(odd_beat) - (SKID_PTR_W + 1)'(write);
      if (data_beat) begin
        odd_beat_q   <= !odd_beat_q;
        first_beat_q <= odd_beat_q && r_last;
      end
      if (odd_beat)
        tail_q <= tail_q + 1'b1;
      if (write)
        head_q <= head_q + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (even_beat)
      wr_line_q <= even_line;
    else if (odd_beat)
      wr_line_q <= wr_line_q + 1'b1;
  end

  // Skid payload: each half has its own clock gate
  for (genvar i = 0; i < SKID_PAIRS; i++) begin : g_skid
    logic lo_clk;
    logic hi_clk;
    logic load_lo;
    logic load_hi;

    assign load_lo = even_beat && (tail_q == SKID_PTR_W'(i));
    assign load_hi = odd_beat && (tail_q == SKID_PTR_W'(i));

    clock_gate u_lo_gate (
      .clk         (core_clk),
      .enable      (load_lo),
      .test_enable (scan_en),
      .gated_clk   (lo_clk)
    );

    clock_gate u_hi_gate (
      .clk         (core_clk),
      .enable      (load_hi),
      .test_enable (scan_en),
      .gated_clk   (hi_clk)
    );

    logic [HALF_W-1:0] lo;
    logic [HALF_W-1:0] hi;

    always_ff @(posedge lo_clk)
      lo <= r_data;

    always_ff @(posedge hi_clk)
      hi <= r_data;

    assign skid_lo_q[i] = lo;
    assign skid_hi_q[i] = hi;

    always_ff @(posedge core_clk) begin
      if (load_lo) begin
        skid_line_q[i] <= even_line;
        skid_err_q[i]  <= r_error;
        skid_id_q[i]   <= r_id[3:0];
      end else if (load_hi) begin
        skid_err_q[i]  <= skid_err_q[i] || r_error;
        skid_last_q[i] <= r_last;
      end
    end
  end

  // ID table
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      id_busy_q <= '0;
    end else if (pass_clear) begin
      id_busy_q <= '0;
    end else begin
      for (int i = 0; i < READ_SLOTS; i++) begin
        if (open_valid && (open_id == 4'(i)))
          id_busy_q[i] <= 1'b1;
        else if (write && skid_last_q[head_q] && (skid_id_q[head_q] == 4'(i)))
          id_busy_q[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (open_valid)
      id_line_q[open_id] <= open_line;
  end

  // Line state: written, announced in ring order, drained on credits
  logic advance;

  assign advance = written_q[ready_ptr_q];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      written_q       <= '0;
      ready_ptr_q     <= '0;
      drain_ptr_q     <= '0;
      drained_q       <= 1'b0;
      drained_error_q <= 1'b0;
      line_ready_q    <= 1'b0;
    end else if (pass_clear) begin
      written_q       <= '0;
      ready_ptr_q     <= '0;
      drain_ptr_q     <= '0;
      drained_q       <= 1'b0;
      drained_error_q <= 1'b0;
      line_ready_q    <= 1'b0;
    end else begin
      for (int i = 0; i < RB_LINES; i++) begin
        if (write && (write_line == RB_LINE_IDX_W'(i)))
          written_q[i] <= 1'b1;
        else if (advance && (ready_ptr_q == RB_LINE_IDX_W'(i)))
          written_q[i] <= 1'b0;
      end
      line_ready_q    <= advance;
      drained_q       <= drain;
      drained_error_q <= drain && line_error_q[drain_ptr_q];
      if (advance)
        ready_ptr_q <= ready_ptr_q + 1'b1;
      if (drain)
        drain_ptr_q <= drain_ptr_q + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < RB_LINES; i++)
      if (write && (write_line == RB_LINE_IDX_W'(i)))
        line_error_q[i] <= skid_err_q[head_q];
  end

  // Line SRAMs: beat 0 of a line in one, beat 1 in the other
  logic [HALF_W-1:0]        ram_lo_rdata;
  logic [HALF_W-1:0]        ram_hi_rdata;
  logic [RB_LINE_IDX_W-1:0] ram_addr;

  assign ram_addr = drain ? drain_ptr_q : write_line;

  sram_256x128 u_ram_lo (
    .clk   (core_clk),
    .ce    (drain || write),
    .we    (write),
    .addr  (ram_addr),
    .wdata (skid_lo_q[head_q]),
    .rdata (ram_lo_rdata)
  );

  sram_256x128 u_ram_hi (
    .clk   (core_clk),
    .ce    (drain || write),
    .we    (write),
    .addr  (ram_addr),
    .wdata (skid_hi_q[head_q]),
    .rdata (ram_hi_rdata)
  );

  assign mem_rready    = rready_q;
  assign id_busy       = id_busy_q;
  assign line_freed    = drain;
  assign line_ready    = line_ready_q;
  assign drained_valid = drained_q;
  assign drained_data  = {ram_hi_rdata, ram_lo_rdata};
  assign drained_error = drained_error_q;
  assign buffer_idle   = (beats_q == '0) && (id_busy_q == '0);

endmodule

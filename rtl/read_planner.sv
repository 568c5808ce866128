// Read planner. Released segments are cut into reads of whole 32-byte
// lines, at most 16 lines and never across a 2 KB page, and a segment that
// starts on the line where the open read ends is added to that read. Each
// step takes two cycles: the first registers the number of lines to add,
// the second reserves them in the return buffer ring and moves on.
module read_planner
  import readout_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,

  // Pass control
  input  logic                     pass_clear,
  input  logic                     aborting,
  input  logic                     window_drained,
  input  logic                     announce_full,
  input  logic [3:0]               announce_count,

  // Released segments
  output logic                     segment_ready,
  input  logic                     segment_valid,
  input  logic [ADDR_W-6:0]        segment_line,
  input  logic [SEG_LEN_W-4:0]     segment_len8,

  // Return buffer lines and read IDs
  input  logic                     line_freed,
  input  logic [READ_SLOTS-1:0]    id_busy,
  output logic                     open_valid,
  output logic [3:0]               open_id,
  output logic [RB_LINE_IDX_W-1:0] open_line,

  // Reads towards the scheduler
  output logic                     read_valid,
  output logic [ADDR_W-6:0]        read_line,
  output logic [3:0]               read_lines_m1,
  output logic [3:0]               read_id,

  output logic                     planner_idle
);

  localparam int LINE_ADDR_W = ADDR_W - 5;
  localparam int LEFT_W      = 12;
  localparam int PAGE_LINES  = PAGE_BYTES / LINE_BYTES;
  localparam int PAGE_W      = $clog2(PAGE_LINES);
  localparam int FREE_W      = RB_LINE_IDX_W + 1;

  // Next segment
  logic                   next_valid_q;
  logic [LINE_ADDR_W-1:0] next_line_q;
  logic [SEG_LEN_W-4:0]   next_len8_q;

  // Segment being cut
  logic                   seg_valid_q;
  logic [LINE_ADDR_W-1:0] seg_line_q;
  logic [LEFT_W-1:0]      seg_left_q;

  // Open read
  logic                   rd_open_q;
  logic [LINE_ADDR_W-1:0] rd_line_q;
  logic [4:0]             rd_room_q;
  logic [3:0]             rd_id_q;

  // Ring and IDs
  logic [RB_LINE_IDX_W-1:0] alloc_q;
  logic [FREE_W-1:0]        free_q;
  logic [3:0]               next_id_q;

  logic       chunk_ready_q;
  logic [4:0] chunk_q;

  // Emitted read
  logic                   out_valid_q;
  logic [LINE_ADDR_W-1:0] out_line_q;
  logic [3:0]             out_lines_m1_q;
  logic [3:0]             out_id_q;
  logic                   open_valid_q;

  // Lines in the next segment
  logic [LEFT_W-1:0] next_lines;

  assign next_lines = LEFT_W'(next_len8_q[SEG_LEN_W-4:2]) + LEFT_W'(next_len8_q[1:0] != 2'd0);

  // Step size: the least of the room in the read, the room in the page
  // and the lines left in the segment. The page and the segment only
  // matter once they are within 16 lines, so every compare is 5 bits.
  logic [4:0] read_room;
  logic       page_end;
  logic       page_near;
  logic [4:0] page_room;
  logic       seg_near;
  logic [4:0] seg_room;
  logic       read_first;
  logic       page_first;
  logic [4:0] chunk;

  assign read_room = rd_open_q ? rd_room_q : 5'(MAX_BURST_LINES);
  assign page_end  = rd_open_q && (seg_line_q[PAGE_W-1:0] == '0);
  assign page_near = (seg_line_q[PAGE_W-1:4] == '1);
  assign page_room = 5'd16 - {1'b0, seg_line_q[3:0]};
  assign seg_near  = (seg_left_q[LEFT_W-1:5] == '0);
  assign seg_room  = seg_left_q[4:0];

  assign read_first = (!page_near || (read_room <= page_room))
                   && (!seg_near || (read_room <= seg_room));
  assign page_first = page_near && (read_room > page_room)
                   && (!seg_near || (page_room <= seg_room));
  assign chunk      = page_end ? 5'd0
                    : (read_first ? read_room : (page_first ? page_room : seg_room));

  // Next line: the step never passes the page end, so only the page
  // offset is added and the page number at most steps by one
  logic [PAGE_W:0]        offset_sum;
  logic [LINE_ADDR_W-1:0] stepped_line;

  assign offset_sum   = {1'b0, seg_line_q[PAGE_W-1:0]} + (PAGE_W + 1)'(chunk_q);
  assign stepped_line = {seg_line_q[LINE_ADDR_W-1:PAGE_W] + (LINE_ADDR_W - PAGE_W)'(offset_sum[PAGE_W]),
                         offset_sum[PAGE_W-1:0]};

  // Abort finishes only what the formatter has taken. Releases go out in
  // order, so the newest announce_count segments are the ones not taken:
  // the next segment, and the current one behind it.
  logic next_untaken;
  logic seg_untaken;
  logic seg_dropped;

  assign next_untaken = (announce_count != '0);
  assign seg_untaken  = (announce_count > {3'd0, next_valid_q});
  assign seg_dropped  = aborting && seg_valid_q && seg_untaken;

  // Decisions
  logic apply;
  logic can_grow;
  logic grow;
  logic emit_full;
  logic adjacent;
  logic more_coming;
  logic emit_boundary;
  logic take_next;
  logic emit;

  assign apply     = seg_valid_q && chunk_ready_q && !seg_dropped;
  assign can_grow  = (rd_open_q || !id_busy[next_id_q]) && (free_q >= FREE_W'(chunk_q));
  assign grow      = apply && (chunk_q != '0) && can_grow;
  assign emit_full = apply && (chunk_q == '0);

  assign adjacent    = (next_line_q == seg_line_q);
  assign more_coming = !window_drained && !aborting && !announce_full;

  // Between segments the open read waits for the next one while it may
  // still be coalesced, so the cut does not depend on release timing.
  assign emit_boundary = (!seg_valid_q || seg_dropped) && rd_open_q
                      && ((next_valid_q && !(aborting && next_untaken)) ? !adjacent : !more_coming);
  assign take_next     = !seg_valid_q && next_valid_q && !(aborting && next_untaken) && !emit_boundary;
  assign emit          = emit_full || emit_boundary;

  assign segment_ready = !next_valid_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_valid_q  <= 1'b0;
      seg_valid_q   <= 1'b0;
      rd_open_q     <= 1'b0;
      chunk_ready_q <= 1'b0;
      alloc_q       <= '0;
      free_q        <= FREE_W'(RB_LINES);
      next_id_q     <= '0;
      out_valid_q   <= 1'b0;
      open_valid_q  <= 1'b0;
    end else if (pass_clear) begin
      next_valid_q  <= 1'b0;
      seg_valid_q   <= 1'b0;
      rd_open_q     <= 1'b0;
      chunk_ready_q <= 1'b0;
      alloc_q       <= '0;
      free_q        <= FREE_W'(RB_LINES);
      next_id_q     <= '0;
      out_valid_q   <= 1'b0;
      open_valid_q  <= 1'b0;
    end else begin
      out_valid_q  <= emit;
      open_valid_q <= grow && !rd_open_q;
      free_q       <= free_q + FREE_W'(line_freed) - (grow ? FREE_W'(chunk_q) : '0);

      if (segment_valid)
        next_valid_q <= 1'b1;
      else if (take_next)
        next_valid_q <= 1'b0;

      if (seg_valid_q && !chunk_ready_q)
        chunk_ready_q <= 1'b1;
      else if (grow || emit_full || seg_dropped)
        chunk_ready_q <= 1'b0;

      if (take_next)
        seg_valid_q <= 1'b1;
      else if (seg_dropped || (grow && (LEFT_W'(chunk_q) == seg_left_q)))
        seg_valid_q <= 1'b0;

      if (emit)
        rd_open_q <= 1'b0;
      else if (grow)
        rd_open_q <= 1'b1;

      if (grow) begin
        alloc_q <= alloc_q + RB_LINE_IDX_W'(chunk_q);
        if (!rd_open_q)
          next_id_q <= next_id_q + 1'b1;
      end
    end
  end

  // Segment and read fields
  always_ff @(posedge core_clk) begin
    if (segment_valid) begin
      next_line_q <= segment_line;
      next_len8_q <= segment_len8;
    end

    if (seg_valid_q && !chunk_ready_q)
      chunk_q <= chunk;

    if (take_next) begin
      seg_line_q <= next_line_q;
      seg_left_q <= next_lines;
    end else if (grow) begin
      seg_line_q <= stepped_line;
      seg_left_q <= seg_left_q - LEFT_W'(chunk_q);
    end

    if (grow) begin
      if (!rd_open_q) begin
        rd_line_q  <= seg_line_q;
        rd_id_q    <= next_id_q;
        open_id    <= next_id_q;
        open_line  <= alloc_q;
      end
      rd_room_q <= read_room - chunk_q;
    end

    if (emit) begin
      out_line_q     <= rd_line_q;
      out_lines_m1_q <= ~rd_room_q[3:0];
      out_id_q       <= rd_id_q;
    end
  end

  assign open_valid    = open_valid_q;
  assign read_valid    = out_valid_q;
  assign read_line     = out_line_q;
  assign read_lines_m1 = out_lines_m1_q;
  assign read_id       = out_id_q;

  assign planner_idle = (!next_valid_q || (aborting && next_untaken))
                     && !seg_valid_q && !rd_open_q && !out_valid_q;

endmodule

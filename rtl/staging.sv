// Staging FIFO of 128 beats in two single-port SRAMs, even beats in one and
// odd beats in the other. Writes always go ahead, one or two a cycle, so the
// pack stage never waits and its two beat registers serve as the write-side
// register stage. Reads use whichever SRAM no write takes, in order and up
// to two a cycle, as far as the read-side FIFO in stream_out has room, so a
// read that loses its SRAM to a write is made up in a later cycle. The
// credit logic keeps the FIFO from overflowing by counting lanes.
module staging
  import readout_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              pass_start,

  // Beats from the pack stage
  input  logic [LINE_W-1:0] beat_first,
  input  logic [LINE_W-1:0] beat_second,
  input  logic              beat_first_valid,
  input  logic              beat_second_valid,
  input  logic              beat_last,
  input  logic [1:0]        beat_last_lanes,

  // Reads towards stream_out
  input  logic [1:0]        read_room,
  output logic [LINE_W-1:0] read_data_even,
  output logic [LINE_W-1:0] read_data_odd,
  output logic              read_first,
  output logic              read_second,
  output logic              read_first_odd,
  output logic              read_first_last,
  output logic              read_second_last,
  output logic [1:0]        last_lanes
);

  localparam int BANK_ADDR_W = $clog2(STAGING_BEATS / 2);
  localparam int FILL_W = $clog2(STAGING_BEATS + 1);

  logic                   write_parity;
  logic [BANK_ADDR_W-1:0] write_addr_even;
  logic [BANK_ADDR_W-1:0] write_addr_odd;
  logic                   read_parity;
  logic [BANK_ADDR_W-1:0] read_addr_even;
  logic [BANK_ADDR_W-1:0] read_addr_odd;
  logic [FILL_W-1:0]      filled;
  logic                   last_written;

  // Writes
  logic              even_write;
  logic              odd_write;
  logic [LINE_W-1:0] even_data;
  logic [LINE_W-1:0] odd_data;

  assign even_write = (beat_first_valid & ~write_parity) | (beat_second_valid & write_parity);
  assign odd_write = (beat_first_valid & write_parity) | (beat_second_valid & ~write_parity);
  assign even_data = write_parity ? beat_second : beat_first;
  assign odd_data = write_parity ? beat_first : beat_second;

  // Reads
  logic first_free;
  logic second_free;
  logic read_now_first;
  logic read_now_second;
  logic even_read;
  logic odd_read;

  assign first_free = read_parity ? ~odd_write : ~even_write;
  assign second_free = read_parity ? ~even_write : ~odd_write;
  assign read_now_first = (filled != '0) & first_free & (read_room != 2'd0);
  assign read_now_second = read_now_first & (filled >= FILL_W'(2)) & second_free & (read_room == 2'd2);
  assign even_read = (read_now_first & ~read_parity) | (read_now_second & read_parity);
  assign odd_read = (read_now_first & read_parity) | (read_now_second & ~read_parity);

  // SRAMs
  sram_64x256 u_sram_even (
    .clk   (clk),
    .ce    (even_write | even_read),
    .we    (even_write),
    .addr  (even_write ? write_addr_even : read_addr_even),
    .wdata (even_data),
    .rdata (read_data_even)
  );

  sram_64x256 u_sram_odd (
    .clk   (clk),
    .ce    (odd_write | odd_read),
    .we    (odd_write),
    .addr  (odd_write ? write_addr_odd : read_addr_odd),
    .wdata (odd_data),
    .rdata (read_data_odd)
  );

  // Pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_parity <= 1'b0;
      write_addr_even <= '0;
      write_addr_odd <= '0;
      read_parity <= 1'b0;
      read_addr_even <= '0;
      read_addr_odd <= '0;
      filled <= '0;
    end else begin
      write_parity <= write_parity ^ beat_first_valid ^ beat_second_valid;
      if (even_write)
        write_addr_even <= write_addr_even + 1'b1;
      if (odd_write)
        write_addr_odd <= write_addr_odd + 1'b1;
      read_parity <= read_parity ^ read_now_first ^ read_now_second;
      if (even_read)
        read_addr_even <= read_addr_even + 1'b1;
      if (odd_read)
        read_addr_odd <= read_addr_odd + 1'b1;
      filled <= filled + FILL_W'(beat_first_valid) + FILL_W'(beat_second_valid)
              - FILL_W'(read_now_first) - FILL_W'(read_now_second);
    end
  end

  // The tlast beat is the last one written in a pass, so it is the beat
  // read when it is the only one left.
  always_ff @(posedge clk) begin
    if (!reset_n || pass_start)
      last_written <= 1'b0;
    else if (beat_first_valid && beat_last)
      last_written <= 1'b1;
  end

  always_ff @(posedge clk)
    if (beat_first_valid && beat_last)
      last_lanes <= beat_last_lanes;

  // Reads in flight, their data on the SRAM outputs in the next cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      read_first_last <= 1'b0;
      read_second_last <= 1'b0;
    end else begin
      read_first <= read_now_first;
      read_second <= read_now_second;
      read_first_last <= read_now_first & last_written & (filled == FILL_W'(1));
      read_second_last <= read_now_second & last_written & (filled == FILL_W'(2));
    end
  end

  always_ff @(posedge clk)
    read_first_odd <= read_parity;

endmodule

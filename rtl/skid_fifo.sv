// Port stage buffer between a may-send link and an AXI valid/ready port.
// Its DEPTH entries are the output register and a buffer behind it. Items
// launched by the sender go straight into the output register when it is
// free and the buffer is empty, and into the buffer otherwise. The AXI ready
// input only enables the output register and moves the pointers, and the
// may-send flag is lowered while RESERVE entries or fewer are free.
module skid_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int RESERVE = 3,
  parameter int RESET_LOW_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             released,
  input  logic             scan_en,

  // May-send link from the sender
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             may_send,

  // AXI side
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int BUFFER_DEPTH = DEPTH - 1;
  localparam int PTR_W = $clog2(BUFFER_DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [COUNT_W-1:0] SEND_LIMIT = COUNT_W'(DEPTH - RESERVE);
  localparam logic [PTR_W-1:0] LAST_PTR = PTR_W'(BUFFER_DEPTH - 1);
  localparam logic [WIDTH-1:0] RESET_MASK = ~((WIDTH'(1) << RESET_LOW_BITS) - WIDTH'(1));

  logic [WIDTH-1:0]   entry [BUFFER_DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] fill;
  logic               send_if_taken;
  logic               send_if_held;
  logic               buffer_empty;
  logic               load_out;
  logic               out_valid_next;
  logic               bypass;
  logic               push;
  logic               pop;
  logic               out_enable;
  logic               out_clk;

  assign buffer_empty = (count == '0);
  assign load_out = ~out_valid | out_ready;
  assign out_valid_next = load_out ? (in_valid | ~buffer_empty) : out_valid;
  assign bypass = in_valid & load_out & buffer_empty;
  assign push = in_valid & ~bypass;
  assign pop = load_out & ~buffer_empty;
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

  // May-send flag
  // Both outcomes at the pins are worked out ahead, so that the late ready
  // input only picks one of them.
  assign fill = count + COUNT_W'(out_valid) + COUNT_W'(in_valid);
  assign send_if_taken = (fill - 1'b1 < SEND_LIMIT);
  assign send_if_held = (fill < SEND_LIMIT);

  // Buffer entries, each behind its own clock gate
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= in_data;

    assign entry[i] = data;
  end

  // Output register
  // Its low bits clear in reset, so that qualifiers such as tlast are
  // never unknown at the pins.
  assign out_enable = (load_out & (in_valid | ~buffer_empty)) | ((RESET_LOW_BITS > 0) & ~rst_n);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk)
    out_data <= (buffer_empty ? in_data : entry[read_ptr]) & (rst_n ? '1 : RESET_MASK);

  // Handshake flops, on the reset pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      may_send <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      if (push)
        write_ptr <= (write_ptr == LAST_PTR) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= (read_ptr == LAST_PTR) ? '0 : read_ptr + 1'b1;
      count <= count_next;
      may_send <= released & ((out_valid & out_ready) ? send_if_taken : send_if_held);
    end
  end

  // The sender must never launch into a full stage
  no_overflow: assert property (
    @(posedge clk) disable iff (!rst_n) !(push && count == COUNT_W'(BUFFER_DEPTH)));

endmodule

// Read side of staging and the stream output flops. A beat read from the
// SRAMs goes straight to the output flops when it may leave, and waits in a
// two-entry FIFO otherwise. A beat is launched only in a cycle where our
// registered copy of dma_tready is high, as a one-cycle dma_tvalid, and the
// top's stage takes every launched beat.
module stream_out
  import readout_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  // Reads from staging
  input  logic [LINE_W-1:0]   read_data_even,
  input  logic [LINE_W-1:0]   read_data_odd,
  input  logic                read_first,
  input  logic                read_second,
  input  logic                read_first_odd,
  input  logic                read_first_last,
  input  logic                read_second_last,
  input  logic [1:0]          last_lanes,
  output logic [1:0]          read_room,

  // Lanes freed, towards the credit logic
  output logic                beat_released,

  output logic                sts_pass_end,

  // Stream
  output logic                dma_tvalid,
  output logic [LINE_W-1:0]   dma_tdata,
  output logic [LINE_W/8-1:0] dma_tkeep,
  output logic                dma_tlast,
  input  logic                dma_tready
);

  localparam int LANE_BYTES = LINE_W / LANES / 8;

  logic              may_send;
  logic [1:0]        held_count;
  logic [LINE_W-1:0] held_data [2];
  logic [1:0]        held_last;

  always_ff @(posedge clk)
    may_send <= dma_tready;

  // Beats in order: those held, then those arriving from the SRAMs. The
  // read room keeps their number at two or less.
  logic [LINE_W-1:0] arrived_first_data;
  logic [LINE_W-1:0] arrived_second_data;
  logic [LINE_W-1:0] oldest_data;
  logic [LINE_W-1:0] second_data;
  logic              oldest_last;
  logic              second_last;
  logic [1:0]        waiting;
  logic              launch;
  logic [1:0]        held_next;

  assign arrived_first_data = read_first_odd ? read_data_odd : read_data_even;
  assign arrived_second_data = read_first_odd ? read_data_even : read_data_odd;

  always_comb begin
    if (held_count != 2'd0) begin
      oldest_data = held_data[0];
      oldest_last = held_last[0];
    end else begin
      oldest_data = arrived_first_data;
      oldest_last = read_first_last;
    end

    if (held_count == 2'd2) begin
      second_data = held_data[1];
      second_last = held_last[1];
    end else if (held_count == 2'd1) begin
      second_data = arrived_first_data;
      second_last = read_first_last;
    end else begin
      second_data = arrived_second_data;
      second_last = read_second_last;
    end
  end

  assign waiting = held_count + {1'b0, read_first} + {1'b0, read_second};
  assign launch = may_send & (waiting != 2'd0);
  assign held_next = waiting - {1'b0, launch};
  assign read_room = 2'd2 - held_next;

  // Read-side FIFO
  always_ff @(posedge clk) begin
    if (!reset_n)
      held_count <= '0;
    else
      held_count <= held_next;
  end

  always_ff @(posedge clk) begin
    held_data[0] <= launch ? second_data : oldest_data;
    held_last[0] <= launch ? second_last : oldest_last;
    held_data[1] <= second_data;
    held_last[1] <= second_last;
  end

  // Output flops
  logic [LINE_W/8-1:0] last_keep;

  always_comb
    for (int k = 0; k < LANES; k++)
      last_keep[k*LANE_BYTES +: LANE_BYTES] = {LANE_BYTES{2'(k) < last_lanes}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dma_tvalid <= 1'b0;
      dma_tlast <= 1'b0;
      dma_tkeep <= '1;
      sts_pass_end <= 1'b0;
    end else begin
      dma_tvalid <= launch;
      dma_tlast <= launch & oldest_last;
      dma_tkeep <= (launch && oldest_last) ? last_keep : '1;
      sts_pass_end <= launch & oldest_last;
    end
  end

  always_ff @(posedge clk)
    if (launch)
      dma_tdata <= oldest_data;

  assign beat_released = dma_tvalid & ~dma_tlast;

endmodule

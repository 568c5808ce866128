// Register block on cfg_clk. Writes come from the port stage one at a time
// with byte strobes, and the read mux answers the address that the port
// stage holds. The counters and busy are read from readout_ctrl on core_clk
// over a path timed in one core period, which ends at the port stage's read
// data register. End-of-pass and read error events from core_clk set the
// status and interrupt bits here.
module reg_block
  import readout_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Port stage
  input  logic                                  write_valid,
  input  logic [11:2]                           write_addr,
  input  logic [31:0]                           write_data,
  input  logic [3:0]                            write_strb,
  output logic                                  write_error,
  input  logic [11:2]                           read_addr,
  output logic [31:0]                           read_data,
  output logic                                  read_error,

  // Configuration and commands
  output logic                                  start,
  output logic                                  abort,
  output logic                                  single,
  output logic [1:0]                            channel,
  output logic                                  strict_age,
  output logic [CHANNELS-1:0][ADDR_W-1:8]       index_base,
  output logic [CHANNELS-1:0][INDEX_COUNT_W-1:0] index_count,

  // Status from readout_ctrl, on core_clk
  input  logic                                  busy,
  input  logic                                  done_hold,
  input  logic                                  end_aborted,
  input  logic                                  end_last_error,
  input  logic                                  error_hold,
  input  logic [CHANNELS-1:0][31:0]             drop_count,
  input  logic [CHANNELS-1:0][31:0]             malformed_count,
  input  logic [CHANNELS-1:0][31:0]             error_count,
  input  logic [CHANNELS-1:0][31:0]             bypass_count,
  input  logic [31:0]                           pass_segments,
  input  logic [47:0]                           pass_bytes,

  output logic                                  irq
);

  // Register map, in words
  localparam logic [11:2] CONTROL = 10'h000;
  localparam logic [11:2] IRQ_STATUS = 10'h002;
  localparam logic [11:2] IRQ_ENABLE = 10'h003;

  logic                control_write;
  logic                start_write;
  logic                irq_status_write;
  logic                irq_enable_write;
  logic [CHANNELS-1:0] base_write;
  logic [CHANNELS-1:0] count_write;
  logic                aborted;
  logic                error;
  logic                last_error;
  logic [1:0]          irq_status;
  logic [1:0]          irq_enable;
  logic [1:0]          irq_clear;
  logic [1:0]          index_channel;
  logic [31:0]         control_value;
  logic [31:0]         status_value;

  // Words that answer DECERR
  function automatic logic unmapped(input logic [11:2] addr);
    case (addr[11:4])
      8'h00, 8'h05, 8'h06, 8'h07, 8'h08:
        unmapped = 1'b0;
      8'h01, 8'h02, 8'h03, 8'h04:
        unmapped = addr[3];
      8'h09:
        unmapped = (addr[3:2] == 2'd3);
      default:
        unmapped = 1'b1;
    endcase
  endfunction

  // Write decode
  assign write_error = unmapped(write_addr);
  assign control_write = write_valid & (write_addr == CONTROL);
  assign start_write = control_write & write_strb[0] & write_data[0];
  assign irq_status_write = write_valid & (write_addr == IRQ_STATUS);
  assign irq_enable_write = write_valid & (write_addr == IRQ_ENABLE);

  for (genvar n = 0; n < CHANNELS; n++) begin : g_decode
    assign base_write[n] = write_valid & (write_addr[11:4] == 8'(n + 1)) & (write_addr[3:2] == 2'd0);
    assign count_write[n] = write_valid & (write_addr[11:4] == 8'(n + 1)) & (write_addr[3:2] == 2'd1);
  end

  // Control, commands and interrupts
  // A done or error event that arrives with a write of one to its bit wins.
  assign irq_clear = (irq_status_write & write_strb[0]) ? write_data[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      abort <= 1'b0;
      single <= 1'b0;
      channel <= '0;
      strict_age <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      start <= start_write;
      abort <= control_write & write_strb[0] & write_data[1];
      if (control_write & write_strb[0]) begin
        single <= write_data[2];
        channel <= write_data[5:4];
      end
      if (control_write & write_strb[1])
        strict_age <= write_data[8];
      if (irq_enable_write & write_strb[0])
        irq_enable <= write_data[1:0];
      irq_status <= (irq_status & ~irq_clear) | {error_hold, done_hold};
      irq <= |(irq_status & irq_enable);
    end
  end

  // Status of the last pass
  // A start that readout_ctrl will take clears them. An event sampled on the
  // same edge belongs to the pass before, so the clear wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted <= 1'b0;
      error <= 1'b0;
      last_error <= 1'b0;
    end else if (start_write && !busy) begin
      aborted <= 1'b0;
      error <= 1'b0;
      last_error <= 1'b0;
    end else begin
      if (done_hold) begin
        aborted <= end_aborted;
        last_error <= end_last_error;
      end
      if (error_hold)
        error <= 1'b1;
    end
  end

  // Index registers, one clock gate per byte
  for (genvar n = 0; n < CHANNELS; n++) begin : g_index
    for (genvar b = 1; b < 4; b++) begin : g_base_byte
      logic       byte_clk;
      logic [7:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (base_write[n] & write_strb[b])),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!rst_n)
          value <= '0;
        else
          value <= write_data[8*b +: 8];
      end

      assign index_base[n][8*b +: 8] = value;
    end

    for (genvar b = 0; b < 3; b++) begin : g_count_byte
      logic       byte_clk;
      logic [7:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (count_write[n] & write_strb[b])),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!rst_n)
          value <= '0;
        else
          value <= write_data[8*b +: 8];
      end

      assign index_count[n][8*b +: 8] = value;
    end
  end

  // Read mux
  // Words 0x010 to 0x040 hold channels 0 to 3, so the channel is the word
  // group less one.
  assign index_channel = read_addr[5:4] - 2'd1;
  assign control_value = {23'b0, strict_age, 2'b0, channel, 1'b0, single, 2'b0};
  assign status_value = {28'b0, last_error, error, aborted, busy};
  assign read_error = unmapped(read_addr);

  always_comb begin
    read_data = '0;
    case (read_addr[11:4])
      8'h00:
        case (read_addr[3:2])
          2'd0: read_data = control_value;
          2'd1: read_data = status_value;
          2'd2: read_data = {30'b0, irq_status};
          2'd3: read_data = {30'b0, irq_enable};
        endcase
      8'h01, 8'h02, 8'h03, 8'h04:
        case (read_addr[3:2])
          2'd0: read_data = {index_base[index_channel], 8'b0};
          2'd1: read_data = {8'b0, index_count[index_channel]};
          default: read_data = '0;
        endcase
      8'h05:
        read_data = drop_count[read_addr[3:2]];
      8'h06:
        read_data = malformed_count[read_addr[3:2]];
      8'h07:
        read_data = error_count[read_addr[3:2]];
      8'h08:
        read_data = bypass_count[read_addr[3:2]];
      8'h09:
        case (read_addr[3:2])
          2'd0: read_data = pass_segments;
          2'd1: read_data = pass_bytes[31:0];
          2'd2: read_data = {16'b0, pass_bytes[47:32]};
          default: read_data = '0;
        endcase
      default:
        read_data = '0;
    endcase
  end

endmodule

// Packs the lanes of each line, behind its header lanes, into full beats.
// The first stage lines up a group of up to six lanes (header, timestamp
// and the line's data lanes). The second appends the group behind the zero
// to three lanes left from before and sends every completed beat to
// staging, which takes two in a cycle. The end mark of a pass sends the
// lanes left over as the tlast beat.
module pack
  import readout_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     pass_start,

  // Lines
  input  logic                     line_valid,
  input  logic [LINE_W-1:0]        line_data,
  input  logic                     arrive_first,
  input  logic [1:0]               arrive_lanes,
  input  logic                     arrive_end,

  // Header lanes of the arriving segment
  input  logic [LINE_W/LANES-1:0]  header_lane,
  input  logic [LINE_W/LANES-1:0]  timestamp_lane,
  input  logic                     header_double,

  // Beats towards staging
  output logic [LINE_W-1:0]        beat_first,
  output logic [LINE_W-1:0]        beat_second,
  output logic                     beat_first_valid,
  output logic                     beat_second_valid,
  output logic                     beat_last,
  output logic [1:0]               beat_last_lanes
);

  localparam int LANE_W = LINE_W / LANES;
  localparam int GROUP_W = (LANES + 2) * LANE_W;
  localparam int RESIDUAL_W = (LANES - 1) * LANE_W;
  localparam int SPAN_W = GROUP_W + RESIDUAL_W;

  // Line input flops
  logic              line_valid_q;
  logic [LINE_W-1:0] line_data_q;

  always_ff @(posedge clk) begin
    line_valid_q <= line_valid;
    line_data_q <= line_data;
  end

  // Lane group
  logic [2:0]         data_count;
  logic [GROUP_W-1:0] group_next;
  logic [2:0]         group_count_next;
  logic [GROUP_W-1:0] group;
  logic [2:0]         group_count;
  logic               group_end;

  // Lanes past a group's count are never used, so the tail of a segment's
  // last line needs no mask. The spine keeps line_data zero between lines,
  // which leaves the unkept lanes of the tlast beat zero.
  always_comb begin
    data_count = line_valid_q ? {1'b0, arrive_lanes} + 3'd1 : 3'd0;

    if (!line_valid_q || !arrive_first) begin
      group_next = {{2*LANE_W{1'b0}}, line_data_q};
      group_count_next = data_count;
    end else if (!header_double) begin
      group_next = {{LANE_W{1'b0}}, line_data_q, header_lane};
      group_count_next = data_count + 3'd1;
    end else begin
      group_next = {line_data_q, timestamp_lane, header_lane};
      group_count_next = data_count + 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_count <= '0;
      group_end <= 1'b0;
    end else begin
      group_count <= group_count_next;
      group_end <= arrive_end;
    end
  end

  always_ff @(posedge clk)
    group <= group_next;

  // Shift behind the lanes left over
  logic [RESIDUAL_W-1:0] residual;
  logic [1:0]            residual_count;
  logic [SPAN_W-1:0]     span;
  logic [3:0]            total;
  logic [RESIDUAL_W-1:0] residual_next;

  always_comb begin
    case (residual_count)
      2'd0: span = {{RESIDUAL_W{1'b0}}, group};
      2'd1: span = {{2*LANE_W{1'b0}}, group, residual[LANE_W-1:0]};
      2'd2: span = {{LANE_W{1'b0}}, group, residual[2*LANE_W-1:0]};
      default: span = {group, residual};
    endcase

    total = {2'b0, residual_count} + {1'b0, group_count};

    if (total < 4'd4)
      residual_next = span[RESIDUAL_W-1:0];
    else if (total < 4'd8)
      residual_next = span[LINE_W +: RESIDUAL_W];
    else
      residual_next = {{2*LANE_W{1'b0}}, span[2*LINE_W +: LANE_W]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n || pass_start || group_end)
      residual_count <= '0;
    else
      residual_count <= total[1:0];
  end

  always_ff @(posedge clk)
    residual <= residual_next;

  // Beats
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_first_valid <= 1'b0;
      beat_second_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_first_valid <= group_end || total >= 4'd4;
      beat_second_valid <= total >= 4'd8;
      beat_last <= group_end;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= span[LINE_W-1:0];
    beat_second <= span[LINE_W +: LINE_W];
    beat_last_lanes <= residual_count;
  end

endmodule

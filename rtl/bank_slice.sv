// One channel's slice: fetches and sorts that channel's descriptors,
// schedules the segment reads by open row and age, and restores their
// order in the return buffer before the lines leave on credits.
module bank_slice
  import readout_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             scan_in,
  output logic [2:0]             scan_out,

  // Pass control
  input  logic                   ctl_start,
  input  logic                   ctl_abort,
  input  logic                   ctl_flush,
  input  logic                   ctl_strict_age,
  input  logic [1:0]             ctl_channel,
  input  logic [ADDR_W-1:0]      ctl_index_base,
  input  logic [INDEX_COUNT_W-1:0] ctl_index_count,
  output logic                   sts_quiet,
  output logic                   sts_drop,
  output logic                   sts_malformed,
  output logic                   sts_read_error,
  output logic                   sts_bypass,

  // Read address
  output logic                   mem_arvalid,
  output logic [ADDR_W-1:0]      mem_araddr,
  output logic [ID_W-1:0]        mem_arid,
  output logic [4:0]             mem_arlen,
  input  logic                   mem_arready,

  // Read data
  input  logic                   mem_rvalid,
  input  logic [MEM_DATA_W-1:0]  mem_rdata,
  input  logic [ID_W-1:0]        mem_rid,
  input  logic                   mem_rerror,
  input  logic                   mem_rlast,
  output logic                   mem_rready,

  // Announcements
  output logic                   ann_valid,
  output logic                   ann_tag,
  output logic [TS_W-1:0]        ann_ts,
  output logic [SEG_LEN_W-1:0]   ann_len,
  output logic                   ann_end,
  input  logic                   ann_take,

  // Lines
  output logic                   line_avail,
  input  logic                   line_credit,
  output logic                   line_valid,
  output logic [LINE_W-1:0]      line_data,
  output logic                   line_error
);

endmodule

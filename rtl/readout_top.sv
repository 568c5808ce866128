// Readout engine top: register block, pass control, the port stages of
// every interface and the data spine between the four bank slices and the
// formatter.
module readout_top
  import readout_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  cfg_clk,
  input  logic                  core_rst_n,
  input  logic                  cfg_rst_n,

  // Scan
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,

  // Memory channel 0
  output logic                  mem0_arvalid,
  input  logic                  mem0_arready,
  output logic [31:0]           mem0_araddr,
  output logic [4:0]            mem0_arid,
  output logic [7:0]            mem0_arlen,
  input  logic                  mem0_rvalid,
  output logic                  mem0_rready,
  input  logic [127:0]          mem0_rdata,
  input  logic [4:0]            mem0_rid,
  input  logic [1:0]            mem0_rresp,
  input  logic                  mem0_rlast,
  // Memory channel 1
  output logic                  mem1_arvalid,
  input  logic                  mem1_arready,
  output logic [31:0]           mem1_araddr,
  output logic [4:0]            mem1_arid,
  output logic [7:0]            mem1_arlen,
  input  logic                  mem1_rvalid,
  output logic                  mem1_rready,
  input  logic [127:0]          mem1_rdata,
  input  logic [4:0]            mem1_rid,
  input  logic [1:0]            mem1_rresp,
  input  logic                  mem1_rlast,
  // Memory channel 2
  output logic                  mem2_arvalid,
  input  logic                  mem2_arready,
  output logic [31:0]           mem2_araddr,
  output logic [4:0]            mem2_arid,
  output logic [7:0]            mem2_arlen,
  input  logic                  mem2_rvalid,
  output logic                  mem2_rready,
  input  logic [127:0]          mem2_rdata,
  input  logic [4:0]            mem2_rid,
  input  logic [1:0]            mem2_rresp,
  input  logic                  mem2_rlast,
  // Memory channel 3
  output logic                  mem3_arvalid,
  input  logic                  mem3_arready,
  output logic [31:0]           mem3_araddr,
  output logic [4:0]            mem3_arid,
  output logic [7:0]            mem3_arlen,
  input  logic                  mem3_rvalid,
  output logic                  mem3_rready,
  input  logic [127:0]          mem3_rdata,
  input  logic [4:0]            mem3_rid,
  input  logic [1:0]            mem3_rresp,
  input  logic                  mem3_rlast,

  // Output stream
  output logic                  dma_tvalid,
  input  logic                  dma_tready,
  output logic [255:0]          dma_tdata,
  output logic [31:0]           dma_tkeep,
  output logic                  dma_tlast,

  // Register interface
  input  logic                  reg_awvalid,
  output logic                  reg_awready,
  input  logic [11:0]           reg_awaddr,
  input  logic                  reg_wvalid,
  output logic                  reg_wready,
  input  logic [31:0]           reg_wdata,
  input  logic [3:0]            reg_wstrb,
  output logic                  reg_bvalid,
  input  logic                  reg_bready,
  output logic [1:0]            reg_bresp,
  input  logic                  reg_arvalid,
  output logic                  reg_arready,
  input  logic [11:0]           reg_araddr,
  output logic                  reg_rvalid,
  input  logic                  reg_rready,
  output logic [31:0]           reg_rdata,
  output logic [1:0]            reg_rresp,
  output logic                  reg_irq
);

endmodule

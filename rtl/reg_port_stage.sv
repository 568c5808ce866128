// AXI4-Lite port stage on cfg_clk. It holds one write and one read at a
// time: the write address and data are taken in either order, the write is
// performed in the cycle after both are held, and a read is answered in the
// cycle after its address is taken. The ready outputs stay low until the
// register block and the core logic that it reads have both left reset.
module reg_port_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        released,
  input  logic        core_rst_n,
  input  logic        core_released,

  // Pins
  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // Register block
  output logic        write_valid,
  output logic [11:2] write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  input  logic        write_error,
  output logic [11:2] read_addr,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] DECERR = 2'b11;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_full;
  logic w_full;
  logic ar_full;
  logic aw_full_next;
  logic w_full_next;
  logic bvalid_next;
  logic rvalid_next;
  logic open;
  logic unused_byte_offset;

  assign aw_take = awvalid & awready;
  assign w_take = wvalid & wready;
  assign ar_take = arvalid & arready;
  assign write_valid = aw_full & w_full;

  assign aw_full_next = (aw_full & ~write_valid) | aw_take;
  assign w_full_next = (w_full & ~write_valid) | w_take;
  assign bvalid_next = write_valid | (bvalid & ~bready);
  assign rvalid_next = ar_full | (rvalid & ~rready);

  // The core reset pin closes the port from the first cfg_clk edge that
  // samples it, because counters and pass control sit behind this port.
  assign open = released & core_rst_n & core_released;

  // Handshake flops, on the reset pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      bresp <= OKAY;
      rresp <= OKAY;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_take;
      awready <= open & ~aw_full_next & ~bvalid_next;
      wready <= open & ~w_full_next & ~bvalid_next;
      arready <= open & ~ar_take & ~rvalid_next;
      bvalid <= bvalid_next;
      rvalid <= rvalid_next;
      if (write_valid)
        bresp <= write_error ? DECERR : OKAY;
      if (ar_full)
        rresp <= read_error ? DECERR : OKAY;
    end
  end

  // Request and read data registers
  always_ff @(posedge clk) begin
    if (aw_take)
      write_addr <= awaddr[11:2];
    if (w_take) begin
      write_data <= wdata;
      write_strb <= wstrb;
    end
    if (ar_take)
      read_addr <= araddr[11:2];
    if (ar_full)
      rdata <= read_data;
  end

  // Registers are word aligned
  assign unused_byte_offset = ^{awaddr[1:0], araddr[1:0]};

endmodule

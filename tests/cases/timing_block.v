// Written by timing_cases.py
module timing_block (
    clk,
    se,
    din,
    dout);
  input clk;
  input se;
  input din;
  output dout;
  wire [7:0] ram_address;
  wire [127:0] ram_write;
  wire [127:0] ram_read;
  wire clk_gated;
  wire clk_leaf;
  wire clk_root;
  wire combined;
  wire enable;
  wire in_n;
  wire in_p;
  wire middle;
  wire out_n;
  wire ram_enable;
  wire ram_write_enable;
  wire u_address_net1;
  wire u_address_net2;
  wire u_enable_net1;
  wire u_enable_net2;
  wire u_write_enable_net1;
  wire u_write_enable_net2;
  wire u_write_net1;
  wire u_write_net2;

  BUFx4_ASAP7_75t_L u_clk_root (.A(clk),
      .Y(clk_root));
  BUFx4_ASAP7_75t_L u_clk_leaf (.A(clk_root),
      .Y(clk_leaf));
  ICGx1_ASAP7_75t_L u_clk_gate (.CLK(clk_root),
      .ENA(enable),
      .SE(se),
      .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_L r_in (.CLK(clk_leaf),
      .D(din),
      .QN(in_n));
  DFFHQNx1_ASAP7_75t_L r_enable (.CLK(clk_leaf),
      .D(in_n),
      .QN(enable));
  INVx1_ASAP7_75t_L u_invert (.A(in_n),
      .Y(in_p));
  DFFHQNx1_ASAP7_75t_L r_middle (.CLK(clk_gated),
      .D(in_p),
      .QN(middle));
  fakeram_256x128 u_ram (.clk(clk_leaf),
      .ce_in(ram_enable),
      .we_in(ram_write_enable),
      .addr_in(ram_address),
      .wd_in(ram_write),
      .rd_out(ram_read));
  BUFx2_ASAP7_75t_L u_enable_0 (.A(in_n),
      .Y(u_enable_net1));
  BUFx2_ASAP7_75t_L u_enable_1 (.A(u_enable_net1),
      .Y(u_enable_net2));
  BUFx2_ASAP7_75t_L u_enable_2 (.A(u_enable_net2),
      .Y(ram_enable));
  BUFx2_ASAP7_75t_L u_write_enable_0 (.A(enable),
      .Y(u_write_enable_net1));
  BUFx2_ASAP7_75t_L u_write_enable_1 (.A(u_write_enable_net1),
      .Y(u_write_enable_net2));
  BUFx2_ASAP7_75t_L u_write_enable_2 (.A(u_write_enable_net2),
      .Y(ram_write_enable));
  BUFx2_ASAP7_75t_L u_address_0 (.A(middle),
      .Y(u_address_net1));
  BUFx2_ASAP7_75t_L u_address_1 (.A(u_address_net1),
      .Y(u_address_net2));
  BUFx2_ASAP7_75t_L u_address_2 (.A(u_address_net2),
      .Y(ram_address[0]));
  BUFx2_ASAP7_75t_L u_write_0 (.A(in_n),
      .Y(u_write_net1));
  BUFx2_ASAP7_75t_L u_write_1 (.A(u_write_net1),
      .Y(u_write_net2));
  BUFx2_ASAP7_75t_L u_write_2 (.A(u_write_net2),
      .Y(ram_write[0]));
  NAND2xp5_ASAP7_75t_L u_combine (.A(middle),
      .B(ram_read[0]),
      .Y(combined));
  DFFHQNx1_ASAP7_75t_L r_out (.CLK(clk_gated),
      .D(combined),
      .QN(out_n));
  BUFx2_ASAP7_75t_L u_out (.A(out_n),
      .Y(dout));
endmodule

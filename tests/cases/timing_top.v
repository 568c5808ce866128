// Written by timing_cases.py
module timing_top (
    clk,
    se,
    din,
    dout);
  input clk;
  input se;
  input din;
  output dout;
  wire between;
  wire clk_delayed;
  wire clk_leaf;
  wire clk_root;
  wire first;
  wire first_a;
  wire first_b;
  wire last;
  wire out_n;

  BUFx4_ASAP7_75t_L u_clk_root (.A(clk),
      .Y(clk_root));
  BUFx2_ASAP7_75t_L u_clk_delay (.A(clk_root),
      .Y(clk_delayed));
  BUFx2_ASAP7_75t_L u_clk_leaf (.A(clk_delayed),
      .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L t_in (.CLK(clk_leaf),
      .D(din),
      .QN(first));
  BUFx2_ASAP7_75t_L u_hold_a (.A(first),
      .Y(first_a));
  BUFx2_ASAP7_75t_L u_hold_b (.A(first_a),
      .Y(first_b));
  timing_block u_left (.clk(clk_root),
      .se(se),
      .din(first_b),
      .dout(between));
  timing_block u_right (.clk(clk_root),
      .se(se),
      .din(between),
      .dout(last));
  DFFHQNx1_ASAP7_75t_L t_out (.CLK(clk_leaf),
      .D(last),
      .QN(out_n));
  BUFx2_ASAP7_75t_L u_out (.A(out_n),
      .Y(dout));
endmodule

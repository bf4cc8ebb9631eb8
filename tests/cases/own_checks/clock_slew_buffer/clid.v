// Small block whose clock buffer drives four large buffers
module clid (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_root;
  wire clk_0;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire stage_0;
  wire stage_1;
  wire stage_2;
  wire stage_3;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_root));
  BUFx24_ASAP7_75t_R branch_0 (.A(clk_root), .Y(clk_0));
  BUFx24_ASAP7_75t_R branch_1 (.A(clk_root), .Y(clk_1));
  BUFx24_ASAP7_75t_R branch_2 (.A(clk_root), .Y(clk_2));
  BUFx24_ASAP7_75t_R branch_3 (.A(clk_root), .Y(clk_3));
  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk_0), .D(d), .QN(stage_0));
  DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clk_1), .D(stage_0), .QN(stage_1));
  DFFHQNx1_ASAP7_75t_R flop_2 (.CLK(clk_2), .D(stage_1), .QN(stage_2));
  DFFHQNx1_ASAP7_75t_R flop_3 (.CLK(clk_3), .D(stage_2), .QN(stage_3));
  BUFx2_ASAP7_75t_R output_buffer (.A(stage_3), .Y(q));
endmodule

// Small block with one gated flop of five
module clid (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;

  wire clk_buffered;
  wire clk_gated;
  wire tie_low;
  wire stage_0;
  wire stage_1;
  wire stage_2;
  wire stage_3;
  wire stage_4;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_buffered), .ENA(enable), .SE(tie_low), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk_buffered), .D(d), .QN(stage_0));
  DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clk_buffered), .D(stage_0), .QN(stage_1));
  DFFHQNx1_ASAP7_75t_R flop_2 (.CLK(clk_buffered), .D(stage_1), .QN(stage_2));
  DFFHQNx1_ASAP7_75t_R flop_3 (.CLK(clk_buffered), .D(stage_2), .QN(stage_3));
  DFFHQNx1_ASAP7_75t_R flop_4 (.CLK(clk_gated), .D(stage_3), .QN(stage_4));
  BUFx2_ASAP7_75t_R output_buffer (.A(stage_4), .Y(q));
endmodule

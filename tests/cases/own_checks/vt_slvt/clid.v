// Small block with three SLVT cells of four
module clid (clk, d, q);
  input clk;
  input d;
  output q;

  wire stage_0;
  wire stage_1;
  wire stage_2;

  DFFHQNx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(d), .QN(stage_0));
  INVx1_ASAP7_75t_SL inverter_0 (.A(stage_0), .Y(stage_1));
  INVx1_ASAP7_75t_SL inverter_1 (.A(stage_1), .Y(stage_2));
  BUFx2_ASAP7_75t_SL output_buffer (.A(stage_2), .Y(q));
  TAPCELL_ASAP7_75t_SL tap ();
  FILLERxp5_ASAP7_75t_SL filler ();
  DECAPx1_ASAP7_75t_SL decap ();
endmodule

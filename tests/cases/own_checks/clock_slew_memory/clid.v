// Small block with a memory clocked straight from a port
module clid (clk, memory_clk, d, q);
  input clk;
  input memory_clk;
  input d;
  output q;

  wire clk_buffered;
  wire tie_high;
  wire stage_0;
  wire stage_1;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk_buffered), .D(d), .QN(stage_0));
  DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clk_buffered), .D(stage_0), .QN(stage_1));
  fakeram_256x64 memory (.clk(memory_clk), .ce_in(tie_high), .we_in(stage_1));
  BUFx2_ASAP7_75t_R output_buffer (.A(stage_1), .Y(q));
endmodule

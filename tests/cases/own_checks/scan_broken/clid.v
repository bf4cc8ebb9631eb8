// Sixteen short scan chains, three of them broken
module clid (
  input          clk,
  input          hclk,
  input          rst_n,
  input          hresetn,
  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input          s_iq_tvalid,
  output         s_iq_tready,
  input  [127:0] s_iq_tdata,
  input  [11:0]  s_iq_tuser,
  input          s_iq_tlast,
  input          s_llr_tvalid,
  output         s_llr_tready,
  input  [255:0] s_llr_tdata,
  input  [11:0]  s_llr_tuser,
  input          s_llr_tlast,
  input          s_harq_tvalid,
  output         s_harq_tready,
  input  [255:0] s_harq_tdata,
  input  [11:0]  s_harq_tuser,
  output         m_harq_tvalid,
  input          m_harq_tready,
  output [255:0] m_harq_tdata,
  output [11:0]  m_harq_tuser,
  output         m_harq_tlast,
  output         m_mask_valid,
  input          m_mask_ready,
  output [63:0]  m_mask_data,
  output [1:0]   m_mask_carrier,
  output [3:0]   m_mask_symbol,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp
);

  wire tie_low;
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));

  // Functional outputs held low
  assign s_iq_tready = '0;
  assign s_llr_tready = '0;
  assign s_harq_tready = '0;
  assign m_harq_tvalid = '0;
  assign m_harq_tdata = '0;
  assign m_harq_tuser = '0;
  assign m_harq_tlast = '0;
  assign m_mask_valid = '0;
  assign m_mask_data = '0;
  assign m_mask_carrier = '0;
  assign m_mask_symbol = '0;
  assign ahb_hreadyout = '0;
  assign ahb_hrdata = '0;
  assign ahb_hresp = '0;

  // Chain 0, as listed
  wire chain_0_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_0_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_flop_0_qn));
  wire chain_0_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_0_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_0_flop_0_qn), .QN(chain_0_flop_1_qn));
  wire chain_0_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_0_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_0_flop_1_qn), .QN(chain_0_flop_2_qn));
  wire chain_0_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_0_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_0_flop_2_qn), .QN(chain_0_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_0_output (.A(chain_0_flop_3_qn), .Y(scan_out[0]));

  // Chain 1, as listed
  wire chain_1_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_1_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_flop_0_qn));
  wire chain_1_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_1_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_1_flop_0_qn), .QN(chain_1_flop_1_qn));
  wire chain_1_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_1_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_1_flop_1_qn), .QN(chain_1_flop_2_qn));
  wire chain_1_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_1_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_1_flop_2_qn), .QN(chain_1_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_1_output (.A(chain_1_flop_3_qn), .Y(scan_out[1]));

  // Chain 2, as listed
  wire chain_2_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_2_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_flop_0_qn));
  wire chain_2_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_2_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_2_flop_0_qn), .QN(chain_2_flop_1_qn));
  wire chain_2_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_2_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_2_flop_1_qn), .QN(chain_2_flop_2_qn));
  wire chain_2_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_2_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_2_flop_2_qn), .QN(chain_2_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_2_output (.A(chain_2_flop_3_qn), .Y(scan_out[2]));

  // Chain 3, an inverter between positions 1 and 2
  wire chain_3_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_3_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_flop_0_qn));
  wire chain_3_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_3_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_3_flop_0_qn), .QN(chain_3_flop_1_qn));
  wire chain_3_inverted;
  INVx1_ASAP7_75t_R chain_3_inverter (.A(chain_3_flop_1_qn), .Y(chain_3_inverted));
  wire chain_3_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_3_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_3_inverted), .QN(chain_3_flop_2_qn));
  wire chain_3_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_3_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_3_flop_2_qn), .QN(chain_3_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_3_output (.A(chain_3_flop_3_qn), .Y(scan_out[3]));

  // Chain 4, as listed
  wire chain_4_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_4_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .QN(chain_4_flop_0_qn));
  wire chain_4_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_4_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_4_flop_0_qn), .QN(chain_4_flop_1_qn));
  wire chain_4_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_4_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_4_flop_1_qn), .QN(chain_4_flop_2_qn));
  wire chain_4_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_4_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_4_flop_2_qn), .QN(chain_4_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_4_output (.A(chain_4_flop_3_qn), .Y(scan_out[4]));

  // Chain 5, as listed
  wire chain_5_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_5_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .QN(chain_5_flop_0_qn));
  wire chain_5_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_5_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_5_flop_0_qn), .QN(chain_5_flop_1_qn));
  wire chain_5_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_5_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_5_flop_1_qn), .QN(chain_5_flop_2_qn));
  wire chain_5_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_5_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_5_flop_2_qn), .QN(chain_5_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_5_output (.A(chain_5_flop_3_qn), .Y(scan_out[5]));

  // Chain 6, as listed
  wire chain_6_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_6_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .QN(chain_6_flop_0_qn));
  wire chain_6_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_6_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_6_flop_0_qn), .QN(chain_6_flop_1_qn));
  wire chain_6_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_6_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_6_flop_1_qn), .QN(chain_6_flop_2_qn));
  wire chain_6_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_6_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_6_flop_2_qn), .QN(chain_6_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_6_output (.A(chain_6_flop_3_qn), .Y(scan_out[6]));

  // Chain 7, one flop more than listed
  wire chain_7_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_7_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .QN(chain_7_flop_0_qn));
  wire chain_7_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_7_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_7_flop_0_qn), .QN(chain_7_flop_1_qn));
  wire chain_7_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_7_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_7_flop_1_qn), .QN(chain_7_flop_2_qn));
  wire chain_7_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_7_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_7_flop_2_qn), .QN(chain_7_flop_3_qn));
  wire chain_7_flop_4_qn;
  SDFHx1_ASAP7_75t_R chain_7_flop_4 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_7_flop_3_qn), .QN(chain_7_flop_4_qn));
  BUFx2_ASAP7_75t_R chain_7_output (.A(chain_7_flop_4_qn), .Y(scan_out[7]));

  // Chain 8, as listed
  wire chain_8_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_8_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[8]), .QN(chain_8_flop_0_qn));
  wire chain_8_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_8_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_8_flop_0_qn), .QN(chain_8_flop_1_qn));
  wire chain_8_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_8_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_8_flop_1_qn), .QN(chain_8_flop_2_qn));
  wire chain_8_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_8_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_8_flop_2_qn), .QN(chain_8_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_8_output (.A(chain_8_flop_3_qn), .Y(scan_out[8]));

  // Chain 9, as listed
  wire chain_9_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_9_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[9]), .QN(chain_9_flop_0_qn));
  wire chain_9_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_9_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_9_flop_0_qn), .QN(chain_9_flop_1_qn));
  wire chain_9_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_9_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_9_flop_1_qn), .QN(chain_9_flop_2_qn));
  wire chain_9_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_9_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_9_flop_2_qn), .QN(chain_9_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_9_output (.A(chain_9_flop_3_qn), .Y(scan_out[9]));

  // Chain 10, as listed
  wire chain_10_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_10_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[10]), .QN(chain_10_flop_0_qn));
  wire chain_10_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_10_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_10_flop_0_qn), .QN(chain_10_flop_1_qn));
  wire chain_10_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_10_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_10_flop_1_qn), .QN(chain_10_flop_2_qn));
  wire chain_10_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_10_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_10_flop_2_qn), .QN(chain_10_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_10_output (.A(chain_10_flop_3_qn), .Y(scan_out[10]));

  // Chain 11, position 2 shifts with its scan enable tied low
  wire chain_11_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_11_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[11]), .QN(chain_11_flop_0_qn));
  wire chain_11_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_11_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_11_flop_0_qn), .QN(chain_11_flop_1_qn));
  wire chain_11_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_11_flop_2 (.CLK(clk), .D(tie_low), .SE(tie_low), .SI(chain_11_flop_1_qn), .QN(chain_11_flop_2_qn));
  wire chain_11_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_11_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_11_flop_2_qn), .QN(chain_11_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_11_output (.A(chain_11_flop_3_qn), .Y(scan_out[11]));

  // Chain 12, as listed
  wire chain_12_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_12_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[12]), .QN(chain_12_flop_0_qn));
  wire chain_12_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_12_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_12_flop_0_qn), .QN(chain_12_flop_1_qn));
  wire chain_12_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_12_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_12_flop_1_qn), .QN(chain_12_flop_2_qn));
  wire chain_12_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_12_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_12_flop_2_qn), .QN(chain_12_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_12_output (.A(chain_12_flop_3_qn), .Y(scan_out[12]));

  // Chain 13, as listed
  wire chain_13_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_13_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[13]), .QN(chain_13_flop_0_qn));
  wire chain_13_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_13_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_13_flop_0_qn), .QN(chain_13_flop_1_qn));
  wire chain_13_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_13_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_13_flop_1_qn), .QN(chain_13_flop_2_qn));
  wire chain_13_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_13_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_13_flop_2_qn), .QN(chain_13_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_13_output (.A(chain_13_flop_3_qn), .Y(scan_out[13]));

  // Chain 14, as listed
  wire chain_14_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_14_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[14]), .QN(chain_14_flop_0_qn));
  wire chain_14_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_14_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_14_flop_0_qn), .QN(chain_14_flop_1_qn));
  wire chain_14_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_14_flop_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_14_flop_1_qn), .QN(chain_14_flop_2_qn));
  wire chain_14_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_14_flop_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_14_flop_2_qn), .QN(chain_14_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_14_output (.A(chain_14_flop_3_qn), .Y(scan_out[14]));

  // Chain 15, as listed
  wire chain_15_flop_0_qn;
  SDFHx1_ASAP7_75t_R chain_15_flop_0 (.CLK(hclk), .D(tie_low), .SE(scan_en), .SI(scan_in[15]), .QN(chain_15_flop_0_qn));
  wire chain_15_flop_1_qn;
  SDFHx1_ASAP7_75t_R chain_15_flop_1 (.CLK(hclk), .D(tie_low), .SE(scan_en), .SI(chain_15_flop_0_qn), .QN(chain_15_flop_1_qn));
  wire chain_15_flop_2_qn;
  SDFHx1_ASAP7_75t_R chain_15_flop_2 (.CLK(hclk), .D(tie_low), .SE(scan_en), .SI(chain_15_flop_1_qn), .QN(chain_15_flop_2_qn));
  wire chain_15_flop_3_qn;
  SDFHx1_ASAP7_75t_R chain_15_flop_3 (.CLK(hclk), .D(tie_low), .SE(scan_en), .SI(chain_15_flop_2_qn), .QN(chain_15_flop_3_qn));
  BUFx2_ASAP7_75t_R chain_15_output (.A(chain_15_flop_3_qn), .Y(scan_out[15]));

endmodule

// Input ready from a flop without reset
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
  wire tie_high;
  wire toggle_qn;
  TIELOx1_ASAP7_75t_R tie_0 (.L(tie_low));
  TIEHIx1_ASAP7_75t_R tie_1 (.H(tie_high));

  // Input ready from a toggling flop that no reset reaches
  DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(clk), .D(toggle_qn), .QN(toggle_qn));
  BUFx2_ASAP7_75t_R ready_buffer (.A(toggle_qn), .Y(s_iq_tready));

  // Other outputs held at constants
  assign s_llr_tready = tie_low;
  assign s_harq_tready = tie_low;
  assign m_harq_tvalid = tie_low;
  assign m_harq_tdata = '0;
  assign m_harq_tuser = '0;
  assign m_harq_tlast = tie_low;
  assign m_mask_valid = tie_low;
  assign m_mask_data = '0;
  assign m_mask_carrier = '0;
  assign m_mask_symbol = '0;
  assign ahb_hreadyout = tie_high;
  assign ahb_hrdata = '0;
  assign ahb_hresp = tie_low;
  assign scan_out = '0;
endmodule

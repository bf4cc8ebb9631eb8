// Interference detector top

module clid #(
  parameter int NUM_CMUL = 10
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         s_iq_tvalid,
  output logic         s_iq_tready,
  input  logic [127:0] s_iq_tdata,
  input  logic [11:0]  s_iq_tuser,
  input  logic         s_iq_tlast,

  input  logic         s_llr_tvalid,
  output logic         s_llr_tready,
  input  logic [255:0] s_llr_tdata,
  input  logic [11:0]  s_llr_tuser,
  input  logic         s_llr_tlast,

  input  logic         s_harq_tvalid,
  output logic         s_harq_tready,
  input  logic [255:0] s_harq_tdata,
  input  logic [11:0]  s_harq_tuser,

  output logic         m_harq_tvalid,
  input  logic         m_harq_tready,
  output logic [255:0] m_harq_tdata,
  output logic [11:0]  m_harq_tuser,
  output logic         m_harq_tlast,

  output logic         m_mask_valid,
  input  logic         m_mask_ready,
  output logic [63:0]  m_mask_data,
  output logic [1:0]   m_mask_carrier,
  output logic [3:0]   m_mask_symbol,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  logic         rst;
  logic         hrst;
  logic         fabric_reset;
  logic         core_ready;

  logic         front_clk;
  logic         decide_clk;
  logic         llr_clk;
  logic         regs_clk;
  logic         quant_wake;
  logic         cov_wake;
  logic         detect_wake;
  logic         link_wake;
  logic         llr_wake;
  logic         regs_wake;

  logic [15:0]  cfg_shift;
  logic [31:0]  cfg_dist_threshold;
  logic [31:0]  cfg_energy_threshold;
  logic [2:0]   cfg_learn_shift;
  logic [31:0]  cfg_weights;
  logic [3:0]   cfg_relearn_set;

  logic         re_valid;
  logic [63:0]  re_data;
  logic [11:0]  re_tag;
  logic         re_first;
  logic         re_last;
  logic         re_tlast;
  logic         re_wellformed;
  logic [7:0]   grp_dist_threshold;
  logic [7:0]   grp_energy_threshold;
  logic [2:0]   grp_learn_shift;
  logic         grp_relearn;
  logic [31:0]  grp_weights;
  logic         start_valid;
  logic [11:0]  start_tag;
  logic         group_start;
  logic [11:0]  group_start_tag;

  logic         hand_valid;
  logic [383:0] hand_sum;
  logic [11:0]  hand_tag;
  logic         hand_wellformed;
  logic         hand_tlast;
  logic [2:0]   hand_learn_shift;
  logic         hand_relearn;
  logic [31:0]  hand_weights;

  logic         decision_valid;
  logic [11:0]  decision_tag;
  logic         decision_flagged;
  logic         decision_wellformed;
  logic         decision_tlast;
  logic [31:0]  decision_weights;
  logic         clear_active;
  logic [7:0]   clear_address;
  logic         clear_done;

  logic         weight_valid;
  logic [11:0]  weight_tag;
  logic [3:0]   weight_value;

  logic         count_groups;
  logic         count_flagged;
  logic         count_framing;
  logic         count_late;
  logic         count_mask_drop;
  logic         count_weight_drop;
  logic         count_llr_discard;
  logic         count_harq_discard;

  logic         commit_request;
  logic [15:0]  commit_shift;
  logic [31:0]  commit_dist_threshold;
  logic [31:0]  commit_energy_threshold;
  logic [2:0]   commit_learn_shift;
  logic [31:0]  commit_weights;
  logic [3:0]   commit_relearn;
  logic         commit_acknowledge;
  logic         snapshot_request;
  logic         snapshot_acknowledge;
  logic [127:0] snapshot_counts;
  logic         fabric_core_active;
  logic         fabric_core_ready;

  // Synchronize the core reset
  clid_rst_sync reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  assign hrst = ~hresetn;

  // Gate the branches
  clid_icg front_gate (
    .clk         (clk),
    .enable      (rst | quant_wake | cov_wake),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  clid_icg decide_gate (
    .clk         (clk),
    .enable      (rst | detect_wake | link_wake),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  clid_icg llr_gate (
    .clk         (clk),
    .enable      (rst | llr_wake),
    .test_enable (scan_en),
    .gated_clk   (llr_clk)
  );

  clid_icg regs_gate (
    .clk         (hclk),
    .enable      (hrst | regs_wake),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // Report readiness once the memories are clear
  assign core_ready = clear_done & ~rst;

  // Quantize
  clid_quant #(
    .NUM_CMUL (NUM_CMUL)
  ) quant (
    .clk                  (clk),
    .gclk                 (front_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .s_iq_tvalid          (s_iq_tvalid),
    .s_iq_tready          (s_iq_tready),
    .s_iq_tdata           (s_iq_tdata),
    .s_iq_tuser           (s_iq_tuser),
    .s_iq_tlast           (s_iq_tlast),
    .cfg_shift            (cfg_shift),
    .cfg_dist_threshold   (cfg_dist_threshold),
    .cfg_energy_threshold (cfg_energy_threshold),
    .cfg_learn_shift      (cfg_learn_shift),
    .cfg_weights          (cfg_weights),
    .cfg_relearn_set      (cfg_relearn_set),
    .core_ready           (core_ready),
    .re_valid             (re_valid),
    .re_data              (re_data),
    .re_tag               (re_tag),
    .re_first             (re_first),
    .re_last              (re_last),
    .re_tlast             (re_tlast),
    .re_wellformed        (re_wellformed),
    .grp_dist_threshold   (grp_dist_threshold),
    .grp_energy_threshold (grp_energy_threshold),
    .grp_learn_shift      (grp_learn_shift),
    .grp_relearn          (grp_relearn),
    .grp_weights          (grp_weights),
    .start_valid          (start_valid),
    .start_tag            (start_tag),
    .group_start          (group_start),
    .group_start_tag      (group_start_tag),
    .wake                 (quant_wake)
  );

  // Accumulate covariance
  clid_cov #(
    .NUM_CMUL (NUM_CMUL)
  ) cov (
    .clk              (clk),
    .gclk             (front_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .re_valid         (re_valid),
    .re_data          (re_data),
    .re_tag           (re_tag),
    .re_first         (re_first),
    .re_last          (re_last),
    .re_tlast         (re_tlast),
    .re_wellformed    (re_wellformed),
    .grp_learn_shift  (grp_learn_shift),
    .grp_relearn      (grp_relearn),
    .grp_weights      (grp_weights),
    .hand_valid       (hand_valid),
    .hand_sum         (hand_sum),
    .hand_tag         (hand_tag),
    .hand_wellformed  (hand_wellformed),
    .hand_tlast       (hand_tlast),
    .hand_learn_shift (hand_learn_shift),
    .hand_relearn     (hand_relearn),
    .hand_weights     (hand_weights),
    .wake             (cov_wake)
  );

  // Detect interference
  clid_detect detect (
    .clk                  (clk),
    .gclk                 (decide_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .re_valid             (re_valid),
    .re_tag               (re_tag),
    .re_first             (re_first),
    .grp_dist_threshold   (grp_dist_threshold),
    .grp_energy_threshold (grp_energy_threshold),
    .hand_valid           (hand_valid),
    .hand_sum             (hand_sum),
    .hand_tag             (hand_tag),
    .hand_wellformed      (hand_wellformed),
    .hand_tlast           (hand_tlast),
    .hand_learn_shift     (hand_learn_shift),
    .hand_relearn         (hand_relearn),
    .hand_weights         (hand_weights),
    .decision_valid       (decision_valid),
    .decision_tag         (decision_tag),
    .decision_flagged     (decision_flagged),
    .decision_wellformed  (decision_wellformed),
    .decision_tlast       (decision_tlast),
    .decision_weights     (decision_weights),
    .clear_active         (clear_active),
    .clear_address        (clear_address),
    .clear_done           (clear_done),
    .wake                 (detect_wake)
  );

  // Weight the groups
  clid_link link (
    .clk                 (clk),
    .gclk                (decide_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .decision_valid      (decision_valid),
    .decision_tag        (decision_tag),
    .decision_flagged    (decision_flagged),
    .decision_wellformed (decision_wellformed),
    .decision_tlast      (decision_tlast),
    .decision_weights    (decision_weights),
    .weight_valid        (weight_valid),
    .weight_tag          (weight_tag),
    .weight_value        (weight_value),
    .m_mask_valid        (m_mask_valid),
    .m_mask_ready        (m_mask_ready),
    .m_mask_data         (m_mask_data),
    .m_mask_carrier      (m_mask_carrier),
    .m_mask_symbol       (m_mask_symbol),
    .count_groups        (count_groups),
    .count_flagged       (count_flagged),
    .count_framing       (count_framing),
    .count_mask_drop     (count_mask_drop),
    .wake                (link_wake)
  );

  // Release weighted LLRs
  clid_llr llr (
    .clk                (clk),
    .gclk               (llr_clk),
    .rst                (rst),
    .fabric_reset       (fabric_reset),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .s_llr_tvalid       (s_llr_tvalid),
    .s_llr_tready       (s_llr_tready),
    .s_llr_tdata        (s_llr_tdata),
    .s_llr_tuser        (s_llr_tuser),
    .s_llr_tlast        (s_llr_tlast),
    .s_harq_tvalid      (s_harq_tvalid),
    .s_harq_tready      (s_harq_tready),
    .s_harq_tdata       (s_harq_tdata),
    .s_harq_tuser       (s_harq_tuser),
    .m_harq_tvalid      (m_harq_tvalid),
    .m_harq_tready      (m_harq_tready),
    .m_harq_tdata       (m_harq_tdata),
    .m_harq_tuser       (m_harq_tuser),
    .m_harq_tlast       (m_harq_tlast),
    .start_valid        (start_valid),
    .start_tag          (start_tag),
    .group_start        (group_start),
    .group_start_tag    (group_start_tag),
    .weight_valid       (weight_valid),
    .weight_tag         (weight_tag),
    .weight_value       (weight_value),
    .wake               (llr_wake),
    .count_late         (count_late),
    .count_weight_drop  (count_weight_drop),
    .count_llr_discard  (count_llr_discard),
    .count_harq_discard (count_harq_discard)
  );

  // Cross between core and fabric
  clid_cdc cdc (
    .clk                  (clk),
    .rst                  (rst),
    .hclk                 (hclk),
    .hrst                 (hrst),
    .cfg_shift            (cfg_shift),
    .cfg_dist_threshold   (cfg_dist_threshold),
    .cfg_energy_threshold (cfg_energy_threshold),
    .cfg_learn_shift      (cfg_learn_shift),
    .cfg_weights          (cfg_weights),
    .cfg_relearn_set      (cfg_relearn_set),
    .core_ready           (core_ready),
    .count_groups         (count_groups),
    .count_flagged        (count_flagged),
    .count_framing        (count_framing),
    .count_late           (count_late),
    .count_mask_drop      (count_mask_drop),
    .count_weight_drop    (count_weight_drop),
    .count_llr_discard    (count_llr_discard),
    .count_harq_discard   (count_harq_discard),
    .commit_request       (commit_request),
    .reg_shift            (commit_shift),
    .reg_dist_threshold   (commit_dist_threshold),
    .reg_energy_threshold (commit_energy_threshold),
    .reg_learn_shift      (commit_learn_shift),
    .reg_weights          (commit_weights),
    .reg_relearn          (commit_relearn),
    .commit_acknowledge   (commit_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_counts      (snapshot_counts),
    .fabric_core_active   (fabric_core_active),
    .fabric_core_ready    (fabric_core_ready),
    .fabric_reset_core    (fabric_reset)
  );

  // Serve the fabric
  clid_regs #(
    .NUM_CMUL (NUM_CMUL)
  ) regs (
    .hclk                    (hclk),
    .gclk                    (regs_clk),
    .hrst                    (hrst),
    .scan_en                 (scan_en),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hready),
    .ahb_hreadyout           (ahb_hreadyout),
    .ahb_hrdata              (ahb_hrdata),
    .ahb_hresp               (ahb_hresp),
    .commit_request          (commit_request),
    .commit_shift            (commit_shift),
    .commit_dist_threshold   (commit_dist_threshold),
    .commit_energy_threshold (commit_energy_threshold),
    .commit_learn_shift      (commit_learn_shift),
    .commit_weights          (commit_weights),
    .commit_relearn          (commit_relearn),
    .commit_acknowledge      (commit_acknowledge),
    .snapshot_request        (snapshot_request),
    .snapshot_acknowledge    (snapshot_acknowledge),
    .snapshot_counts         (snapshot_counts),
    .fabric_core_active      (fabric_core_active),
    .fabric_core_ready       (fabric_core_ready),
    .wake                    (regs_wake)
  );

  // Tie off scan until the chains are stitched
  assign scan_out = 16'd0;

endmodule

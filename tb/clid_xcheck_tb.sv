// CLID unknown-output testbench

module clid_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.8888;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM_CYCLES = 8;
  localparam int CLEAR_WAIT_CYCLES = 400;
  localparam int GROUP_LENGTH = 36;
  localparam int DRAIN_CYCLES = 200;
  localparam int AHB_WAIT_LIMIT = 1000;
  localparam int ERROR_LIMIT = 10;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_SHIFT = 12'h010;
  localparam logic [11:0] REG_UNLISTED = 12'h0F0;
  localparam logic [11:0] TAG = 12'h025;

  // Ports
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         s_iq_tvalid = 1'b0;
  wire          s_iq_tready;
  logic [127:0] s_iq_tdata = '0;
  logic [11:0]  s_iq_tuser = '0;
  logic         s_iq_tlast = 1'b0;

  logic         s_llr_tvalid = 1'b0;
  wire          s_llr_tready;
  logic [255:0] s_llr_tdata = '0;
  logic [11:0]  s_llr_tuser = '0;
  logic         s_llr_tlast = 1'b0;

  logic         s_harq_tvalid = 1'b0;
  wire          s_harq_tready;
  logic [255:0] s_harq_tdata = '0;
  logic [11:0]  s_harq_tuser = '0;

  wire          m_harq_tvalid;
  logic         m_harq_tready = 1'b1;
  wire  [255:0] m_harq_tdata;
  wire  [11:0]  m_harq_tuser;
  wire          m_harq_tlast;

  wire          m_mask_valid;
  logic         m_mask_ready = 1'b1;
  wire  [63:0]  m_mask_data;
  wire  [1:0]   m_mask_carrier;
  wire  [3:0]   m_mask_symbol;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  clid dut (
    .clk, .hclk, .rst_n, .hresetn, .scan_en, .test_mode, .scan_in, .scan_out,
    .s_iq_tvalid, .s_iq_tready, .s_iq_tdata, .s_iq_tuser, .s_iq_tlast,
    .s_llr_tvalid, .s_llr_tready, .s_llr_tdata, .s_llr_tuser, .s_llr_tlast,
    .s_harq_tvalid, .s_harq_tready, .s_harq_tdata, .s_harq_tuser,
    .m_harq_tvalid, .m_harq_tready, .m_harq_tdata, .m_harq_tuser, .m_harq_tlast,
    .m_mask_valid, .m_mask_ready, .m_mask_data, .m_mask_carrier, .m_mask_symbol,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata,
    .ahb_hready(ahb_hreadyout), .ahb_hreadyout, .ahb_hrdata, .ahb_hresp
  );

  // Clocks, hclk at an unrelated phase
  initial forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // Control outputs of each domain
  wire [17:0] core_controls = {s_iq_tready, s_llr_tready, s_harq_tready, m_harq_tvalid,
                               m_harq_tlast, m_harq_tuser, m_mask_valid};
  wire [1:0] fabric_controls = {ahb_hreadyout, ahb_hresp};

  bit checking = 1'b0;
  int core_checks = 0;
  int fabric_checks = 0;
  int unknown_core = 0;
  int unknown_fabric = 0;
  int errors = 0;
  int results = 0;
  int masks = 0;

  function automatic void report_unknown(input string domain, input string values);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("%0.3f ns xcheck: unknown %s control output: %s", $realtime, domain, values);
  endfunction

  // Unknown samples of each control output
  int unknown_samples [string];

  function automatic void count_unknown(input string name, input logic [11:0] value);
    if ($isunknown(value)) unknown_samples[name]++;
  endfunction

  // Check both edges of each clock once the resets have acted
  always @(clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(core_controls)) begin
        unknown_core++;
        count_unknown("s_iq_tready", s_iq_tready);
        count_unknown("s_llr_tready", s_llr_tready);
        count_unknown("s_harq_tready", s_harq_tready);
        count_unknown("m_harq_tvalid", m_harq_tvalid);
        count_unknown("m_harq_tlast", m_harq_tlast);
        count_unknown("m_harq_tuser", m_harq_tuser);
        count_unknown("m_mask_valid", m_mask_valid);
        report_unknown("core", $sformatf(
          "s_iq_tready %b s_llr_tready %b s_harq_tready %b m_harq_tvalid %b m_harq_tlast %b m_harq_tuser %h m_mask_valid %b",
          s_iq_tready, s_llr_tready, s_harq_tready, m_harq_tvalid, m_harq_tlast, m_harq_tuser,
          m_mask_valid));
      end
    end
  end

  always @(hclk) begin
    if (checking) begin
      fabric_checks++;
      if ($isunknown(fabric_controls)) begin
        unknown_fabric++;
        count_unknown("ahb_hreadyout", ahb_hreadyout);
        count_unknown("ahb_hresp", ahb_hresp);
        report_unknown("fabric", $sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // Count the results and masks that leave
  always @(posedge clk) begin
    if (m_harq_tvalid === 1'b1 && m_harq_tready) results++;
    if (m_mask_valid === 1'b1 && m_mask_ready) masks++;
  end

  // Single AHB transfer, driven on the falling edge
  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT);
    rdata = ahb_hrdata;
    $display("%0.3f ns xcheck: AHB %s %03h: hresp %b, data %h", $realtime, write ? "write" : "read",
             address, ahb_hresp, rdata);
  endtask

  // One short group at s_iq_tlast, with its LLR and old-LLR beats
  // A first LLR beat of a tag that no group carries is taken by the discard after the core reset.
  task automatic send_group();
    @(negedge clk);
    s_llr_tvalid = 1'b1;
    s_llr_tuser = 12'hFFF;
    @(negedge clk);
    s_llr_tvalid = 1'b0;
    for (int index = 0; index < GROUP_LENGTH; index++) begin
      @(negedge clk);
      s_iq_tvalid = 1'b1;
      s_iq_tdata = {4{index[7:0], 8'h11, index[7:0], 8'h05}};
      s_iq_tuser = TAG;
      s_iq_tlast = index == GROUP_LENGTH - 1;
      s_llr_tvalid = 1'b1;
      s_llr_tdata = {32{index[7:0]}};
      s_llr_tuser = TAG;
      s_llr_tlast = index == GROUP_LENGTH - 1;
      s_harq_tvalid = 1'b1;
      s_harq_tdata = {32{8'h03}};
      s_harq_tuser = TAG;
    end
    @(negedge clk);
    s_iq_tvalid = 1'b0;
    s_iq_tlast = 1'b0;
    s_llr_tvalid = 1'b0;
    s_llr_tlast = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    $display("xcheck: both resets asserted at 0 ns, checks from clk edge %0d", CHECK_FROM_CYCLES);

    // Assert both resets from the start, and check once they have reached the outputs
    repeat (CHECK_FROM_CYCLES) @(posedge clk);
    checking = 1'b1;
    $display("%0.3f ns xcheck: checking starts", $realtime);
    repeat (RESET_CYCLES - CHECK_FROM_CYCLES) @(posedge clk);

    // Release both resets
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("%0.3f ns xcheck: resets released", $realtime);

    // Registers, an unlisted address and a commit during the memory clear
    ahb_transfer(1'b0, REG_ID, 32'h0, data);
    ahb_transfer(1'b1, REG_SHIFT, 32'h00007777, data);
    ahb_transfer(1'b1, REG_CTRL, 32'h1, data);
    ahb_transfer(1'b0, REG_UNLISTED, 32'h0, data);
    repeat (CLEAR_WAIT_CYCLES) @(posedge clk);
    ahb_transfer(1'b0, REG_STATUS, 32'h0, data);

    // Keep the old-LLR source valid through the drain, so that every held beat finds its old LLR
    send_group();
    repeat (DRAIN_CYCLES) @(posedge clk);
    s_harq_tvalid = 1'b0;

    // Core reset alone, then run on
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CLEAR_WAIT_CYCLES) @(posedge clk);

    foreach (unknown_samples[name])
      $display("XCHECK unknown %s in %0d samples", name, unknown_samples[name]);
    $display("XCHECK core %0d checks, %0d unknown; fabric %0d checks, %0d unknown; %0d results, %0d masks",
             core_checks, unknown_core, fabric_checks, unknown_fabric, results, masks);
    if (errors != 0) begin
      $display("XCHECK FAIL");
      $error("%0d checks found an unknown control output", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

// CLID scan shift testbench

module clid_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int ERROR_LIMIT = 10;
  localparam real SHIFT_PERIOD_NS = 5.0;

  // Ports
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  wire          s_iq_tready;
  wire          s_llr_tready;
  wire          s_harq_tready;
  wire          m_harq_tvalid;
  wire  [255:0] m_harq_tdata;
  wire  [11:0]  m_harq_tuser;
  wire          m_harq_tlast;
  wire          m_mask_valid;
  wire  [63:0]  m_mask_data;
  wire  [1:0]   m_mask_carrier;
  wire  [3:0]   m_mask_symbol;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  // Hold every functional input low, since only the chains are under test
  clid dut (
    .clk, .hclk, .rst_n, .hresetn, .scan_en, .test_mode, .scan_in, .scan_out,
    .s_iq_tvalid(1'b0), .s_iq_tready, .s_iq_tdata(128'b0), .s_iq_tuser(12'b0),
    .s_iq_tlast(1'b0),
    .s_llr_tvalid(1'b0), .s_llr_tready, .s_llr_tdata(256'b0), .s_llr_tuser(12'b0),
    .s_llr_tlast(1'b0),
    .s_harq_tvalid(1'b0), .s_harq_tready, .s_harq_tdata(256'b0), .s_harq_tuser(12'b0),
    .m_harq_tvalid, .m_harq_tready(1'b0), .m_harq_tdata, .m_harq_tuser, .m_harq_tlast,
    .m_mask_valid, .m_mask_ready(1'b0), .m_mask_data, .m_mask_carrier, .m_mask_symbol,
    .ahb_hsel(1'b0), .ahb_haddr(12'b0), .ahb_htrans(2'b0), .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2), .ahb_hwdata(32'b0), .ahb_hready(1'b1), .ahb_hreadyout,
    .ahb_hrdata, .ahb_hresp
  );

  // Run both clocks in phase at the shift period
  initial forever begin
    #(SHIFT_PERIOD_NS / 2.0);
    clk = ~clk;
    hclk = ~hclk;
  end

  // Stated chains
  int length [CHAINS];
  bit output_inverted [CHAINS];
  int longest = 0;

  // Shifted stream and what came out, by cycle
  bit stream [CHAINS][$];
  logic observed [CHAINS][$];
  int cycle = 0;

  // Results by chain
  int measured_length [CHAINS];
  int measured_inverted [CHAINS];
  int output_errors [CHAINS];
  int flop_errors [CHAINS];
  int flops_probed [CHAINS];
  int reported = 0;

  // Read the stated length and output polarity of each chain
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int stated_length;
    int inverted;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot open %s", path);
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d", chain, stated_length, inverted) != 3 || chain != index)
        $fatal(1, "scan: %s has no line for chain %0d", path, index);
      if (stated_length < 1 || stated_length > MAX_LENGTH)
        $fatal(1, "scan: chain %0d length %0d out of range", index, stated_length);
      length[index] = stated_length;
      output_inverted[index] = inverted[0];
      if (stated_length > longest) longest = stated_length;
    end
    $fclose(file);
  endtask

  // Drive one bit into every chain and sample every output before the rising edge
  task automatic shift(input bit bits [CHAINS]);
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain].push_back(scan_out[chain]);
      stream[chain].push_back(bits[chain]);
      scan_in[chain] = bits[chain];
    end
    cycle++;
  endtask

  task automatic shift_constant(input bit value, input int cycles);
    bit bits [CHAINS];
    foreach (bits[chain]) bits[chain] = value;
    repeat (cycles) shift(bits);
  endtask

  // Send one bit against a constant background and time its way out
  task automatic walk(input bit background);
    int start;
    bit bits [CHAINS];
    shift_constant(background, longest + 8);
    start = cycle;
    foreach (bits[chain]) bits[chain] = !background;
    shift(bits);
    shift_constant(background, longest + 8);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      logic resting;
      found = -1;
      resting = observed[chain][start];
      for (int index = start + 1; index < cycle; index++) begin
        if (observed[chain][index] !== resting) begin
          found = index - start;
          break;
        end
      end
      if (measured_length[chain] < 0) measured_length[chain] = found;
      else if (measured_length[chain] != found) measured_length[chain] = -2;
      if ($isunknown(resting)) measured_inverted[chain] = -2;
      else if (measured_inverted[chain] == -1) measured_inverted[chain] = resting ^ background;
      else if (measured_inverted[chain] != (resting ^ background)) measured_inverted[chain] = -2;
      $display("scan: chain %2d walking %0d came out after %0d shifts, resting output %b",
               chain, !background, found, resting);
    end
  endtask

  // Fill every chain with a pseudo-random pattern, or its complement
  task automatic load_pattern(input bit complement);
    logic [31:0] state [CHAINS];
    bit bits [CHAINS];
    foreach (state[chain]) state[chain] = 32'h9E3779B9 ^ (chain * 32'h01000193);
    repeat (longest) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        bits[chain] = state[chain][7] ^ complement;
      end
      shift(bits);
    end
  endtask

  // Compare one flop with the bit that the stream left in it
  function automatic void probe(input int chain, input int position, input bit inverted,
                                input logic qn, input string name);
    bit expected;
    flops_probed[chain]++;
    expected = stream[chain][cycle - 1 - position] ^ inverted;
    if (qn !== !expected) begin
      flop_errors[chain]++;
      if (reported < ERROR_LIMIT)
        $display("scan: chain %0d position %0d (%s) holds %b, expected %b", chain, position,
                 name, !qn, expected);
      reported++;
    end
  endfunction

  // Let the last shifted bit land before the flops are probed
  task automatic settle();
    @(posedge clk);
    #1;
  endtask

  `include "clid_scan_probes.svh"

  // Compare every output with the stream, delayed by the stated length
  task automatic check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = length[chain]; index < cycle; index++) begin
        if (observed[chain][index] !== (stream[chain][index - length[chain]] ^ output_inverted[chain]))
          output_errors[chain]++;
      end
    end
  endtask

  initial begin
    int failed;
    read_chains();
    foreach (measured_length[chain]) begin
      measured_length[chain] = -1;
      measured_inverted[chain] = -1;
    end
    $display("scan: %0d chains, longest %0d flops, shift period %0.1f ns, scan_en and test_mode high",
             CHAINS, longest, SHIFT_PERIOD_NS);

    // Walking one, then walking zero
    walk(1'b0);
    walk(1'b1);

    // Pattern and complement, each probed in place
    load_pattern(1'b0);
    settle();
    probe_flops();
    load_pattern(1'b1);
    settle();
    probe_flops();
    shift_constant(1'b0, longest + 8);
    check_outputs();

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inverted %0d output_errors %0d flops %0d flop_errors %0d",
               chain, measured_length[chain], measured_inverted[chain], output_errors[chain],
               flops_probed[chain], flop_errors[chain]);
      if (measured_length[chain] != length[chain] || measured_inverted[chain] != output_inverted[chain]
          || output_errors[chain] != 0 || flop_errors[chain] != 0 || flops_probed[chain] != 2 * length[chain])
        failed++;
    end
    $display("scan: %0d shift cycles", cycle);
    if (failed) begin
      $display("SCAN FAIL");
      $error("%0d of %0d chains fail the flush", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule

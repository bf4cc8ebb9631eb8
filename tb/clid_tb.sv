// CLID testbench

// Messages from checkers bound inside the design
package clid_tb_report;
  string errors [$];
endpackage

module clid_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Array limits shared with the generator
  localparam int MAX_IQ = 16384;
  localparam int MAX_LLR = 16384;
  localparam int MAX_GROUPS = 1024;
  localparam int MAX_MASKS = 512;
  localparam int MAX_CHECKS = 512;
  localparam int MAX_OPS = 8192;
  localparam logic [31:0] HEADER_MAGIC = 32'hC11D0001;
  localparam logic [31:0] TRAILER_MAGIC = 32'hC11D00FF;
  localparam int NO_GROUP = 'hFFFF;

  // Operations
  localparam int OP_END = 'h00;
  localparam int OP_WRITE = 'h01;
  localparam int OP_READ = 'h02;
  localparam int OP_WRITE_ERROR = 'h03;
  localparam int OP_READ_ERROR = 'h04;
  localparam int OP_CONTROL = 'h05;
  localparam int OP_WAIT_IQ = 'h06;
  localparam int OP_WAIT_STOP = 'h07;
  localparam int OP_GO = 'h08;
  localparam int OP_DRAIN = 'h09;
  localparam int OP_SNAPSHOT = 'h0A;
  localparam int OP_CORE_RESET = 'h0B;
  localparam int OP_FABRIC_RESET = 'h0C;
  localparam int OP_BOTH_RESET = 'h0D;
  localparam int OP_MODE = 'h0E;
  localparam int OP_DELAY = 'h0F;
  localparam int OP_CROSS = 'h10;
  localparam int OP_CHECK = 'h11;
  localparam int OP_IDLE = 'h12;
  localparam int OP_WAIT_READY = 'h13;
  localparam int OP_WRITE_WAIT = 'h14;
  localparam int OP_IDLE_TRANSFER = 'h15;
  localparam int OP_PHASE = 'h16;
  localparam int OP_WAIT_IDLE = 'h17;
  localparam int OP_COMMIT_RESET = 'h18;
  localparam int OP_WAIT_HARQ = 'h19;
  localparam int OP_RESET_AT_TAKE = 'h1A;
  localparam int OP_GO_AT_READY = 'h1B;

  // Modes
  localparam int MODE_HARQ_READY = 1;
  localparam int MODE_MASK_READY = 2;
  localparam int MODE_HARQ_SOURCE = 3;
  localparam int MODE_LLR_PACING = 4;
  localparam int MODE_SCOREBOARD = 5;
  localparam int MODE_LLR_NEVER_FALLS = 6;
  localparam int MODE_MASK_DROPS = 7;
  localparam int MODE_PHASE_STATS = 8;
  localparam int MODE_LATENCY = 9;
  localparam int MODE_IDLE_NOISE = 10;
  localparam int MODE_HARQ_EARLY = 11;
  localparam int MODE_HARQ_RESTART = 12;
  localparam int MODE_NOTES_FROM_PORTS = 13;
  localparam int MODE_SOURCE_HOLD = 14;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TRAIN = 3;
  localparam int READY_STALL_AFTER = 4;

  localparam int SOURCE_FOLLOW = 0;
  localparam int SOURCE_INDEPENDENT = 1;
  localparam int SOURCE_DELAYED = 2;
  localparam int SOURCE_RANDOM = 3;

  // Checks
  localparam int CHECK_LLR_FELL = 1;
  localparam int CHECK_LATE = 2;
  localparam int CHECK_MASK_DROPS = 3;
  localparam int CHECK_LLR_DISCARDS = 4;
  localparam int CHECK_HARQ_DISCARDS = 5;
  localparam int CHECK_FIGURES = 6;
  localparam int CHECK_HELD = 7;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_VERSION = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_DIST_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_COUNT_GROUPS = 12'h040;
  localparam logic [11:0] REG_COUNT_FRAMING = 12'h044;
  localparam logic [11:0] REG_COUNT_DROPS = 12'h048;
  localparam logic [11:0] REG_COUNT_DISCARDS = 12'h04C;
  localparam logic [31:0] ID_VALUE = 32'h434C4944;

  // Limits of the bench
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int WAIT_CYCLES = 200000;
  localparam int DRAIN_CYCLES = 40000;
  localparam int AHB_WAIT_LIMIT = 4000;
  localparam int POLL_LIMIT = 400;
  localparam int ERROR_LIMIT = 20;
  localparam int LATENCY_LIMIT = 32;
  localparam int RELEASE_DEPTH = 3;
  localparam int MASK_DEPTH = 1;
  localparam int CLEAR_MIN = 256;
  localparam int CLEAR_MAX = 270;
  localparam int RESET_REACH = 4;
  localparam int HOLD_ENTRIES = 128;
  localparam int HOLD_MARGIN = 8;
  localparam int HOLD_RUNS = 7;
  localparam int PHASE_STEPS = 6;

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
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  clid dut (
    .clk, .hclk, .rst_n, .hresetn, .scan_en, .test_mode, .scan_in,
    .scan_out,
    .s_iq_tvalid, .s_iq_tready, .s_iq_tdata, .s_iq_tuser, .s_iq_tlast,
    .s_llr_tvalid, .s_llr_tready, .s_llr_tdata, .s_llr_tuser, .s_llr_tlast,
    .s_harq_tvalid, .s_harq_tready, .s_harq_tdata, .s_harq_tuser,
    .m_harq_tvalid, .m_harq_tready, .m_harq_tdata, .m_harq_tuser,
    .m_harq_tlast,
    .m_mask_valid, .m_mask_ready, .m_mask_data, .m_mask_carrier,
    .m_mask_symbol,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata,
    .ahb_hready, .ahb_hreadyout, .ahb_hrdata, .ahb_hresp
  );

  // Clocks
  real clk_period_ns = 0.8888;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start hclk at an odd phase, since the two clocks are asynchronous
  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // Vectors
  string test_name = "";
  string case_dir = "";
  logic [159:0] iq_mem [MAX_IQ + 2];
  logic [295:0] llr_mem [MAX_LLR + 2];
  logic [271:0] harq_mem [MAX_LLR + 2];
  logic [295:0] expected_mem [MAX_LLR + 2];
  logic [79:0] group_mem [MAX_GROUPS + 2];
  logic [95:0] mask_mem [MAX_MASKS + 2];
  logic [95:0] count_mem [MAX_CHECKS + 2];
  logic [95:0] op_mem [MAX_OPS + 2];
  int iq_count = -1;
  int llr_count = -1;
  int group_count = -1;
  int mask_count = -1;
  int check_count = -1;
  int op_count = -1;
  int harq_count_loaded = -1;
  int expected_count_loaded = -1;

  function automatic int header_count(input string kind,
                                      input logic [63:0] header,
                                      input int limit);
    if (header[63:32] !== HEADER_MAGIC) begin
      fail($sformatf("%s%s.hex is missing or has no header", case_dir, kind));
      return -1;
    end
    if (header[31:0] > limit) begin
      fail($sformatf("%s%s.hex holds %0d entries, more than %0d", case_dir,
                     kind, header[31:0], limit));
      return -1;
    end
    return int'(header[31:0]);
  endfunction

  function automatic bit trailer_ok(input string kind, input int count,
                                    input logic [63:0] trailer);
    if (trailer !== {TRAILER_MAGIC, 32'(count)}) begin
      fail($sformatf("%s%s.hex is short: no trailer after %0d entries",
                     case_dir, kind, count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Read one vector file and check that it is complete
  `define CLID_LOAD(MEMORY, KIND, COUNT, LIMIT) \
    MEMORY[0] = '0; \
    $readmemh({case_dir, KIND, ".hex"}, MEMORY); \
    COUNT = header_count(KIND, MEMORY[0][63:0], LIMIT); \
    if (COUNT >= 0 && !trailer_ok(KIND, COUNT, MEMORY[COUNT + 1][63:0])) \
      COUNT = -1;

  task automatic load_vectors();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run("no test");
    end
    case_dir = {"tests/cases/", test_name, "/"};
    `CLID_LOAD(iq_mem, "iq", iq_count, MAX_IQ)
    `CLID_LOAD(llr_mem, "llr", llr_count, MAX_LLR)
    `CLID_LOAD(harq_mem, "harq", harq_count_loaded, MAX_LLR)
    `CLID_LOAD(expected_mem, "expected", expected_count_loaded, MAX_LLR)
    `CLID_LOAD(group_mem, "groups", group_count, MAX_GROUPS)
    `CLID_LOAD(mask_mem, "masks", mask_count, MAX_MASKS)
    `CLID_LOAD(count_mem, "counters", check_count, MAX_CHECKS)
    `CLID_LOAD(op_mem, "ops", op_count, MAX_OPS)
    if (harq_count_loaded != llr_count || expected_count_loaded != llr_count)
      fail("llr, harq and expected files differ in length");
    if (iq_count < 0 || llr_count < 0 || group_count < 0 || mask_count < 0
        || check_count < 0 || op_count < 0)
      finish_run("vectors missing");
    $display("%s run %s: %0d RE-vectors, %0d LLR beats, %0d groups, %0d masks,"
             , now(), test_name, iq_count, llr_count, group_count, mask_count);
    $display("    %0d snapshots, %0d operations", check_count, op_count);
    load_phase_titles();
  endtask

  // Take the phase titles from the comments of ops.hex
  string phase_title [int];
  string phase_now = "";

  task automatic load_phase_titles();
    int file;
    int number;
    int position;
    string line;
    file = $fopen({case_dir, "ops.hex"}, "r");
    if (file == 0) return;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 10 || line.substr(0, 8) != "// phase ") continue;
      if ($sscanf(line.substr(9, line.len() - 1), "%d", number) != 1) continue;
      position = 9;
      while (position < line.len() && line[position] != ":") position++;
      phase_title[number] = line.substr(position + 2, line.len() - 2);
    end
    $fclose(file);
  endtask

  `undef CLID_LOAD

  // Fields of the vectors
  function automatic logic [11:0] llr_tag(input int index);
    return llr_mem[index + 1][267:256];
  endfunction

  // Count the runs of one tag among the held beats
  function automatic int held_runs();
    int runs;
    runs = 0;
    foreach (expected_queue[position]) begin
      if (position == 0
          || llr_tag(expected_queue[position]) != llr_tag(expected_queue[position - 1])
          || llr_mem[expected_queue[position - 1] + 1][268])
        runs++;
    end
    return runs;
  endfunction

  function automatic int llr_link(input int index);
    return int'(llr_mem[index + 1][295:272]);
  endfunction

  function automatic logic [11:0] harq_tag(input int index);
    return harq_mem[index + 1][267:256];
  endfunction

  function automatic int expected_group(input int index);
    return int'(expected_mem[index + 1][295:280]);
  endfunction

  function automatic int group_first(input int ordinal);
    return int'(group_mem[ordinal + 1][23:0]);
  endfunction

  function automatic int group_last(input int ordinal);
    return int'(group_mem[ordinal + 1][47:24]);
  endfunction

  function automatic int mask_last_re(input int index);
    return int'(mask_mem[index + 1][95:72]);
  endfunction

  // Bench state
  typedef enum int {CORE_UNKNOWN, CORE_RESET, CORE_CLEAR, CORE_RUN} core_state_t;

  core_state_t core_state = CORE_UNKNOWN;
  bit core_has_run = 1'b0;
  longint cycle = 0;
  int core_edges = 0;
  longint ready_cycle = 0;
  bit clear_late_reported = 1'b0;
  int num_cmul = 10;
  int pace = 1;
  event engine_edge;

  // IQ source
  int iq_next = 0;
  int iq_taken = 0;
  bit iq_offering = 1'b0;
  bit iq_stopped = 1'b0;
  int iq_release = -1;
  longint iq_last_cycle = -1000;
  longint iq_go_cycle = 0;
  bit iq_taken_this_edge = 1'b0;
  bit iq_taken_previous_edge = 1'b0;
  longint iq_cycle_of [MAX_IQ];
  int measured_count = 0;
  longint measured_first = -1;
  longint measured_last = -1;
  realtime measured_begin_ns = 0;
  realtime measured_end_ns = 0;

  // LLR source
  int llr_next = 0;
  bit llr_offering = 1'b0;
  bit llr_peak = 1'b0;
  longint llr_cycle_of [MAX_LLR];
  bit discard_armed = 1'b1;
  bit discard_tag_valid = 1'b0;
  logic [11:0] discard_tag = '0;
  bit tag_started [4096];
  bit llr_never_falls = 1'b1;
  bit llr_held = 1'b0;

  // Tags of the beats lost at the last two core resets
  bit tag_noted [4096];
  logic [11:0] notes_latest [$];
  logic [11:0] notes_previous [$];
  logic [11:0] notes_given [$];
  bit notes_from_ports = 1'b0;
  bit hresetn_in_reset = 1'b0;

  // HARQ source
  int harq_kind = SOURCE_FOLLOW;
  int harq_param = 0;
  int harq_queue [$];
  int harq_accepted [$];
  int harq_offer = 0;
  bit harq_offering = 1'b0;
  int harq_early_end = 0;
  int harq_taken_total = 0;
  bit harq_held = 1'b0;
  int harq_taken_last = -1;
  longint harq_taken_cycle = -1;

  // Sinks
  int harq_ready_kind = READY_HIGH;
  int harq_ready_param = 0;
  bit train_armed = 1'b0;
  bit train_running = 1'b0;
  bit stall_armed = 1'b0;
  bit stalled = 1'b0;
  int train_position = 0;
  int train_count = 0;
  int train_low = 0;
  int train_high = 0;
  int mask_ready_kind = READY_HIGH;
  int mask_ready_param = 0;
  logic next_harq_ready = 1'b1;
  logic next_mask_ready = 1'b1;
  logic [31:0] random_state = 32'h2545F491;

  // Idle inputs
  bit idle_noise = 1'b0;
  logic [31:0] noise_state = 32'h6C8E9CF5;

  // Scoreboards
  int expected_queue [$];
  bit either_mode = 1'b0;
  bit group_zeroed [MAX_GROUPS];
  longint group_first_result [MAX_GROUPS];
  longint group_last_result [MAX_GROUPS];
  int mask_next = 0;
  bit mask_drops_allowed = 1'b0;
  longint mask_rise_cycle [MAX_MASKS];
  longint mask_quiet_cycle = 0;
  bit measure_latency = 1'b0;
  int latency_max = -1000;
  int latency_group = -1;
  int latency_result_samples = 0;
  int latency_mask_samples = 0;
  int masks_while_measuring = 0;

  // Counters the bench keeps since the last core reset
  int late_count = 0;
  int late_groups = 0;
  int mask_drop_count = 0;
  int llr_discard_count = 0;
  int harq_discard_count = 0;

  // Phase statistics
  bit llr_fell_in_phase = 1'b0;
  int late_in_phase = 0;
  int mask_drops_in_phase = 0;
  int llr_discards_in_phase = 0;
  int harq_discards_in_phase = 0;

  // Totals for the summary
  int results_checked = 0;
  int masks_checked = 0;
  int snapshots_checked = 0;
  int late_total = 0;

  // Previous samples of the outputs
  logic previous_harq_valid = 1'b0;
  logic previous_harq_ready = 1'b0;
  logic [268:0] previous_harq_payload = '0;
  logic previous_llr_ready = 1'b0;
  logic previous_mask_valid = 1'b0;
  logic previous_mask_ready = 1'b0;
  logic [69:0] previous_mask_payload = '0;

  initial begin
    for (int index = 0; index < MAX_IQ; index++) iq_cycle_of[index] = -1;
    for (int index = 0; index < MAX_LLR; index++) llr_cycle_of[index] = -1;
    for (int index = 0; index < MAX_GROUPS; index++) begin
      group_zeroed[index] = 1'b0;
      group_first_result[index] = -1;
      group_last_result[index] = -1;
    end
    for (int index = 0; index < MAX_MASKS; index++) mask_rise_cycle[index] = -1;
  end

  // Errors and the end of a run
  int errors = 0;
  bit finishing = 1'b0;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (phase_now.len() > 0) $display("%s ERROR in %s: %s", now(), phase_now, message);
    else $display("%s ERROR %s", now(), message);
    if (errors >= ERROR_LIMIT) finish_run("too many errors");
  endfunction

  function automatic void finish_run(input string reason);
    if (finishing) return;
    finishing = 1'b1;
    $display("%s end of run %s (%s): %0d RE-vectors, %0d results, %0d masks,",
             now(), test_name, reason, iq_taken, results_checked,
             masks_checked);
    $display("    %0d snapshots, %0d late results, %0d errors",
             snapshots_checked, late_total, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run("watchdog");
    end
  end

  function automatic logic [7:0] random_byte();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[15:8];
  endfunction

  // Draw the contents of an input bus while its valid is low
  function automatic logic [268:0] noise_word();
    logic [268:0] word;
    for (int part = 0; part < 9; part++) begin
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      word[32 * part +: 32] = noise_state;
    end
    return word;
  endfunction

  // Check outputs held low in reset
  task automatic check_outputs_low(input string where);
    if (s_iq_tready !== 1'b0) fail({"s_iq_tready not low ", where});
    if (s_llr_tready !== 1'b0) fail({"s_llr_tready not low ", where});
    if (s_harq_tready !== 1'b0) fail({"s_harq_tready not low ", where});
    if (m_harq_tvalid !== 1'b0) fail({"m_harq_tvalid not low ", where});
    if (m_mask_valid !== 1'b0) fail({"m_mask_valid not low ", where});
  endtask

  // Judge output beats only once a reset has acted on them
  function automatic bit outputs_trusted();
    return core_state == CORE_RUN
           || (core_state == CORE_RESET && core_has_run && core_edges < RESET_REACH);
  endfunction

  function automatic string tag_list(input logic [11:0] tags [$]);
    string text;
    text = "";
    foreach (tags[position])
      text = {text, position > 0 ? " " : "", $sformatf("%03h", tags[position])};
    return text.len() > 0 ? text : "none";
  endfunction

  // Note the tags that the vectors give for this reset, or in one mode
  // those of the beats taken at the ports and not returned. A reset before
  // the first kept beat keeps the notes of the one before it and the tag of
  // the latest discarded beat.
  task automatic take_notes();
    if (notes_from_ports) begin
      notes_given.delete();
      if (expected_queue.size() > 0) notes_given.push_back(llr_tag(expected_queue[$]));
      foreach (harq_accepted[position])
        if (!(harq_tag(harq_accepted[position]) inside {notes_given}))
          notes_given.push_back(harq_tag(harq_accepted[position]));
    end
    if (discard_armed) begin
      notes_previous = notes_latest;
    end else begin
      notes_previous.delete();
      discard_tag_valid = 1'b0;
    end
    notes_latest = notes_given;
    notes_given.delete();
    foreach (tag_noted[tag]) tag_noted[tag] = 1'b0;
    foreach (notes_previous[position]) tag_noted[notes_previous[position]] = 1'b1;
    foreach (notes_latest[position]) tag_noted[notes_latest[position]] = 1'b1;
    if (notes_latest.size() > 0 || notes_previous.size() > 0)
      $display("%s tags noted at this reset: %s, kept from the reset before: %s",
               now(), tag_list(notes_latest), tag_list(notes_previous));
    if (discard_tag_valid && !hresetn_in_reset)
      $display("%s tag of the latest discarded beat kept: %03h", now(), discard_tag);
  endtask

  // Unpack the tags that an operation gives for its reset
  task automatic give_notes(input logic [31:0] first, input logic [31:0] second);
    notes_given.delete();
    for (int position = 0; position < int'(first[27:24]); position++)
      notes_given.push_back(position < 2 ? first[12 * position +: 12]
                                         : second[12 * (position - 2) +: 12]);
  endtask

  task automatic clear_notes();
    notes_latest.delete();
    notes_previous.delete();
    discard_tag_valid = 1'b0;
    foreach (tag_noted[tag]) tag_noted[tag] = 1'b0;
  endtask

  // Drop what a core reset loses
  task automatic core_reset_flush();
    take_notes();
    expected_queue.delete();
    harq_accepted.delete();
    if (harq_kind != SOURCE_INDEPENDENT) harq_queue.delete();
    while (mask_next < mask_count && mask_last_re(mask_next) < iq_taken)
      mask_next++;
    late_count = 0;
    late_groups = 0;
    mask_drop_count = 0;
    llr_discard_count = 0;
    harq_discard_count = 0;
    discard_armed = 1'b1;
    foreach (tag_started[tag]) tag_started[tag] = 1'b0;
  endtask

  task automatic track_core();
    if (rst_n !== 1'b1) begin
      if (core_state != CORE_RESET) begin
        core_state = CORE_RESET;
        core_edges = 0;
      end
      core_edges++;
      if (hresetn !== 1'b1) hresetn_in_reset = 1'b1;

      // Let beats leave until the synchronized reset reaches the outputs
      if (core_edges == RESET_REACH) core_reset_flush();
      if (core_edges >= RESET_REACH) begin
        check_outputs_low("in core reset");

        // hresetn clears the notes while the core is in reset
        if (hresetn_in_reset) clear_notes();
      end
      return;
    end
    if (core_state == CORE_RESET) begin
      hresetn_in_reset = 1'b0;
      core_state = CORE_CLEAR;
      core_edges = 0;
      clear_late_reported = 1'b0;
    end
    if (core_state == CORE_CLEAR) begin
      core_edges++;
      if (s_iq_tready === 1'b1) begin
        if (core_edges < CLEAR_MIN)
          fail($sformatf("s_iq_tready rose %0d cycles after rst_n, before a clear of %0d cycles",
                         core_edges, CLEAR_MIN));
        if (s_llr_tready !== 1'b1) fail("s_llr_tready did not rise with s_iq_tready");
        core_state = CORE_RUN;
        core_has_run = 1'b1;
        ready_cycle = cycle;
        $display("%s core ready %0d cycles after rst_n rose", now(), core_edges);
      end else begin
        check_outputs_low("in the memory clear");
        if (core_edges > CLEAR_MAX + 1 && !clear_late_reported) begin
          fail($sformatf("s_iq_tready still low %0d cycles after rst_n rose",
                         core_edges));
          clear_late_reported = 1'b1;
        end
        if (core_edges > 20 * CLEAR_MAX) finish_run("core never ready");
      end
    end
  endtask

  // Check the running core
  task automatic check_running();
    bit expected_ready;
    if (core_state != CORE_RUN || cycle <= ready_cycle) return;
    if ($isunknown({s_iq_tready, s_llr_tready, s_harq_tready, m_harq_tvalid,
                    m_mask_valid}))
      fail("a handshake output is unknown");

    expected_ready = !(pace > 1 && iq_taken_previous_edge);
    if (s_iq_tready !== expected_ready)
      fail($sformatf("s_iq_tready %b, expected %b (NUM_CMUL %0d, beat taken in the cycle before: %b)",
                     s_iq_tready, expected_ready, num_cmul, iq_taken_previous_edge));

    // Beats taken and not yet returned bound the hold buffer and its
    // groups from above
    if (s_llr_tready !== 1'b1) begin
      llr_fell_in_phase = 1'b1;
      if (llr_never_falls)
        fail("s_llr_tready fell although no stall exceeds the limit");
      else if (previous_llr_ready === 1'b1
               && expected_queue.size() < HOLD_ENTRIES - HOLD_MARGIN
               && held_runs() < HOLD_RUNS)
        fail($sformatf("s_llr_tready fell with %0d LLR beats of %0d groups in the block, so neither the hold buffer of %0d nor the %0d groups are full",
                       expected_queue.size(), held_runs(), HOLD_ENTRIES, HOLD_RUNS));
    end

    // Hold every output beat until it is taken
    if (previous_harq_valid === 1'b1 && previous_harq_ready !== 1'b1) begin
      if (m_harq_tvalid !== 1'b1)
        fail("m_harq_tvalid fell before the beat was taken");
      else if ({m_harq_tlast, m_harq_tuser, m_harq_tdata} !== previous_harq_payload)
        fail("m_harq beat changed before it was taken");
    end
    if (previous_mask_valid === 1'b1 && previous_mask_ready !== 1'b1) begin
      if (m_mask_valid !== 1'b1)
        fail("m_mask_valid fell before the mask was taken");
      else if ({m_mask_symbol, m_mask_carrier, m_mask_data} !== previous_mask_payload)
        fail("m_mask changed before it was taken");
    end
  endtask

  // Take IQ beats
  task automatic take_iq();
    logic [159:0] word;
    iq_taken_this_edge = 1'b0;
    if (!(iq_offering && s_iq_tready === 1'b1)) return;
    word = iq_mem[iq_next + 1];
    iq_cycle_of[iq_next] = cycle;
    tag_started[word[139:128]] = 1'b1;
    if (word[142]) begin
      if (measured_count == 0) begin
        measured_first = cycle;
        measured_begin_ns = $realtime;
      end
      measured_count++;
      measured_last = cycle;
      measured_end_ns = $realtime;
    end
    iq_next++;
    iq_taken++;
    iq_offering = 1'b0;
    iq_last_cycle = cycle;
    iq_taken_this_edge = 1'b1;
    if (iq_taken % 4096 == 0)
      $display("%s %0d RE-vectors taken, %0d results checked", now(), iq_taken,
               results_checked);
  endtask

  // Take LLR beats, discarding after reset those of noted tags, of groups
  // that have not started since the clear and of the tag of the latest
  // discarded beat. take_iq runs first, so a group whose first RE-vector is
  // taken in this cycle counts as started.
  task automatic take_llr();
    int index;
    logic [11:0] tag;
    bit early;
    if (!(llr_offering && s_llr_tready === 1'b1)) return;
    index = llr_next;
    tag = llr_tag(index);
    llr_cycle_of[index] = cycle;
    llr_next++;
    llr_offering = 1'b0;
    early = index < harq_early_end;
    if (harq_kind == SOURCE_INDEPENDENT && !early) harq_queue.push_back(index);
    if (discard_armed && tag_started[tag] && !tag_noted[tag]
        && !(discard_tag_valid && discard_tag == tag))
      discard_armed = 1'b0;
    if (discard_armed) begin
      discard_tag_valid = 1'b1;
      discard_tag = tag;
      llr_discard_count++;
      llr_discards_in_phase++;
      return;
    end
    expected_queue.push_back(index);
    if (harq_kind != SOURCE_INDEPENDENT && !early) harq_queue.push_back(index);
  endtask

  task automatic take_harq();
    if (!(harq_offering && s_harq_tready === 1'b1)) return;
    harq_accepted.push_back(harq_offer);
    harq_offering = 1'b0;
    harq_taken_total++;
    harq_taken_last = harq_offer;
    harq_taken_cycle = cycle;
  endtask

  // Check results in order
  task automatic take_result();
    int index;
    int paired;
    int ordinal;
    int later;
    logic [295:0] expected;
    logic [255:0] old_llr;
    bit nomatch;
    bit zero_allowed;
    if (!(m_harq_tvalid === 1'b1 && m_harq_tready === 1'b1) || !outputs_trusted())
      return;
    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected m_harq beat, tag %03h", m_harq_tuser));
      return;
    end
    skip_missing_results();
    if (!tag_in_flight(m_harq_tuser)) begin
      fail($sformatf("result with tag %03h tlast %b lane 0 %02h, but no kept LLR beat in flight has that tag; the next is LLR beat %0d tag %03h",
                     m_harq_tuser, m_harq_tlast, m_harq_tdata[7:0], expected_queue[0],
                     llr_tag(expected_queue[0])));
      return;
    end
    index = expected_queue.pop_front();
    expected = expected_mem[index + 1];
    nomatch = expected[269];
    zero_allowed = expected[270];
    ordinal = expected_group(index);

    // Pair the old LLR as the release rule does
    while (harq_accepted.size() > 0
           && harq_tag(harq_accepted[0]) != llr_tag(index)) begin
      void'(harq_accepted.pop_front());
      harq_discard_count++;
      harq_discards_in_phase++;
    end
    if (harq_accepted.size() == 0) begin
      fail($sformatf("result of LLR beat %0d left before its old LLR was taken",
                     index));
      return;
    end
    paired = harq_accepted.pop_front();
    if (paired != index)
      fail($sformatf("result of LLR beat %0d paired with the old LLR of beat %0d",
                     index, paired));
    old_llr = harq_mem[paired + 1][255:0];
    results_checked++;

    if (m_harq_tuser !== expected[267:256] || m_harq_tlast !== expected[268])
      fail($sformatf("LLR beat %0d: tuser %03h tlast %b, expected %03h %b",
                     index, m_harq_tuser, m_harq_tlast, expected[267:256],
                     expected[268]));

    if (m_harq_tdata === expected[255:0]) begin
      if (nomatch) begin
        late_count++;
        late_in_phase++;
        late_total++;
      end else if (either_mode && ordinal != NO_GROUP && group_zeroed[ordinal]) begin
        fail($sformatf("LLR beat %0d weighted after a weight-0 beat of its group %0d",
                       index, ordinal));
      end
    end else if (zero_allowed && m_harq_tdata === old_llr) begin
      // Weight 0 of a group that the reset cut in its RE-vectors alone
    end else if (either_mode && !nomatch && m_harq_tdata === old_llr) begin
      late_count++;
      late_in_phase++;
      late_total++;
      if (!group_zeroed[ordinal]) begin
        group_zeroed[ordinal] = 1'b1;
        late_groups++;
      end

      // Removal needs eight later decisions
      later = ordinal + 8;
      if (later >= group_count || iq_taken <= group_last(later))
        fail($sformatf("LLR beat %0d of group %0d released with weight 0 before eight later groups closed",
                       index, ordinal));
    end else begin
      report_result_mismatch(index, expected, old_llr);
    end

    // Measure latency at the ports
    if (ordinal != NO_GROUP && !nomatch) begin
      if (group_first_result[ordinal] < 0) begin
        group_first_result[ordinal] = cycle;
        if (measure_latency
            && (ordinal == 0 || group_last_result[ordinal - 1] < cycle - RELEASE_DEPTH))
          latency_sample(int'(cycle - RELEASE_DEPTH - iq_cycle_of[group_last(ordinal)]),
                         ordinal, 1'b1);
      end
      group_last_result[ordinal] = cycle;
    end
  endtask

  function automatic bit tag_in_flight(input logic [11:0] tag);
    foreach (expected_queue[position])
      if (llr_tag(expected_queue[position]) === tag) return 1'b1;
    return 1'b0;
  endfunction

  // Report beats that the block never returned, when the result carries
  // the tag of a later held beat, and go on from that beat
  task automatic skip_missing_results();
    int found;
    found = -1;
    if (m_harq_tuser === llr_tag(expected_queue[0])) return;
    foreach (expected_queue[position])
      if (found < 0 && position > 0 && llr_tag(expected_queue[position]) === m_harq_tuser)
        found = position;
    if (found < 0) return;
    fail($sformatf("results of LLR beats %0d to %0d (tag %03h) missing, the next result carries tag %03h",
                   expected_queue[0], expected_queue[found - 1],
                   llr_tag(expected_queue[0]), m_harq_tuser));
    repeat (found) void'(expected_queue.pop_front());
  endtask

  task automatic report_result_mismatch(input int index,
                                        input logic [295:0] expected,
                                        input logic [255:0] old_llr);
    int lane;
    lane = 0;
    while (lane < 31 && m_harq_tdata[8 * lane +: 8] === expected[8 * lane +: 8])
      lane++;
    fail($sformatf("LLR beat %0d tag %03h weight %0d: lane %0d is %02h, expected %02h (LLR %02h, old LLR %02h)",
                   index, llr_tag(index), expected[275:272], lane,
                   m_harq_tdata[8 * lane +: 8], expected[8 * lane +: 8],
                   llr_mem[index + 1][8 * lane +: 8], old_llr[8 * lane +: 8]));
  endtask

  task automatic latency_sample(input int value, input int ordinal,
                                input bit from_result);
    if (from_result) latency_result_samples++;
    else latency_mask_samples++;
    if (value > latency_max) begin
      latency_max = value;
      latency_group = ordinal;
    end
  endtask

  // Check masks in order
  task automatic take_mask();
    logic [95:0] word;
    bit matched;
    if (!outputs_trusted()) return;
    if (m_mask_valid === 1'b1 && previous_mask_valid !== 1'b1 && mask_next < mask_count)
      mask_rise_cycle[mask_next] = cycle;
    if (m_mask_valid === 1'b1) mask_quiet_cycle = cycle;
    if (!(m_mask_valid === 1'b1 && m_mask_ready === 1'b1)) return;
    matched = 1'b0;
    while (!matched) begin
      if (mask_next >= mask_count) begin
        fail($sformatf("unexpected mask %016h carrier %0d symbol %0d",
                       m_mask_data, m_mask_carrier, m_mask_symbol));
        return;
      end
      word = mask_mem[mask_next + 1];
      if ({m_mask_symbol, m_mask_carrier, m_mask_data} === word[69:0]) begin
        matched = 1'b1;
      end else if (mask_drops_allowed) begin
        mask_drop_count++;
        mask_drops_in_phase++;
        mask_next++;
      end else begin
        fail($sformatf("mask %0d is %016h carrier %0d symbol %0d, expected %016h carrier %0d symbol %0d",
                       mask_next, m_mask_data, m_mask_carrier, m_mask_symbol,
                       word[63:0], word[65:64], word[69:66]));
        matched = 1'b1;
      end
    end
    masks_checked++;
    if (measure_latency && !mask_drops_allowed) begin
      masks_while_measuring++;
      if (mask_rise_cycle[mask_next] >= 0)
        latency_sample(int'(mask_rise_cycle[mask_next] - MASK_DEPTH
                            - iq_cycle_of[mask_last_re(mask_next)]),
                       mask_next, 1'b0);
    end
    mask_next++;
  endtask

  // Plan the next cycle
  function automatic bit llr_due();
    int link;
    int ordinal;
    if (llr_next >= llr_count) return 1'b0;
    link = llr_link(llr_next);
    ordinal = expected_group(llr_next);
    if (llr_peak && ordinal != NO_GROUP) link = group_first(ordinal);
    return link < iq_next || (link == iq_next && iq_offering);
  endfunction

  task automatic plan_next();
    logic [159:0] word;
    longint earliest;
    bit start;

    // Offer the next RE-vector
    if (!iq_offering && iq_next < iq_count) begin
      word = iq_mem[iq_next + 1];
      if (word[141] && iq_release != iq_next) begin
        iq_stopped = 1'b1;
      end else begin
        if (iq_stopped) begin
          iq_stopped = 1'b0;
          iq_go_cycle = cycle;
        end
        earliest = iq_last_cycle + pace;
        if (iq_go_cycle + 1 > earliest) earliest = iq_go_cycle + 1;
        earliest += longint'(word[159:144]);
        if (cycle + 1 >= earliest) iq_offering = 1'b1;
      end
    end

    // Offer LLR beats in step or at peak rate
    if (!llr_offering && !llr_held && llr_due()) llr_offering = 1'b1;

    // Offer old LLRs
    if (!harq_offering && !harq_held && harq_queue.size() > 0) begin
      case (harq_kind)
        SOURCE_DELAYED: start = cycle + 1 >= llr_cycle_of[harq_queue[0]] + harq_param;
        SOURCE_RANDOM: start = random_byte() < harq_param;
        default: start = 1'b1;
      endcase
      if (start) begin
        harq_offer = harq_queue.pop_front();
        harq_offering = 1'b1;
      end
    end
  endtask

  function automatic logic sink_ready(input int kind, input int param);
    case (kind)
      READY_LOW: return 1'b0;
      READY_RANDOM: return random_byte() < param;
      default: return 1'b1;
    endcase
  endfunction

  task automatic plan_sinks(input bit result_taken);
    if (harq_ready_kind == READY_TRAIN) begin
      if (train_armed && result_taken) begin
        train_armed = 1'b0;
        train_running = 1'b1;
        train_position = 0;
      end
      if (train_running) begin
        next_harq_ready = (train_position % (train_low + train_high)) >= train_low;
        train_position++;
        if (train_position >= train_count * (train_low + train_high))
          train_running = 1'b0;
      end else begin
        next_harq_ready = 1'b1;
      end
    end else if (harq_ready_kind == READY_STALL_AFTER) begin
      if (stall_armed && result_taken) begin
        stall_armed = 1'b0;
        stalled = 1'b1;
      end
      next_harq_ready = !stalled;
    end else begin
      next_harq_ready = sink_ready(harq_ready_kind, harq_ready_param);
    end
    next_mask_ready = sink_ready(mask_ready_kind, mask_ready_param);
  endtask

  // Sample at the rising edge, drive at the falling edge
  always @(posedge clk) begin
    bit result_taken;
    cycle++;
    result_taken = m_harq_tvalid === 1'b1 && m_harq_tready === 1'b1;
    iq_taken_previous_edge = iq_taken_this_edge;
    take_iq();
    take_llr();
    take_harq();
    take_result();
    take_mask();
    track_core();
    check_running();
    previous_harq_valid = m_harq_tvalid;
    previous_harq_ready = m_harq_tready;
    previous_harq_payload = {m_harq_tlast, m_harq_tuser, m_harq_tdata};
    previous_llr_ready = s_llr_tready;
    previous_mask_valid = m_mask_valid;
    previous_mask_ready = m_mask_ready;
    previous_mask_payload = {m_mask_symbol, m_mask_carrier, m_mask_data};
    plan_next();
    plan_sinks(result_taken);
    -> engine_edge;
  end

  always @(negedge clk) begin
    logic [159:0] iq_word;
    logic [295:0] llr_word;
    logic [271:0] harq_word;
    logic [268:0] noise;
    iq_word = iq_offering ? iq_mem[iq_next + 1] : '0;
    llr_word = llr_offering ? llr_mem[llr_next + 1] : '0;
    harq_word = harq_offering ? harq_mem[harq_offer + 1] : '0;

    // Fill the idle buses with noise, which the block must ignore
    if (idle_noise) begin
      if (!iq_offering) begin
        noise = noise_word();
        iq_word[140:0] = noise[140:0];
      end
      if (!llr_offering) llr_word[268:0] = noise_word();
      if (!harq_offering) begin
        noise = noise_word();
        harq_word[267:0] = noise[267:0];
      end
    end

    s_iq_tvalid = iq_offering;
    s_iq_tdata = iq_word[127:0];
    s_iq_tuser = iq_word[139:128];
    s_iq_tlast = iq_word[140];

    s_llr_tvalid = llr_offering;
    s_llr_tdata = llr_word[255:0];
    s_llr_tuser = llr_word[267:256];
    s_llr_tlast = llr_word[268];

    s_harq_tvalid = harq_offering;
    s_harq_tdata = harq_word[255:0];
    s_harq_tuser = harq_word[267:256];

    m_harq_tready = next_harq_ready;
    m_mask_ready = next_mask_ready;
  end

  // Run one AHB-Lite transfer
  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [2:0] size, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error,
                              output int waits);
    int guard;
    bit error_cycle;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;

    // Wait for the address phase
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (ahb_hreadyout !== 1'b1 && guard < AHB_WAIT_LIMIT);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = write ? wdata : 32'h0;

    // Wait out the data phase
    waits = 0;
    error_cycle = 1'b0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      error_cycle = ahb_hresp === 1'b1;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB transfer at %03h never completes", address));
        finish_run("AHB hang");
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    if ($isunknown(ahb_hresp)) fail($sformatf("hresp unknown at %03h", address));
    if (error && !error_cycle)
      fail($sformatf("ERROR response at %03h without its first cycle", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    ahb_transfer(1'b1, address, 3'd2, data, rdata, error, waits);
    if (error) fail($sformatf("write of %08h to %03h got ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error, waits);
    if (error) fail($sformatf("read of %03h got ERROR", address));
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)",
                     address, data, expected, mask));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address,
                                  input logic [2:0] size, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    ahb_transfer(write, address, size, data, rdata, error, waits);
    if (!error)
      fail($sformatf("%s at %03h size %0d got OKAY, expected ERROR",
                     write ? "write" : "read", address, size));
  endtask

  // Poll STATUS until the given busy bits clear
  task automatic wait_not_busy(input logic [31:0] bits, input bit first_busy);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      ahb_read(REG_STATUS, status);
      if (polls == 0 && first_busy && (status & bits) != bits)
        fail($sformatf("STATUS %08h right after CTRL %0h: busy bits not set",
                       status, bits));
      if ((status & bits & 32'h3) == 0) break;
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("STATUS busy bits %0h never clear", bits));
        finish_run("handshake hang");
      end
    end
  endtask

  // Wait until the block has taken a number of old-LLR beats, then check
  // that it takes no more for a while, as it must with three waiting
  task automatic wait_harq(input int count, input int settle);
    int start;
    int guard;
    start = harq_taken_total;
    guard = 0;
    while (harq_taken_total - start < count) begin
      @(engine_edge);
      guard++;
      if (guard > WAIT_CYCLES) begin
        fail($sformatf("only %0d of %0d old-LLR beats taken", harq_taken_total - start, count));
        finish_run("old-LLR hang");
      end
    end
    repeat (settle) @(engine_edge);
    $display("%s %0d old-LLR beats taken", now(), harq_taken_total - start);
    if (harq_taken_total - start != count)
      fail($sformatf("%0d old-LLR beats taken, expected %0d, so s_harq_tready did not stay low with three waiting",
                     harq_taken_total - start, count));
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(engine_edge);
  endtask

  task automatic wait_core_run();
    int guard;
    guard = 0;
    while (core_state != CORE_RUN) begin
      @(engine_edge);
      guard++;
      if (guard > 20 * CLEAR_MAX) finish_run("core never ready");
    end
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int guard;
    wait_core_run();
    guard = 0;
    forever begin
      ahb_read(REG_STATUS, status);
      if (status === 32'h4) break;
      guard++;
      if (guard > POLL_LIMIT) begin
        fail($sformatf("STATUS stays %08h after the core is ready", status));
        finish_run("STATUS hang");
      end
    end
  endtask

  function automatic bit llr_caught_up(input int stop);
    int link;
    if (llr_next >= llr_count) return 1'b1;
    link = llr_link(llr_next);
    if (llr_peak && expected_group(llr_next) != NO_GROUP)
      link = group_first(expected_group(llr_next));
    return link >= stop;
  endfunction

  task automatic wait_stop(input int stop);
    int guard;
    guard = 0;
    forever begin
      @(engine_edge);
      if (stop >= iq_count) begin
        if (iq_taken >= iq_count && llr_caught_up(stop)) break;
      end else if (iq_stopped && iq_next == stop && llr_caught_up(stop)) begin
        break;
      end
      guard++;
      if (guard > WAIT_CYCLES) begin
        fail($sformatf("IQ source never reached its stop at %0d (at %0d)",
                       stop, iq_next));
        finish_run("stop hang");
      end
    end
  endtask

  task automatic drain();
    int guard;
    bit masks_done;
    guard = 0;
    forever begin
      @(engine_edge);
      masks_done = mask_next >= mask_count || mask_last_re(mask_next) >= iq_taken;
      if (!masks_done && mask_drops_allowed && cycle - mask_quiet_cycle > 200
          && cycle - iq_last_cycle > 200) begin
        while (mask_next < mask_count && mask_last_re(mask_next) < iq_taken) begin
          mask_drop_count++;
          mask_drops_in_phase++;
          mask_next++;
        end
        masks_done = 1'b1;
      end
      if (!iq_offering && (iq_stopped || iq_next >= iq_count)
          && llr_caught_up(iq_next) && expected_queue.size() == 0
          && masks_done && cycle - iq_last_cycle >= 64)
        break;
      guard++;
      if (guard > DRAIN_CYCLES) begin
        if (expected_queue.size() > 0)
          fail($sformatf("%0d results missing, the first of LLR beat %0d tag %03h",
                         expected_queue.size(), expected_queue[0],
                         llr_tag(expected_queue[0])));
        if (!masks_done)
          fail($sformatf("mask %0d (carrier %0d symbol %0d) missing", mask_next,
                         mask_mem[mask_next + 1][65:64],
                         mask_mem[mask_next + 1][69:66]));
        if (!llr_caught_up(iq_next))
          fail($sformatf("LLR beat %0d never taken", llr_next));
        finish_run("drain hang");
      end
    end
  endtask

  // Snapshot and check the counters
  task automatic snapshot(input int index);
    logic [95:0] word;
    logic [31:0] groups_word;
    logic [31:0] framing_word;
    logic [31:0] drops_word;
    logic [31:0] discards_word;
    int weight_drops;
    ahb_write(REG_CTRL, 32'h2);
    wait_not_busy(32'h2, 1'b1);
    ahb_read(REG_COUNT_GROUPS, groups_word);
    ahb_read(REG_COUNT_FRAMING, framing_word);
    ahb_read(REG_COUNT_DROPS, drops_word);
    ahb_read(REG_COUNT_DISCARDS, discards_word);
    if (index >= check_count) begin
      fail($sformatf("snapshot %0d has no expected counters", index));
      return;
    end
    word = count_mem[index + 1];
    snapshots_checked++;
    $display("%s snapshot %0d: groups %0d flagged %0d framing %0d late %0d mask drops %0d",
             now(), index, groups_word[15:0], groups_word[31:16],
             framing_word[15:0], framing_word[31:16], drops_word[15:0]);
    $display("    weight drops %0d LLR discards %0d HARQ discards %0d",
             drops_word[31:16], discards_word[15:0], discards_word[31:16]);
    if (groups_word[15:0] !== word[15:0])
      fail($sformatf("COUNT_GROUPS groups %0d, expected %0d", groups_word[15:0], word[15:0]));
    if (groups_word[31:16] !== word[31:16])
      fail($sformatf("COUNT_GROUPS flagged %0d, expected %0d", groups_word[31:16], word[31:16]));
    if (framing_word[15:0] !== word[47:32])
      fail($sformatf("COUNT_FRAMING %0d, expected %0d", framing_word[15:0], word[47:32]));
    if (framing_word[31:16] !== 16'(late_count))
      fail($sformatf("COUNT_LATE %0d, expected %0d", framing_word[31:16], late_count));
    if (drops_word[15:0] !== 16'(mask_drop_count))
      fail($sformatf("COUNT_MASK_DROP %0d, expected %0d", drops_word[15:0], mask_drop_count));
    weight_drops = int'(drops_word[31:16]);
    if (word[64]) begin
      if ($isunknown(drops_word[31:16]) || weight_drops < late_groups
          || weight_drops > int'(word[15:0]))
        fail($sformatf("COUNT_WEIGHT_DROP %0d, expected %0d to %0d", weight_drops,
                       late_groups, word[15:0]));
    end else if (drops_word[31:16] !== word[63:48]) begin
      fail($sformatf("COUNT_WEIGHT_DROP %0d, expected %0d", drops_word[31:16], word[63:48]));
    end
    if (discards_word[15:0] !== 16'(llr_discard_count))
      fail($sformatf("COUNT_LLR_DISCARD %0d, expected %0d", discards_word[15:0],
                     llr_discard_count));
    if (discards_word[31:16] !== 16'(harq_discard_count))
      fail($sformatf("COUNT_HARQ_DISCARD %0d, expected %0d", discards_word[31:16],
                     harq_discard_count));
  endtask

  // Apply the resets
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Assert rst_n so that the beat held back at one port is taken at the
  // edge at which the reset takes effect. That is the second clk edge after
  // the fall, while the registered ready is still high.
  task automatic reset_at_take(input int cycles, input bit harq_port);
    string port;
    int beat;
    longint effect_cycle;
    longint taken_cycle;
    port = harq_port ? "s_harq" : "s_llr";

    // Check that the block holds nothing else and the beat is due
    if (expected_queue.size() > 0 || harq_accepted.size() > 0)
      fail($sformatf("%0d LLR and %0d old-LLR beats held before the reset, expected none",
                     expected_queue.size(), harq_accepted.size()));
    if (harq_port ? !(harq_held && !harq_offering && harq_queue.size() > 0)
                  : !(llr_held && !llr_offering && llr_due())) begin
      fail($sformatf("no beat held back at %s for the reset", port));
      llr_held = 1'b0;
      harq_held = 1'b0;
      core_reset(cycles);
      return;
    end
    beat = harq_port ? harq_queue[0] : llr_next;

    // Release the beat for the edge after the first reset edge
    @(negedge clk);
    rst_n = 1'b0;
    effect_cycle = cycle + 2;
    if (harq_port) harq_held = 1'b0;
    else llr_held = 1'b0;
    $display("%s rst_n low for %0d cycles, %s beat %0d offered at the edge at which it takes effect",
             now(), cycles, port, beat);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;

    // Check the handshake at that edge
    if (harq_port) taken_cycle = harq_taken_last == beat ? harq_taken_cycle : -1;
    else taken_cycle = llr_cycle_of[beat];
    if (taken_cycle < 0)
      fail($sformatf("%s beat %0d still not taken when rst_n rose, expected at cycle %0d, the edge at which the reset takes effect",
                     port, beat, effect_cycle));
    else if (taken_cycle != effect_cycle)
      fail($sformatf("%s beat %0d taken at cycle %0d, expected at cycle %0d, the edge at which the reset takes effect",
                     port, beat, taken_cycle, effect_cycle));
    else
      $display("%s %s beat %0d taken at the edge at which the reset takes effect", now(),
               port, beat);
  endtask

  // Let the stopped IQ source go so that its next RE-vector is taken in the
  // given cycle after the memory clear, counting the cycle in which the
  // readies rise as 1, and check that cycle. With check_beat, that LLR beat
  // must be taken in the same cycle.
  task automatic go_at_ready(input int ready_edge, input int beat, input bit check_beat);
    int index;
    int guard;
    longint expected_cycle;
    if (ready_edge < 3) fail($sformatf("resume at ready cycle %0d, before the third", ready_edge));
    if (core_state == CORE_RUN) fail("resume at a ready cycle requested with the core running");
    wait_core_run();

    // Release after the edge two before, since the source offers in the
    // cycle after the release
    repeat (ready_edge - 3) @(engine_edge);
    if (!iq_stopped) fail("IQ source told to go at a ready cycle while not stopped");
    index = iq_next;
    iq_release = iq_next;
    expected_cycle = ready_cycle + ready_edge - 1;
    guard = 0;
    while (iq_cycle_of[index] < 0) begin
      @(engine_edge);
      guard++;
      if (guard > WAIT_CYCLES) finish_run("IQ never resumed");
    end
    if (iq_cycle_of[index] != expected_cycle)
      fail($sformatf("RE-vector %0d taken in ready cycle %0d, expected %0d", index,
                     iq_cycle_of[index] - ready_cycle + 1, ready_edge));
    else if (check_beat && llr_cycle_of[beat] != expected_cycle)
      fail($sformatf("LLR beat %0d taken in ready cycle %0d, expected %0d with RE-vector %0d",
                     beat, llr_cycle_of[beat] < 0 ? -1 : llr_cycle_of[beat] - ready_cycle + 1,
                     ready_edge, index));
    else
      $display("%s RE-vector %0d taken in ready cycle %0d%s", now(), index, ready_edge,
               check_beat ? $sformatf(" with LLR beat %0d", beat) : "");
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Write and read right after hresetn
  task automatic write_read_after_reset(input logic [31:0] value);
    logic [31:0] data;
    int waits;
    ahb_hsel = 1'b1;
    ahb_haddr = REG_DIST_THRESHOLD;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1) fail("hreadyout low in the first cycle after hresetn");
    @(negedge hclk);
    ahb_hwdata = value;
    ahb_hwrite = 1'b0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      waits++;
      if (waits > AHB_WAIT_LIMIT) finish_run("AHB hang after hresetn");
    end
    if (ahb_hresp !== 1'b0) fail("write in the first cycle after hresetn got ERROR");
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) break;
    end
    data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) fail("read after hresetn got ERROR");
    if (data !== value)
      fail($sformatf("DIST_THRESHOLD written after hresetn reads %08h, expected %08h",
                     data, value));
    $display("%s write in the first cycle after hresetn served after %0d wait states",
             now(), waits);
  endtask

  // Cross a handshake with a reset
  task automatic cross_handshake(input int kind, input int offset);
    ahb_write(REG_CTRL, kind < 2 ? 32'h1 : 32'h2);
    if (kind == 0 || kind == 2) begin
      repeat (offset) @(posedge hclk);
      fabric_reset(2);
    end else begin
      repeat (offset) @(posedge clk);
      core_reset(8);
    end
  endtask

  // Write CTRL.COMMIT and assert hresetn at the given hclk cycle, counted
  // from the negedge that drives the write's address phase. The write starts
  // at an hclk edge that follows a clk edge by the given share of a clk
  // period, in steps of 1/PHASE_STEPS.
  realtime clk_rise_ns = 0;

  always @(posedge clk) clk_rise_ns = $realtime;

  task automatic commit_with_reset(input int offset, input int cycles, input int phase);
    int guard;
    guard = 0;
    forever begin
      @(posedge hclk);
      if (int'($floor(($realtime - clk_rise_ns) * PHASE_STEPS / clk_period_ns)) == phase) break;
      guard++;
      if (guard > 1000) begin
        fail($sformatf("hclk never reached clk phase %0d of %0d", phase, PHASE_STEPS));
        break;
      end
    end
    $display("%s CTRL.COMMIT with hresetn low for %0d cycles from hclk cycle %0d, clk phase %0d of %0d",
             now(), cycles, offset, phase, PHASE_STEPS);
    fork
      ahb_write(REG_CTRL, 32'h1);
      begin
        repeat (offset) @(negedge hclk);
        fabric_reset(cycles);
      end
    join
  endtask

  task automatic idle_check(input int cycles);
    realtime begin_ns;
    begin_ns = $realtime;
    repeat (cycles) begin
      @(engine_edge);
      if (m_harq_tvalid !== 1'b0 || m_mask_valid !== 1'b0)
        fail("an output valid rose in the idle run");
      if (s_iq_tready !== 1'b1 || s_llr_tready !== 1'b1)
        fail("an input ready fell in the idle run");
    end
    $display("FIGURE idle_cycles %0d", cycles);
    $display("FIGURE idle_begin_ns %0d", longint'(begin_ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  task automatic idle_transfer(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("IDLE transfer not answered with a zero-wait OKAY");
  endtask

  task automatic set_mode(input int selector, input logic [31:0] value);
    case (selector)
      MODE_HARQ_READY: begin
        harq_ready_kind = int'(value[31:24]);
        harq_ready_param = int'(value[23:0]);
        if (harq_ready_kind == READY_TRAIN) begin
          train_count = int'(value[23:16]);
          train_low = int'(value[15:8]);
          train_high = int'(value[7:0]);
          train_armed = 1'b1;
          train_running = 1'b0;
        end
        stall_armed = harq_ready_kind == READY_STALL_AFTER;
        stalled = 1'b0;
      end
      MODE_MASK_READY: begin
        mask_ready_kind = int'(value[31:24]);
        mask_ready_param = int'(value[23:0]);
      end
      MODE_HARQ_SOURCE: begin
        harq_kind = int'(value[31:24]);
        harq_param = int'(value[23:0]);
      end
      MODE_LLR_PACING: llr_peak = value[0];
      MODE_SCOREBOARD: either_mode = value[0];
      MODE_LLR_NEVER_FALLS: llr_never_falls = value[0];
      MODE_MASK_DROPS: mask_drops_allowed = value[0];
      MODE_PHASE_STATS: begin
        llr_fell_in_phase = 1'b0;
        late_in_phase = 0;
        mask_drops_in_phase = 0;
        llr_discards_in_phase = 0;
        harq_discards_in_phase = 0;
      end
      MODE_LATENCY: measure_latency = value[0];
      MODE_IDLE_NOISE: idle_noise = value[0];
      MODE_HARQ_EARLY: begin
        for (int index = llr_next; index < llr_next + int'(value) && index < llr_count; index++)
          harq_queue.push_back(index);
        harq_early_end = llr_next + int'(value);
      end

      // Drop the old LLRs not yet taken, with the one on the bus
      MODE_HARQ_RESTART: begin
        harq_queue.delete();
        harq_offering = 1'b0;
        harq_early_end = llr_next;
      end
      MODE_NOTES_FROM_PORTS: notes_from_ports = value[0];
      MODE_SOURCE_HOLD: begin
        llr_held = value[0];
        harq_held = value[1];
      end
      default: fail($sformatf("unknown mode %0d", selector));
    endcase
  endtask

  task automatic report_figures();
    longint busy;
    real rate;
    if (measured_count == 0) begin
      fail("no RE-vectors measured for the sustained rate");
      return;
    end
    busy = measured_last - measured_first + pace;
    rate = real'(measured_count) * 1000.0 / (real'(busy) * clk_period_ns);
    $display("%s %0d RE-vectors in %0d cycles, latency from %0d results and %0d masks",
             now(), measured_count, busy, latency_result_samples, latency_mask_samples);
    $display("FIGURE sustained_mrev_s %0d", longint'($floor(rate)));
    $display("FIGURE weight_latency_cycles %0d", latency_max);
    $display("FIGURE sustained_begin_ns %0d", longint'(measured_begin_ns));
    $display("FIGURE sustained_end_ns %0d", longint'(measured_end_ns));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("weight latency %0d cycles at group %0d, above %0d", latency_max,
                     latency_group, LATENCY_LIMIT));
    if (masks_while_measuring == 0 || latency_mask_samples != masks_while_measuring)
      fail($sformatf("latency taken on %0d of %0d burst ends", latency_mask_samples,
                     masks_while_measuring));
    if (latency_result_samples == 0) fail("no latency taken from the results");
  endtask

  task automatic run_check(input int identifier, input logic [31:0] value);
    case (identifier)
      CHECK_LLR_FELL:
        if (llr_fell_in_phase != value[0])
          fail($sformatf("s_llr_tready %s in this phase", llr_fell_in_phase ? "fell" : "never fell"));
      CHECK_LATE:
        if (value == 32'hFFFFFFFF ? late_in_phase == 0 : late_in_phase != int'(value))
          fail($sformatf("%0d results with weight 0 from removal in this phase, expected %s",
                         late_in_phase, value == 32'hFFFFFFFF ? "some" : $sformatf("%0d", value)));
      CHECK_MASK_DROPS:
        if (mask_drops_in_phase != int'(value))
          fail($sformatf("%0d masks dropped in this phase, expected %0d",
                         mask_drops_in_phase, value));
      CHECK_LLR_DISCARDS:
        if (llr_discards_in_phase < int'(value))
          fail($sformatf("%0d LLR beats discarded in this phase, expected at least %0d",
                         llr_discards_in_phase, value));
      CHECK_HARQ_DISCARDS:
        if (harq_discards_in_phase < int'(value))
          fail($sformatf("%0d old LLRs discarded in this phase, expected at least %0d",
                         harq_discards_in_phase, value));
      CHECK_FIGURES: report_figures();
      CHECK_HELD: begin
        $display("%s %0d LLR beats held", now(), expected_queue.size());
        if (expected_queue.size() < int'(value))
          fail($sformatf("only %0d LLR beats held, expected %0d",
                         expected_queue.size(), value));
      end
      default: fail($sformatf("unknown check %0d", identifier));
    endcase
  endtask

  // Run the operations
  task automatic run_operations();
    logic [95:0] op;
    int code;
    int a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    bit error;
    int waits;
    for (int index = 0; index < op_count; index++) begin
      op = op_mem[index + 1];
      code = int'(op[95:88]);
      a = int'(op[87:64]);
      b = op[63:32];
      c = op[31:0];
      case (code)
        OP_END: return;
        OP_WRITE: ahb_write(a[11:0], b);
        OP_READ: ahb_check(a[11:0], b, c);
        OP_WRITE_ERROR: ahb_expect_error(1'b1, a[11:0], a[14:12], b);
        OP_READ_ERROR: ahb_expect_error(1'b0, a[11:0], a[14:12], 32'h0);
        OP_CONTROL: begin
          ahb_write(REG_CTRL, b);
          if (!a[0]) wait_not_busy(b, 1'b1);
        end
        OP_WAIT_IQ: begin
          int guard;
          guard = 0;
          while (iq_taken <= a) begin
            @(engine_edge);
            guard++;
            if (guard > WAIT_CYCLES) finish_run("IQ never reached its mark");
          end
        end
        OP_WAIT_STOP: wait_stop(a);
        OP_GO: begin
          if (!iq_stopped) fail("IQ source told to go while not stopped");
          iq_release = iq_next;
        end
        OP_GO_AT_READY: go_at_ready(a, int'(b), c[0]);
        OP_DRAIN: drain();
        OP_SNAPSHOT: snapshot(a);
        OP_CORE_RESET: begin
          give_notes(b, c);
          $display("%s rst_n low for %0d cycles", now(), a);
          core_reset(a);
        end
        OP_RESET_AT_TAKE: begin
          give_notes(b, c);
          reset_at_take(a[15:0], a[16]);
        end
        OP_FABRIC_RESET: begin
          $display("%s hresetn low for %0d cycles", now(), a);
          fabric_reset(a);
          if (b[0]) write_read_after_reset(c);
        end
        OP_BOTH_RESET: begin
          $display("%s rst_n and hresetn low together", now());
          @(negedge hclk);
          rst_n = 1'b0;
          hresetn = 1'b0;
          fork
            begin
              repeat (a) @(posedge clk);
              @(negedge clk);
              rst_n = 1'b1;
            end
            begin
              repeat (int'(b)) @(negedge hclk);
              hresetn = 1'b1;
            end
          join
        end
        OP_MODE: set_mode(a, b);
        OP_DELAY: wait_edges(a);
        OP_CROSS: cross_handshake(a, int'(b));
        OP_COMMIT_RESET: commit_with_reset(a, int'(b), int'(c));
        OP_CHECK: run_check(a, b);
        OP_IDLE: idle_check(a);
        OP_WAIT_READY: wait_ready();
        OP_WRITE_WAIT: begin
          ahb_transfer(1'b1, a[11:0], 3'd2, b, data, error, waits);
          if (error) fail($sformatf("write to %03h got ERROR", a[11:0]));
          if (waits == 0)
            fail($sformatf("write to %03h during a commit got no wait state", a[11:0]));
        end
        OP_IDLE_TRANSFER: idle_transfer(a[11:0], b);
        OP_PHASE: begin
          phase_now = phase_title.exists(a) ? $sformatf("phase %0d (%s)", a, phase_title[a])
                                            : $sformatf("phase %0d", a);
          $display("%s %s", now(), phase_now);
        end
        OP_WAIT_IDLE: wait_not_busy(32'h3, 1'b0);
        OP_WAIT_HARQ: wait_harq(a, int'(b));
        default: fail($sformatf("unknown operation %02h at %0d", code, index));
      endcase
    end
    fail("operations end without OP_END");
  endtask

  // Report what the checkers inside the design found
  always @(posedge clk)
    while (clid_tb_report::errors.size() > 0) fail(clid_tb_report::errors.pop_front());

  // Bring up, run and check
  initial begin : control
    logic [31:0] data;
    load_vectors();

    // Reset both domains with both clocks running
    repeat (16) @(posedge clk);
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Read the identity and pace
    ahb_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h", data));
    ahb_read(REG_VERSION, data);
    num_cmul = int'(data[15:8]);
    if (data[7:0] !== 8'd1 || data[31:16] !== 16'h0)
      fail($sformatf("VERSION reads %08h", data));
    if (num_cmul < 5 || num_cmul > 10) begin
      fail($sformatf("NUM_CMUL %0d outside 5 to 10", num_cmul));
      num_cmul = 10;
    end
    pace = (10 + num_cmul - 1) / num_cmul;
    $display("%s NUM_CMUL %0d, one RE-vector every %0d cycles", now(), num_cmul, pace);

    run_operations();

    // Check that everything was sent
    if (iq_taken != iq_count)
      fail($sformatf("%0d of %0d RE-vectors taken", iq_taken, iq_count));
    if (llr_next != llr_count)
      fail($sformatf("%0d of %0d LLR beats taken", llr_next, llr_count));
    if (expected_queue.size() != 0)
      fail($sformatf("%0d results missing at the end", expected_queue.size()));
    if (mask_next != mask_count)
      fail($sformatf("%0d of %0d masks seen at the end", mask_next, mask_count));
    if (snapshots_checked != check_count)
      fail($sformatf("%0d of %0d snapshots checked", snapshots_checked, check_count));
    finish_run("operations done");
  end

endmodule

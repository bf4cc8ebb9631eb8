// Fabric register file with the commit copy in the fabric reset

module clid_regs #(
  parameter int NUM_CMUL = 10
) (
  input  logic         hclk,
  input  logic         gclk,
  input  logic         hrst,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic         commit_request,
  output logic [15:0]  commit_shift,
  output logic [31:0]  commit_dist_threshold,
  output logic [31:0]  commit_energy_threshold,
  output logic [2:0]   commit_learn_shift,
  output logic [31:0]  commit_weights,
  output logic [3:0]   commit_relearn,
  input  logic         commit_acknowledge,

  output logic         snapshot_request,
  input  logic         snapshot_acknowledge,
  input  logic [127:0] snapshot_counts,

  input  logic         fabric_core_active,
  input  logic         fabric_core_ready,

  output logic         wake
);

  localparam logic [4:0] WORD_ID = 5'h00;
  localparam logic [4:0] WORD_VERSION = 5'h01;
  localparam logic [4:0] WORD_CTRL = 5'h02;
  localparam logic [4:0] WORD_STATUS = 5'h03;
  localparam logic [4:0] WORD_SHIFT = 5'h04;
  localparam logic [4:0] WORD_DIST_THRESHOLD = 5'h05;
  localparam logic [4:0] WORD_ENERGY_THRESHOLD = 5'h06;
  localparam logic [4:0] WORD_WEIGHT_TABLE = 5'h07;
  localparam logic [4:0] WORD_LEARN = 5'h08;
  localparam logic [4:0] WORD_COUNT_GROUPS = 5'h10;
  localparam logic [4:0] WORD_COUNT_FRAMING = 5'h11;
  localparam logic [4:0] WORD_COUNT_DROPS = 5'h12;
  localparam logic [4:0] WORD_COUNT_DISCARDS = 5'h13;

  localparam logic [7:0] REVISION = 8'd1;
  localparam logic [7:0] CMUL_COUNT = 8'(NUM_CMUL);

  logic         address_enable;
  logic [15:0]  reg_shift;
  logic [31:0]  reg_dist_threshold;
  logic [31:0]  reg_energy_threshold;
  logic [2:0]   reg_learn_shift;
  logic [31:0]  reg_weights;
  logic         address_clk;
  logic         address_listed;
  logic         access_valid;
  logic         access_write;
  logic         access_error;
  logic [4:0]   access_word;

  logic         error_second;
  logic         error_first;
  logic         config_write;
  logic         config_wait;
  logic         write_enable;
  logic         commit_hold;
  logic         commit_busy;
  logic         snapshot_busy;

  logic         commit_write;
  logic         commit_pending;
  logic         commit_start;
  logic         core_active_previous;
  logic         core_active_rise;
  logic [3:0]   learn_relearn;
  logic         snapshot_write;
  logic         snapshot_pending;
  logic         snapshot_start;
  logic [127:0] counts;

  // Gate the address phase off the trunk
  assign address_enable = (ahb_hsel & ahb_htrans[1] & ahb_hready) | access_valid | hrst;

  clid_icg address_gate (
    .clk         (hclk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // Decode the address
  always_comb begin
    address_listed = ahb_haddr[11:7] == 5'd0 && ahb_haddr[1:0] == 2'd0;
    if (ahb_haddr[6:2] > WORD_LEARN && ahb_haddr[6:2] < WORD_COUNT_GROUPS) begin
      address_listed = 1'b0;
    end
    if (ahb_haddr[6:2] > WORD_COUNT_DISCARDS) begin
      address_listed = 1'b0;
    end
  end

  // Register the address phase
  always_ff @(posedge address_clk) begin
    if (hrst) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_error <= 1'b0;
      access_word <= 5'd0;
    end else if (ahb_hready) begin
      access_valid <= ahb_hsel & ahb_htrans[1];
      access_write <= ahb_hwrite;
      access_error <= ~address_listed | ahb_hsize != 3'd2;
      access_word <= ahb_haddr[6:2];
    end
  end

  // Let configuration writes through while the core is seen in reset, so that the bus
  // never stalls on a core reset. The core leaving reset is committed again anyway.
  assign commit_hold = fabric_core_active & (commit_pending | commit_request | commit_acknowledge);

  assign config_write = access_valid & access_write & ~access_error
                      & access_word >= WORD_SHIFT & access_word <= WORD_LEARN;

  assign config_wait = config_write & commit_hold;

  // Answer errors in two cycles
  assign error_first = access_valid & access_error & ~error_second;

  always_ff @(posedge gclk) begin
    if (hrst) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = ~(config_wait | error_first);
  assign ahb_hresp = access_valid & access_error;

  assign write_enable = access_valid & access_write & ~access_error & ~config_wait;

  // Write configuration
  always_ff @(posedge gclk) begin
    if (hrst) begin
      reg_shift <= 16'h8888;
      reg_dist_threshold <= 32'h40404040;
      reg_energy_threshold <= 32'h30303030;
      reg_weights <= 32'h01234688;
      reg_learn_shift <= 3'd3;
    end else if (write_enable) begin
      case (access_word)
        WORD_SHIFT: reg_shift <= ahb_hwdata[15:0];
        WORD_DIST_THRESHOLD: reg_dist_threshold <= ahb_hwdata;
        WORD_ENERGY_THRESHOLD: reg_energy_threshold <= ahb_hwdata;
        WORD_WEIGHT_TABLE: reg_weights <= limit_weights(ahb_hwdata);
        WORD_LEARN: reg_learn_shift <= ahb_hwdata[2:0];
        default: ;
      endcase
    end
  end

  // Limit weights to 8
  function automatic logic [31:0] limit_weights(input logic [31:0] table_value);
    logic [31:0] limited;
    for (int entry = 0; entry < 8; entry++) begin
      if (table_value[4*entry +: 4] > 4'd8) begin
        limited[4*entry +: 4] = 4'd8;
      end else begin
        limited[4*entry +: 4] = table_value[4*entry +: 4];
      end
    end
    return limited;
  endfunction

  // Decode control writes
  assign commit_write = write_enable & access_word == WORD_CTRL & ahb_hwdata[0];
  assign snapshot_write = write_enable & access_word == WORD_CTRL & ahb_hwdata[1];

  // Detect the core leaving reset
  assign core_active_rise = fabric_core_active & ~core_active_previous;

  always_ff @(posedge gclk) begin
    if (hrst) begin
      core_active_previous <= 1'b0;
    end else begin
      core_active_previous <= fabric_core_active;
    end
  end

  // Start a request only after the previous acknowledge has fallen and the core is out of reset
  assign commit_start = (commit_pending | commit_write) & ~commit_request & ~commit_acknowledge
                      & fabric_core_active;

  always_ff @(posedge gclk) begin
    if (hrst) begin
      commit_request <= 1'b0;
    end else if (commit_start) begin
      commit_request <= 1'b1;
    end else if (commit_acknowledge) begin
      commit_request <= 1'b0;
    end
  end

  // Queue commits, one after reset
  always_ff @(posedge gclk) begin
    if (hrst) begin
      commit_pending <= 1'b1;
    end else if (commit_start) begin
      commit_pending <= 1'b0;
    end else if (commit_write | core_active_rise) begin
      commit_pending <= 1'b1;
    end
  end

  // Copy the configuration into the commit
  // The copy has no reset, because hresetn can end a request that the core
  // has already seen, and the core must then take the copy whole. It changes
  // only when a request starts, which waits for the core's acknowledge of the
  // previous one to fall.
  always_ff @(posedge gclk) begin
    if (hrst) begin
      commit_shift <= 16'h8888;
      commit_dist_threshold <= 32'h40404040;
      commit_energy_threshold <= 32'h30303030;
      commit_learn_shift <= 3'd3;
      commit_weights <= 32'h01234688;
      commit_relearn <= 4'd0;
    end else if (commit_start) begin
      commit_shift <= reg_shift;
      commit_dist_threshold <= reg_dist_threshold;
      commit_energy_threshold <= reg_energy_threshold;
      commit_learn_shift <= reg_learn_shift;
      commit_weights <= reg_weights;
      commit_relearn <= learn_relearn;
    end
  end

  // Keep relearn marks until a commit starts
  always_ff @(posedge gclk) begin
    if (hrst) begin
      learn_relearn <= 4'd0;
    end else if (commit_start) begin
      learn_relearn <= 4'd0;
    end else if (write_enable && access_word == WORD_LEARN) begin
      learn_relearn <= ahb_hwdata[11:8];
    end
  end

  // Run the snapshot handshake
  assign snapshot_start = (snapshot_pending | snapshot_write) & ~snapshot_request & ~snapshot_acknowledge
                        & fabric_core_ready;

  always_ff @(posedge gclk) begin
    if (hrst) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_acknowledge) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (hrst) begin
      snapshot_pending <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_pending <= 1'b0;
    end else if (snapshot_write) begin
      snapshot_pending <= 1'b1;
    end
  end

  // Copy counters on acknowledge
  always_ff @(posedge gclk) begin
    if (hrst) begin
      counts <= 128'd0;
    end else if (snapshot_request & snapshot_acknowledge) begin
      counts <= snapshot_counts;
    end
  end

  // Report status
  assign commit_busy = commit_pending | commit_request | commit_acknowledge;
  assign snapshot_busy = snapshot_pending | snapshot_request | snapshot_acknowledge;

  // Read registers
  always_comb begin
    ahb_hrdata = 32'd0;
    if (access_valid && !access_write && !access_error) begin
      case (access_word)
        WORD_ID: ahb_hrdata = 32'h434C4944;
        WORD_VERSION: ahb_hrdata = {16'd0, CMUL_COUNT, REVISION};
        WORD_STATUS: ahb_hrdata = {29'd0, fabric_core_ready, snapshot_busy, commit_busy};
        WORD_SHIFT: ahb_hrdata = {16'd0, reg_shift};
        WORD_DIST_THRESHOLD: ahb_hrdata = reg_dist_threshold;
        WORD_ENERGY_THRESHOLD: ahb_hrdata = reg_energy_threshold;
        WORD_WEIGHT_TABLE: ahb_hrdata = reg_weights;
        WORD_LEARN: ahb_hrdata = {20'd0, learn_relearn, 5'd0, reg_learn_shift};
        WORD_COUNT_GROUPS: ahb_hrdata = counts[31:0];
        WORD_COUNT_FRAMING: ahb_hrdata = counts[63:32];
        WORD_COUNT_DROPS: ahb_hrdata = counts[95:64];
        WORD_COUNT_DISCARDS: ahb_hrdata = counts[127:96];
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

  // Count pending work only once the core can take it, so that a core held in reset
  // leaves the branch closed.
  assign wake = access_valid
              | (commit_pending & fabric_core_active) | commit_request | commit_acknowledge
              | (snapshot_pending & fabric_core_ready) | snapshot_request | snapshot_acknowledge
              | (fabric_core_active ^ core_active_previous);

endmodule

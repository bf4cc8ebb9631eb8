// Core and fabric crossing

module clid_cdc (
  input  logic         clk,
  input  logic         rst,
  input  logic         hclk,
  input  logic         hrst,

  output logic [15:0]  cfg_shift,
  output logic [31:0]  cfg_dist_threshold,
  output logic [31:0]  cfg_energy_threshold,
  output logic [2:0]   cfg_learn_shift,
  output logic [31:0]  cfg_weights,
  output logic [3:0]   cfg_relearn_set,

  input  logic         core_ready,
  input  logic         count_groups,
  input  logic         count_flagged,
  input  logic         count_framing,
  input  logic         count_late,
  input  logic         count_mask_drop,
  input  logic         count_weight_drop,
  input  logic         count_llr_discard,
  input  logic         count_harq_discard,

  input  logic         commit_request,
  input  logic [15:0]  reg_shift,
  input  logic [31:0]  reg_dist_threshold,
  input  logic [31:0]  reg_energy_threshold,
  input  logic [2:0]   reg_learn_shift,
  input  logic [31:0]  reg_weights,
  input  logic [3:0]   reg_relearn,
  output logic         commit_acknowledge,

  input  logic         snapshot_request,
  output logic         snapshot_acknowledge,
  output logic [127:0] snapshot_counts,

  output logic         fabric_core_active,
  output logic         fabric_core_ready,
  output logic         fabric_reset_core
);

  localparam int NUM_COUNTERS = 8;

  logic                    commit_request_core;
  logic                    commit_acknowledge_core;
  logic                    commit_arrival;
  logic                    snapshot_request_core;
  logic                    snapshot_acknowledge_core;
  logic                    snapshot_capture;
  logic                    core_active;
  logic                    core_ready_core;
  logic [NUM_COUNTERS-1:0] count_pulse;
  logic [15:0]             counter [NUM_COUNTERS];
  logic                    fabric_reset_flag;

  // Bring the fabric reset to clk
  always_ff @(posedge hclk) begin
    fabric_reset_flag <= hrst;
  end

  // Keep the synchronizer out of the core reset, since the core reads it while in reset.
  clid_sync fabric_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (fabric_reset_flag),
    .q   (fabric_reset_core)
  );

  // Bring requests to clk
  clid_sync commit_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (commit_request),
    .q   (commit_request_core)
  );

  clid_sync snapshot_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (snapshot_request),
    .q   (snapshot_request_core)
  );

  // Acknowledge commits
  assign commit_arrival = commit_request_core & ~commit_acknowledge_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_acknowledge_core <= 1'b0;
    end else begin
      commit_acknowledge_core <= commit_request_core;
    end
  end

  // Stage the configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_shift <= 16'h8888;
      cfg_dist_threshold <= 32'h40404040;
      cfg_energy_threshold <= 32'h30303030;
      cfg_learn_shift <= 3'd3;
      cfg_weights <= 32'h01234688;
    end else if (commit_arrival) begin
      cfg_shift <= reg_shift;
      cfg_dist_threshold <= reg_dist_threshold;
      cfg_energy_threshold <= reg_energy_threshold;
      cfg_learn_shift <= reg_learn_shift;
      cfg_weights <= reg_weights;
    end
  end

  // Pulse relearn marks
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_relearn_set <= 4'd0;
    end else if (commit_arrival) begin
      cfg_relearn_set <= reg_relearn;
    end else begin
      cfg_relearn_set <= 4'd0;
    end
  end

  // Count events
  assign count_pulse = {count_harq_discard, count_llr_discard, count_weight_drop, count_mask_drop,
                        count_late, count_framing, count_flagged, count_groups};

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : count
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[index] <= 16'd0;
      end else if (count_pulse[index] && counter[index] != 16'hffff) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // Take snapshots after the memory clear
  assign snapshot_capture = snapshot_request_core & ~snapshot_acknowledge_core & core_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_acknowledge_core <= 1'b0;
    end else begin
      snapshot_acknowledge_core <= snapshot_request_core & (snapshot_acknowledge_core | core_ready);
    end
  end

  // Leave the hold register without reset, so that a core reset cannot change a copy
  // that the fabric is still taking.
  always_ff @(posedge clk) begin
    if (snapshot_capture) begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        snapshot_counts[16*index +: 16] <= counter[index];
      end
    end
  end

  // Register core status
  always_ff @(posedge clk) begin
    if (rst) begin
      core_active <= 1'b0;
      core_ready_core <= 1'b0;
    end else begin
      core_active <= 1'b1;
      core_ready_core <= core_ready;
    end
  end

  // Keep the acknowledge synchronizers out of the fabric reset, so that a new request
  // always waits for the core's acknowledge to fall.
  clid_sync commit_acknowledge_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (commit_acknowledge_core),
    .q   (commit_acknowledge)
  );

  clid_sync snapshot_acknowledge_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (snapshot_acknowledge_core),
    .q   (snapshot_acknowledge)
  );

  // Bring core status to hclk
  clid_sync core_active_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (core_active),
    .q   (fabric_core_active)
  );

  clid_sync core_ready_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (core_ready_core),
    .q   (fabric_core_ready)
  );

endmodule

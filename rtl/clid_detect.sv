// Interference detector

module clid_detect (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         re_valid,
  input  logic [11:0]  re_tag,
  input  logic         re_first,
  input  logic [7:0]   grp_dist_threshold,
  input  logic [7:0]   grp_energy_threshold,

  input  logic         hand_valid,
  input  logic [383:0] hand_sum,
  input  logic [11:0]  hand_tag,
  input  logic         hand_wellformed,
  input  logic         hand_tlast,
  input  logic [2:0]   hand_learn_shift,
  input  logic         hand_relearn,
  input  logic [31:0]  hand_weights,

  output logic         decision_valid,
  output logic [11:0]  decision_tag,
  output logic         decision_flagged,
  output logic         decision_wellformed,
  output logic         decision_tlast,
  output logic [31:0]  decision_weights,

  output logic         clear_active,
  output logic [7:0]   clear_address,
  output logic         clear_done,
  output logic         wake
);

  localparam int ELEMENTS = 16;
  localparam int DELAY = 9;

  // Clear the memories after reset
  // The link controller clears its counter macros from this counter too,
  // so the four macros take their last zero word in the same cycle.
  always_ff @(posedge gclk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_active <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Count group starts and hand-overs
  logic [3:0] start_count;
  logic [3:0] hand_count;
  logic       start;

  assign start = re_valid & re_first;

  always_ff @(posedge gclk) begin
    if (rst) begin
      start_count <= '0;
      hand_count <= '0;
    end else begin
      if (start)
        start_count <= start_count + 4'd1;
      if (hand_valid)
        hand_count <= hand_count + 4'd1;
    end
  end

  // Request the baseline read
  logic       read_request;
  logic [7:0] read_entry;
  logic [7:0] read_dist;
  logic [7:0] read_energy;
  logic [3:0] read_sequence;

  always_ff @(posedge gclk) begin
    if (rst)
      read_request <= 1'b0;
    else if (start | read_request)
      read_request <= start;
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      read_entry <= 8'(re_tag[11:10]) * 8'd46 + 8'(re_tag[5:0]);
      read_dist <= grp_dist_threshold;
      read_energy <= grp_energy_threshold;
      read_sequence <= start_count;
    end
  end

  // Arbitrate the baseline macros
  logic         write_pending;
  logic [7:0]   write_entry;
  logic [255:0] write_data;
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [255:0] memory_write_data;
  logic [255:0] memory_read_data;

  // A read takes the port ahead of a pending write-back, which then
  // goes in the next free cycle.
  assign memory_enable = clear_active | read_request | write_pending;
  assign memory_write = clear_active | ~read_request;
  assign memory_address = clear_active ? clear_address :
                          read_request ? read_entry : write_entry;
  assign memory_write_data = clear_active ? '0 : write_data;

  clid_sram_sp #(.WIDTH(128)) u_baseline_low (
    .clk        (gclk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[127:0]),
    .read_data  (memory_read_data[127:0])
  );

  clid_sram_sp #(.WIDTH(128)) u_baseline_high (
    .clk        (gclk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[255:128]),
    .read_data  (memory_read_data[255:128])
  );

  // Track the read in flight
  logic       fetch_valid;
  logic [7:0] fetch_entry;
  logic [7:0] fetch_dist;
  logic [7:0] fetch_energy;
  logic [3:0] fetch_sequence;

  always_ff @(posedge gclk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else if (read_request | fetch_valid)
      fetch_valid <= read_request & ~clear_active;
  end

  always_ff @(posedge gclk) begin
    if (read_request) begin
      fetch_entry <= read_entry;
      fetch_dist <= read_dist;
      fetch_energy <= read_energy;
      fetch_sequence <= read_sequence;
    end
  end

  // Sum the baseline trace
  logic signed [17:0] read_trace;

  always_comb begin
    read_trace = '0;
    for (int k = 0; k < 4; k++)
      read_trace = read_trace + 18'(signed'(memory_read_data[16 * k +: 16]));
  end

  // Load the next record
  // A newer read replaces a record that is still waiting. Its group
  // started less than a hand-over delay after the group ahead closed,
  // so it is malformed and never compared.
  logic               next_valid;
  logic [3:0]         next_stage;
  logic [255:0]       next_base;
  logic [7:0]         next_entry;
  logic [3:0]         next_sequence;
  logic [7:0]         next_dist;
  logic [7:0]         next_energy;
  logic signed [17:0] next_trace;
  logic               next_trace_zero;
  logic [16:0]        next_high_square;
  logic signed [17:0] next_cross;
  logic [17:0]        next_low_square;
  logic signed [25:0] next_energy_product;
  logic [35:0]        next_trace_square;
  logic [25:0]        next_dist_low;
  logic [25:0]        next_dist_high;
  logic [43:0]        next_dist_product;
  logic               move;

  always_ff @(posedge gclk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_stage <= '0;
    end else if (fetch_valid | next_valid) begin
      if (fetch_valid) begin
        next_valid <= 1'b1;
        next_stage <= 4'b0001;
      end else begin
        next_stage <= {next_stage[2:0], 1'b0};
        if (move)
          next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fetch_valid) begin
      next_base <= memory_read_data;
      next_entry <= fetch_entry;
      next_sequence <= fetch_sequence;
      next_dist <= fetch_dist;
      next_energy <= fetch_energy;
      next_trace <= read_trace;
    end
  end

  // Square the trace, weight it by the energy threshold
  always_ff @(posedge gclk) begin
    if (next_stage[0]) begin
      next_trace_zero <= next_trace == '0;
      next_high_square <= 17'($signed(next_trace[17:9]) * $signed(next_trace[17:9]));
      next_cross <= 18'($signed(next_trace[17:9]) * $signed({1'b0, next_trace[8:0]}));
      next_low_square <= next_trace[8:0] * next_trace[8:0];
      next_energy_product <= 26'($signed({1'b0, next_energy}) * next_trace);
    end
  end

  always_ff @(posedge gclk) begin
    if (next_stage[1])
      next_trace_square <= {next_high_square, 18'd0}
                         + {{8{next_cross[17]}}, next_cross, 10'd0}
                         + 36'(next_low_square);
  end

  // Weight the square by the distance threshold
  always_ff @(posedge gclk) begin
    if (next_stage[2]) begin
      next_dist_low <= next_dist * next_trace_square[17:0];
      next_dist_high <= next_dist * next_trace_square[35:18];
    end
  end

  always_ff @(posedge gclk) begin
    if (next_stage[3])
      next_dist_product <= {next_dist_high, 18'd0} + 44'(next_dist_low);
  end

  // Keep the record of the next group to decide
  logic [255:0]       current_base;
  logic [7:0]         current_entry;
  logic [3:0]         current_sequence;
  logic               current_trace_zero;
  logic signed [25:0] current_energy_product;
  logic [43:0]        current_dist_product;
  logic               current_needed;
  logic [3:0]         next_ahead;
  logic [7:0]         phase;
  logic               busy;

  assign next_ahead = next_sequence - hand_count;
  assign busy = hand_valid | (|phase);
  assign move = next_valid & ~(|next_stage) & ~current_needed & ~busy;

  // Hold the record until its own group is handed over
  // The record waiting to move is always of the newest read, so at most its
  // own hand-over can have passed it, and the difference cannot wrap.
  always_ff @(posedge gclk) begin
    if (rst)
      current_needed <= 1'b0;
    else if (move)
      current_needed <= ~next_ahead[3];
    else if (hand_valid & current_sequence == hand_count)
      current_needed <= 1'b0;
  end

  always_ff @(posedge gclk) begin
    if (move) begin
      current_base <= next_base;
      current_entry <= next_entry;
      current_sequence <= next_sequence;
      current_trace_zero <= next_trace_zero;
      current_energy_product <= next_energy_product;
      current_dist_product <= next_dist_product;
    end
  end

  // Pass every hand-over down the control pipeline
  logic [DELAY-1:0] stage_valid;
  logic [11:0]      stage_tag [DELAY];
  logic [DELAY-1:0] stage_wellformed;
  logic [DELAY-1:0] stage_tlast;

  always_ff @(posedge gclk) begin
    if (rst)
      stage_valid <= '0;
    else if (hand_valid | (|stage_valid))
      stage_valid <= {stage_valid[DELAY-2:0], hand_valid};
  end

  always_ff @(posedge gclk) begin
    if (hand_valid) begin
      stage_tag[0] <= hand_tag;
      stage_wellformed[0] <= hand_wellformed;
      stage_tlast[0] <= hand_tlast;
    end
    for (int index = 1; index < DELAY; index++) begin
      if (stage_valid[index - 1]) begin
        stage_tag[index] <= stage_tag[index - 1];
        stage_wellformed[index] <= stage_wellformed[index - 1];
        stage_tlast[index] <= stage_tlast[index - 1];
      end
    end
  end

  // Take the scaled sums of a well-formed group
  logic                      evaluate;
  logic signed [15:0]        scaled [ELEMENTS];
  logic [2:0]                learn_shift;
  logic                      relearn;
  logic [31:0]               weights;

  assign evaluate = hand_valid & hand_wellformed;

  always_ff @(posedge gclk) begin
    if (evaluate) begin
      for (int k = 0; k < ELEMENTS; k++)
        scaled[k] <= hand_sum[24 * k + 7 +: 16];
      learn_shift <= hand_learn_shift;
      relearn <= hand_relearn;
      weights <= hand_weights;
    end
  end

  // Step through the evaluation phases
  always_ff @(posedge gclk) begin
    if (rst)
      phase <= '0;
    else if (evaluate | (|phase))
      phase <= {phase[6:0], evaluate};
  end

  // Sum the trace, prepare the write-back
  logic signed [16:0] difference [ELEMENTS];
  logic signed [17:0] trace;
  logic               learning;

  always_comb begin
    for (int k = 0; k < ELEMENTS; k++)
      difference[k] = 17'(scaled[k]) - 17'(signed'(current_base[16 * k +: 16]));
  end

  always_ff @(posedge gclk) begin
    if (phase[0]) begin
      trace <= 18'(scaled[0]) + 18'(scaled[1]) + 18'(scaled[2]) + 18'(scaled[3]);
      learning <= current_trace_zero | relearn;
      write_entry <= current_entry;
      for (int k = 0; k < ELEMENTS; k++) begin
        if (current_trace_zero | relearn)
          write_data[16 * k +: 16] <= scaled[k];
        else
          write_data[16 * k +: 16] <= current_base[16 * k +: 16]
                                      + 16'(difference[k] >>> learn_shift);
      end
    end
  end

  // Select four differences per beat
  logic [1:0]         beat_index;
  logic signed [16:0] lane_difference [4];

  always_comb begin
    beat_index = 2'd0;
    for (int index = 1; index < 4; index++)
      if (phase[index])
        beat_index = 2'(index);
  end

  always_ff @(posedge gclk) begin
    if (|phase[3:0])
      for (int lane = 0; lane < 4; lane++)
        lane_difference[lane] <= difference[4 * beat_index + lane];
  end

  // Square in two steps
  // Each difference splits into a signed high byte and an unsigned low
  // nine bits, which keeps every partial product near 9 by 9 bits.
  logic [15:0]        high_square [4];
  logic signed [16:0] cross_term [4];
  logic [17:0]        low_square [4];
  logic [32:0]        square [4];

  always_ff @(posedge gclk) begin
    if (|phase[4:1]) begin
      for (int lane = 0; lane < 4; lane++) begin
        high_square[lane] <= 16'($signed(lane_difference[lane][16:9])
                                 * $signed(lane_difference[lane][16:9]));
        cross_term[lane] <= 17'($signed(lane_difference[lane][16:9])
                           * $signed({1'b0, lane_difference[lane][8:0]}));
        low_square[lane] <= lane_difference[lane][8:0] * lane_difference[lane][8:0];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (|phase[5:2])
      for (int lane = 0; lane < 4; lane++)
        square[lane] <= {high_square[lane][14:0], 18'd0}
                        + {{6{cross_term[lane][16]}}, cross_term[lane], 10'd0}
                        + 33'(low_square[lane]);
  end

  // Accumulate the distance
  // The first beat holds the diagonal terms, the later beats count twice.
  logic [35:0] beat_sum;
  logic [36:0] distance;

  assign beat_sum = 36'(square[0]) + 36'(square[1]) + 36'(square[2]) + 36'(square[3]);

  always_ff @(posedge gclk) begin
    if (phase[3])
      distance <= 37'(beat_sum);
    else if (|phase[6:4])
      distance <= distance + {beat_sum, 1'b0};
  end

  // Compare with the threshold products
  logic signed [25:0] energy_left;
  logic               dist_test;
  logic               energy_test;
  logic               write_enable;

  assign energy_left = {{4{trace[17]}}, trace, 4'd0};

  assign dist_test = {distance, 8'd0} >= 45'(current_dist_product);
  assign energy_test = energy_left >= current_energy_product;

  always_ff @(posedge gclk) begin
    if (rst)
      decision_flagged <= 1'b0;
    else if (stage_valid[DELAY - 2])
      decision_flagged <= stage_wellformed[DELAY - 2] & phase[7] & ~learning
                          & (dist_test | energy_test);
  end

  // Queue the write-back of a clean group
  assign write_enable = phase[7] & (learning | ~(dist_test | energy_test));

  always_ff @(posedge gclk) begin
    if (rst)
      write_pending <= 1'b0;
    else if (write_enable)
      write_pending <= 1'b1;
    else if (write_pending & ~clear_active & ~read_request)
      write_pending <= 1'b0;
  end

  // Drive the decision
  assign decision_valid = stage_valid[DELAY - 1];
  assign decision_tag = stage_tag[DELAY - 1];
  assign decision_wellformed = stage_wellformed[DELAY - 1];
  assign decision_tlast = stage_tlast[DELAY - 1];
  assign decision_weights = weights;

  // Wake on any work in flight
  assign wake = clear_active | start | read_request | fetch_valid | next_valid
              | hand_valid | (|stage_valid) | (|phase)
              | write_pending;

endmodule

// Sample covariance accumulator

module clid_cov #(
  parameter int NUM_CMUL = 10
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         re_valid,
  input  logic [63:0]  re_data,
  input  logic [11:0]  re_tag,
  input  logic         re_first,
  input  logic         re_last,
  input  logic         re_tlast,
  input  logic         re_wellformed,
  input  logic [2:0]   grp_learn_shift,
  input  logic         grp_relearn,
  input  logic [31:0]  grp_weights,

  output logic         hand_valid,
  output logic [383:0] hand_sum,
  output logic [11:0]  hand_tag,
  output logic         hand_wellformed,
  output logic         hand_tlast,
  output logic [2:0]   hand_learn_shift,
  output logic         hand_relearn,
  output logic [31:0]  hand_weights,

  output logic         wake
);

  localparam logic HALF_RATE = (NUM_CMUL < 10);
  localparam int PAIR_UNITS = HALF_RATE ? 3 : 6;
  localparam int POWER_UNITS = HALF_RATE ? 2 : 4;
  localparam int FIELD_WIDTH = 12 + 3 + 1 + 32;

  // Map a pair to its antennas
  function automatic int pair_first(input int pair);
    pair_first = (pair < 3) ? 0 : (pair < 5) ? 1 : 2;
  endfunction

  function automatic int pair_second(input int pair);
    pair_second = (pair < 3) ? pair + 1 : (pair < 5) ? pair - 1 : 3;
  endfunction

  // Multiply two samples
  function automatic logic signed [15:0] multiply(input logic signed [7:0] left, input logic signed [7:0] right);
    multiply = left * right;
  endfunction

  // Pack the group fields
  logic [FIELD_WIDTH-1:0] re_fields;

  assign re_fields = {re_tag, grp_learn_shift, grp_relearn, grp_weights};

  // Sequence the broadcast stage
  logic                   broadcast_valid;
  logic                   broadcast_phase;
  logic                   broadcast_first;
  logic                   broadcast_last;
  logic                   broadcast_tlast;
  logic                   broadcast_wellformed;
  logic [FIELD_WIDTH-1:0] broadcast_fields;
  logic                   broadcast_load;
  logic                   second_phase;

  assign second_phase   = HALF_RATE & broadcast_valid & ~broadcast_phase;
  assign broadcast_load = re_valid | second_phase;

  always_ff @(posedge gclk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
      broadcast_phase <= 1'b0;
    end else if (re_valid | broadcast_valid) begin
      broadcast_valid <= broadcast_load;
      broadcast_phase <= HALF_RATE & ~re_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      broadcast_first      <= 1'b0;
      broadcast_last       <= 1'b0;
      broadcast_tlast      <= 1'b0;
      broadcast_wellformed <= 1'b0;
      broadcast_fields     <= '0;
    end else if (re_valid) begin
      broadcast_first      <= re_first;
      broadcast_last       <= re_last;
      broadcast_tlast      <= re_tlast;
      broadcast_wellformed <= re_wellformed;
      broadcast_fields     <= re_fields;
    end
  end

  // Sequence the multiply stage
  logic                   product_valid;
  logic                   product_phase;
  logic                   product_first;
  logic                   product_last;
  logic                   product_tlast;
  logic                   product_wellformed;
  logic [FIELD_WIDTH-1:0] product_fields;

  always_ff @(posedge gclk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_phase <= 1'b0;
    end else if (broadcast_valid | product_valid) begin
      product_valid <= broadcast_valid;
      product_phase <= broadcast_phase;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      product_first      <= 1'b0;
      product_last       <= 1'b0;
      product_tlast      <= 1'b0;
      product_wellformed <= 1'b0;
      product_fields     <= '0;
    end else if (broadcast_valid) begin
      product_first      <= broadcast_first;
      product_last       <= broadcast_last;
      product_tlast      <= broadcast_tlast;
      product_wellformed <= broadcast_wellformed;
      product_fields     <= broadcast_fields;
    end
  end

  // Multiply the pairs
  // At half rate, unit u takes pair u in phase 0 and pair u + 3 in phase 1. The
  // operands are reloaded from re_data in phase 1, which holds for two cycles.
  logic signed [16:0] pair_real [PAIR_UNITS];
  logic signed [16:0] pair_imag [PAIR_UNITS];

  for (genvar unit = 0; unit < PAIR_UNITS; unit++) begin : g_pair
    localparam int A0 = pair_first(unit);
    localparam int B0 = pair_second(unit);
    localparam int A1 = pair_first(HALF_RATE ? unit + PAIR_UNITS : unit);
    localparam int B1 = pair_second(HALF_RATE ? unit + PAIR_UNITS : unit);

    logic signed [7:0] in_a;
    logic signed [7:0] quad_a;
    logic signed [7:0] in_b;
    logic signed [7:0] quad_b;

    // Register the operands for this unit
    always_ff @(posedge gclk) begin
      if (rst) begin
        in_a   <= '0;
        quad_a <= '0;
        in_b   <= '0;
        quad_b <= '0;
      end else if (broadcast_load) begin
        in_a   <= re_valid ? re_data[16 * A0 +: 8]     : re_data[16 * A1 +: 8];
        quad_a <= re_valid ? re_data[16 * A0 + 8 +: 8] : re_data[16 * A1 + 8 +: 8];
        in_b   <= re_valid ? re_data[16 * B0 +: 8]     : re_data[16 * B1 +: 8];
        quad_b <= re_valid ? re_data[16 * B0 + 8 +: 8] : re_data[16 * B1 + 8 +: 8];
      end
    end

    // Form x_a conj(x_b)
    always_ff @(posedge gclk) begin
      if (rst) begin
        pair_real[unit] <= '0;
        pair_imag[unit] <= '0;
      end else if (broadcast_valid) begin
        pair_real[unit] <= 17'(multiply(in_a, in_b)) + 17'(multiply(quad_a, quad_b));
        pair_imag[unit] <= 17'(multiply(quad_a, in_b)) - 17'(multiply(in_a, quad_b));
      end
    end
  end

  // Square the antennas
  logic signed [16:0] power [POWER_UNITS];

  for (genvar unit = 0; unit < POWER_UNITS; unit++) begin : g_power
    localparam int A0 = unit;
    localparam int A1 = HALF_RATE ? unit + POWER_UNITS : unit;

    logic signed [7:0] in_a;
    logic signed [7:0] quad_a;

    always_ff @(posedge gclk) begin
      if (rst) begin
        in_a   <= '0;
        quad_a <= '0;
      end else if (broadcast_load) begin
        in_a   <= re_valid ? re_data[16 * A0 +: 8]     : re_data[16 * A1 +: 8];
        quad_a <= re_valid ? re_data[16 * A0 + 8 +: 8] : re_data[16 * A1 + 8 +: 8];
      end
    end

    always_ff @(posedge gclk) begin
      if (rst)
        power[unit] <= '0;
      else if (broadcast_valid)
        power[unit] <= 17'(multiply(in_a, in_a)) + 17'(multiply(quad_a, quad_a));
    end
  end

  // Route each element to its unit and phase
  logic signed [16:0] element_product [16];
  logic               element_phase [16];

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_diagonal
    assign element_product[antenna] = power[antenna % POWER_UNITS];
    assign element_phase[antenna]   = HALF_RATE & (antenna >= POWER_UNITS);
  end

  for (genvar pair = 0; pair < 6; pair++) begin : g_cross
    assign element_product[4 + pair]  = pair_real[pair % PAIR_UNITS];
    assign element_product[10 + pair] = pair_imag[pair % PAIR_UNITS];
    assign element_phase[4 + pair]    = HALF_RATE & (pair >= PAIR_UNITS);
    assign element_phase[10 + pair]   = HALF_RATE & (pair >= PAIR_UNITS);
  end

  // Accumulate the sixteen elements
  logic signed [23:0] accumulator [16];

  for (genvar element = 0; element < 16; element++) begin : g_accumulate
    logic enable;

    assign enable = product_valid & (product_phase == element_phase[element]);

    always_ff @(posedge gclk) begin
      if (rst)
        accumulator[element] <= '0;
      else if (enable)
        accumulator[element] <= (product_first ? 24'sd0 : accumulator[element])
                              + 24'(element_product[element]);
    end
  end

  // Track the group held in the accumulators
  logic                   final_phase;
  logic                   start_phase;
  logic                   group_open;
  logic                   group_closed;
  logic                   group_tlast;
  logic                   group_wellformed;
  logic [FIELD_WIDTH-1:0] group_fields;
  logic                   hand;

  assign final_phase = ~HALF_RATE | product_phase;
  assign start_phase = ~HALF_RATE | ~product_phase;

  // Hand over a closed group, or an open one that a new group cuts short
  assign hand = group_closed | (product_valid & start_phase & product_first & group_open);

  always_ff @(posedge gclk) begin
    if (rst) begin
      group_open   <= 1'b0;
      group_closed <= 1'b0;
    end else if (product_valid | group_closed) begin
      group_open   <= product_valid & ~(final_phase & product_last);
      group_closed <= product_valid & final_phase & product_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst)
      group_fields <= '0;
    else if (product_valid & start_phase & product_first)
      group_fields <= product_fields;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      group_tlast      <= 1'b0;
      group_wellformed <= 1'b0;
    end else if (product_valid & final_phase) begin
      group_tlast      <= product_tlast & product_last;
      group_wellformed <= product_wellformed & product_last;
    end
  end

  // Register the hand-over
  always_ff @(posedge gclk) begin
    if (rst)
      hand_valid <= 1'b0;
    else if (hand | hand_valid)
      hand_valid <= hand;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      hand_sum         <= '0;
      hand_tag         <= '0;
      hand_wellformed  <= 1'b0;
      hand_tlast       <= 1'b0;
      hand_learn_shift <= '0;
      hand_relearn     <= 1'b0;
      hand_weights     <= '0;
    end else if (hand) begin
      for (int element = 0; element < 16; element++)
        hand_sum[24 * element +: 24] <= accumulator[element];
      {hand_tag, hand_learn_shift, hand_relearn, hand_weights} <= group_fields;
      hand_wellformed <= group_wellformed;
      hand_tlast      <= group_tlast;
    end
  end

  // Wake the branch
  assign wake = re_valid | broadcast_valid | product_valid | group_closed | hand_valid;

endmodule

// IQ input quantizer and group framing

module clid_quant #(
  parameter int NUM_CMUL = 10
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s_iq_tvalid,
  output logic         s_iq_tready,
  input  logic [127:0] s_iq_tdata,
  input  logic [11:0]  s_iq_tuser,
  input  logic         s_iq_tlast,

  input  logic [15:0]  cfg_shift,
  input  logic [31:0]  cfg_dist_threshold,
  input  logic [31:0]  cfg_energy_threshold,
  input  logic [2:0]   cfg_learn_shift,
  input  logic [31:0]  cfg_weights,
  input  logic [3:0]   cfg_relearn_set,
  input  logic         core_ready,

  output logic         re_valid,
  output logic [63:0]  re_data,
  output logic [11:0]  re_tag,
  output logic         re_first,
  output logic         re_last,
  output logic         re_tlast,
  output logic         re_wellformed,

  output logic [7:0]   grp_dist_threshold,
  output logic [7:0]   grp_energy_threshold,
  output logic [2:0]   grp_learn_shift,
  output logic         grp_relearn,
  output logic [31:0]  grp_weights,

  output logic         start_valid,
  output logic [11:0]  start_tag,
  output logic         group_start,
  output logic [11:0]  group_start_tag,

  output logic         wake
);

  localparam logic HALF_RATE = (NUM_CMUL < 10);
  localparam logic [6:0] GROUP_SIZE = 7'd72;
  localparam logic [6:0] HALF_GROUP_SIZE = 7'd36;

  // Round half up and saturate one sample
  function automatic logic [7:0] quantize(input logic [15:0] sample, input logic [3:0] shift);
    logic signed [16:0] doubled;
    logic signed [16:0] shifted;
    logic signed [17:0] rounded;
    begin
      doubled = {sample, 1'b0};
      shifted = doubled >>> shift;
      rounded = ($signed({shifted[16], shifted}) + 18'sd1) >>> 1;
      if (rounded > 18'sd127)
        quantize = 8'h7f;
      else if (rounded < -18'sd128)
        quantize = 8'h80;
      else
        quantize = rounded[7:0];
    end
  endfunction

  logic         port_clk;
  logic         port_data_clk;
  logic         port_data_enable;
  logic         port_enable;
  logic         port_valid;
  logic [127:0] port_data;
  logic [11:0]  port_tag;
  logic         port_tlast;
  logic         port_same_tag;
  logic [3:0]   port_shift;
  logic [7:0]   port_dist_threshold;
  logic [7:0]   port_energy_threshold;
  logic [2:0]   port_learn_shift;
  logic [31:0]  port_weights;
  logic         taken;
  logic [1:0]   port_carrier;

  assign taken        = s_iq_tvalid & s_iq_tready;
  assign port_carrier = s_iq_tuser[11:10];

  // Open the port gates off the trunk
  // The data has a gate of its own, so that s_iq_tvalid drives two gate
  // enables rather than the load enables of two hundred flip-flops.
  assign port_enable      = rst | taken | port_valid | (s_iq_tready ^ core_ready);
  assign port_data_enable = rst | taken;

  clid_icg u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  clid_icg u_port_data_gate (
    .clk         (clk),
    .enable      (port_data_enable),
    .test_enable (scan_en),
    .gated_clk   (port_data_clk)
  );

  // Drop ready for one cycle after a take at half rate
  always_ff @(posedge port_clk) begin
    if (rst)
      s_iq_tready <= 1'b0;
    else
      s_iq_tready <= core_ready & ~(HALF_RATE & taken);
  end

  // Register the port
  always_ff @(posedge port_clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= taken;
  end

  // Compare the tag with the previous RE-vector early
  always_ff @(posedge port_data_clk) begin
    if (rst) begin
      port_data     <= '0;
      port_tag      <= '0;
      port_tlast    <= 1'b0;
      port_same_tag <= 1'b0;
    end else begin
      port_data     <= s_iq_tdata;
      port_tag      <= s_iq_tuser;
      port_tlast    <= s_iq_tlast;
      port_same_tag <= (s_iq_tuser == port_tag);
    end
  end

  // Sample the configuration in the cycle of the take
  always_ff @(posedge port_data_clk) begin
    if (rst) begin
      port_shift            <= '0;
      port_dist_threshold   <= '0;
      port_energy_threshold <= '0;
      port_learn_shift      <= '0;
      port_weights          <= '0;
    end else begin
      port_shift            <= cfg_shift[4 * port_carrier +: 4];
      port_dist_threshold   <= cfg_dist_threshold[8 * port_carrier +: 8];
      port_energy_threshold <= cfg_energy_threshold[8 * port_carrier +: 8];
      port_learn_shift      <= cfg_learn_shift;
      port_weights          <= cfg_weights;
    end
  end

  logic       group_open;
  logic [6:0] group_count;
  logic [3:0] group_shift;
  logic       burst_open;
  logic       burst_relearn;
  logic [3:0] relearn_mark;

  logic [1:0] carrier;
  logic [3:0] symbol;
  logic [5:0] subband;
  logic       first;
  logic [6:0] count;
  logic       full_group;
  logic       last;
  logic       wellformed;
  logic [3:0] shift;
  logic       relearn;
  logic [3:0] relearn_clear;

  assign carrier = port_tag[11:10];
  assign symbol  = port_tag[9:6];
  assign subband = port_tag[5:0];

  // Frame the RE-vector
  assign first      = ~group_open | ~port_same_tag;
  assign count      = first ? 7'd1 : group_count + 7'd1;
  assign full_group = ~first & (group_count == GROUP_SIZE - 7'd1);
  assign last       = port_tlast | full_group;
  assign wellformed = (full_group | (port_tlast & (count == HALF_GROUP_SIZE)))
                    & (symbol <= 4'd13) & (subband <= 6'd45);

  // Show a group start from the port register
  assign group_start     = port_valid & first;
  assign group_start_tag = port_tag;

  // Take the shift at the first RE-vector of a group
  assign shift = first ? port_shift : group_shift;

  // Sample the relearn mark at the burst start
  // A mark set in the cycle after the take waits for the next burst, like the
  // rest of the configuration that arrives then.
  assign relearn       = burst_open ? burst_relearn : relearn_mark[carrier];
  assign relearn_clear = (port_valid & ~burst_open) ? (4'b0001 << carrier) : 4'b0000;

  // Update the group and burst state
  always_ff @(posedge gclk) begin
    if (rst) begin
      group_open  <= 1'b0;
      group_count <= '0;
      group_shift <= '0;
    end else if (port_valid) begin
      group_open  <= ~last;
      group_count <= count;
      group_shift <= shift;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      burst_open    <= 1'b0;
      burst_relearn <= 1'b0;
    end else if (port_valid) begin
      burst_open    <= ~port_tlast;
      burst_relearn <= relearn;
    end
  end

  // Keep the relearn marks
  always_ff @(posedge gclk) begin
    if (rst)
      relearn_mark <= '0;
    else if (port_valid | (|cfg_relearn_set))
      relearn_mark <= (relearn_mark & ~relearn_clear) | cfg_relearn_set;
  end

  // Quantize the four antennas
  logic [63:0] quantized;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
    assign quantized[16 * antenna +: 8]     = quantize(port_data[32 * antenna +: 16], shift);
    assign quantized[16 * antenna + 8 +: 8] = quantize(port_data[32 * antenna + 16 +: 16], shift);
  end

  // Register the RE bus
  always_ff @(posedge gclk) begin
    if (rst) begin
      re_valid    <= 1'b0;
      start_valid <= 1'b0;
    end else if (port_valid | re_valid) begin
      re_valid    <= port_valid;
      start_valid <= port_valid & first;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      re_data       <= '0;
      re_tag        <= '0;
      re_first      <= 1'b0;
      re_last       <= 1'b0;
      re_tlast      <= 1'b0;
      re_wellformed <= 1'b0;
    end else if (port_valid) begin
      re_data       <= quantized;
      re_tag        <= port_tag;
      re_first      <= first;
      re_last       <= last;
      re_tlast      <= port_tlast;
      re_wellformed <= last & wellformed;
    end
  end

  // Snapshot the group configuration
  always_ff @(posedge gclk) begin
    if (rst) begin
      start_tag            <= '0;
      grp_dist_threshold   <= '0;
      grp_energy_threshold <= '0;
      grp_learn_shift      <= '0;
      grp_relearn          <= 1'b0;
      grp_weights          <= '0;
    end else if (port_valid & first) begin
      start_tag            <= port_tag;
      grp_dist_threshold   <= port_dist_threshold;
      grp_energy_threshold <= port_energy_threshold;
      grp_learn_shift      <= port_learn_shift;
      grp_relearn          <= relearn;
      grp_weights          <= port_weights;
    end
  end

  // Wake the branch
  assign wake = port_valid | re_valid | (|cfg_relearn_set);

endmodule
